module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 INVx1_ASAP7_75t_SL u_first (.A(a),
    .Y(n1));
 NAND2x1_ASAP7_75t_SL u_second (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_third (.A(n2),
    .Y(y));
endmodule
