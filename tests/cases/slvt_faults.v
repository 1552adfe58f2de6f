module sailor_rxv (clk,
    a,
    b,
    y,
    rd);
 input clk;
 input a;
 input b;
 output y;
 output [127:0] rd;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv_1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf_1 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u_inv_2 (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R u_inv_3 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_L u_buf_2 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_L u_buf_3 (.A(n6),
    .Y(n7));
 INVx2_ASAP7_75t_R u_inv_4 (.A(n7),
    .Y(n8));
 INVx2_ASAP7_75t_R u_inv_5 (.A(n8),
    .Y(n9));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n9),
    .QN(y));
 fakeram_256x128 u_macro (.clk(clk),
    .ce_in(a),
    .we_in(b),
    .addr_in({n1, n2, n3, n4, n5, n6, n7, n8}),
    .wd_in(128'b0),
    .rd_out(rd));
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 FILLER_ASAP7_75t_R fill_1 ();
 FILLER_ASAP7_75t_R fill_2 ();
 DECAPx2_ASAP7_75t_R decap_1 ();
endmodule
