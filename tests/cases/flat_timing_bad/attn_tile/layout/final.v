module attn_tile (clk);
 input clk;

 wire request_0;
 wire response_0;
 wire request_1;
 wire request_2;
 wire response_1;
 wire response_2;
 wire response_3;

 DFFHQNx1_ASAP7_75t_R \u_xbar/request_stage[0]$_DFF_P_  (.CLK(clk),
    .D(request_0),
    .QN(request_1));
 DFFHQNx1_ASAP7_75t_R \u_xbar/request_stage[1]$_DFF_P_  (.CLK(clk),
    .D(request_1),
    .QN(request_2));
 DFFHQNx1_ASAP7_75t_R \u_xbar/response_stage[0]$_DFF_P_  (.CLK(clk),
    .D(response_0),
    .QN(response_1));
 DFFHQNx1_ASAP7_75t_R \u_xbar/response_stage[1]$_DFF_P_  (.CLK(clk),
    .D(response_1),
    .QN(response_2));
 DFFHQNx1_ASAP7_75t_R \u_xbar/response_stage[2]$_DFF_P_  (.CLK(clk),
    .D(response_2),
    .QN(response_3));
 attn_part u_part_sw (.clk(clk),
    .rsp(response_3),
    .req(request_0));
 attn_part u_part_nw (.clk(clk));
 attn_part u_part_se (.clk(clk));
 attn_part u_part_ne (.clk(clk),
    .bank_addr(request_2),
    .bank_data(response_0));
endmodule
