module attn_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;

 DFFHQNx1_ASAP7_75t_SL \u_walker/req_addr[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1));
 INVx2_ASAP7_75t_SL _01_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R _02_ (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_R \u_score/key_op[0]$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(q));
endmodule
