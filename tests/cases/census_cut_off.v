module census_cut_off (clk, a, y);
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
 NAND2x1_ASAP7_75t_R u_logic (.A(q),
    .B(a),
    .Y(d));
 SDFHx1_ASAP7_75t_R u_se
