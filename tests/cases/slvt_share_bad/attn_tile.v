module attn_tile (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 BUFx2_ASAP7_75t_R _01_ (.A(d),
    .Y(n1));
 attn_part u_part_sw (.clk(clk),
    .d(n1),
    .q(n2));
 attn_part u_part_nw (.clk(clk),
    .d(n2),
    .q(n3));
 attn_part u_part_se (.clk(clk),
    .d(n3),
    .q(n4));
 attn_part u_part_ne (.clk(clk),
    .d(n4),
    .q(n5));
 BUFx2_ASAP7_75t_R _02_ (.A(n5),
    .Y(q));
endmodule
