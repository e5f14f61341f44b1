module census_unknown_cell (clk, a, y);
 input clk;
 input a;
 output y;
 wire q_n;
 wire q;
 wire d;
 SDFHx1_ASAP7_75t_R u_first (.CLK(clk),
    .D(a),
    .SE(a),
    .SI(a),
    .QN(q_n));
 INVx1_ASAP7_75t_R u_polarity (.A(q_n),
    .Y(q));
 NAND9x1_ASAP7_75t_R u_unknown (.A(q),
    .B(a),
    .Y(d));
 SDFHx1_ASAP7_75t_R u_second (.CLK(clk),
    .D(d),
    .SE(a),
    .SI(q_n),
    .QN(y));
endmodule
