module attn_part (clk,
    bank_addr,
    rsp,
    bank_data,
    req);
 input clk;
 input bank_addr;
 input rsp;
 output bank_data;
 output req;

 wire loop;
 wire key;
 wire addr;
 wire rsp_q;
 wire [63:0] q;

 DFFHQNx1_ASAP7_75t_R \u_walker/req_addr[0]$_DFF_P_  (.CLK(clk),
    .D(loop),
    .QN(req));
 INVx1_ASAP7_75t_R _01_ (.A(key),
    .Y(loop));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank/rd_addr_q[0]$_DFF_P_  (.CLK(clk),
    .D(bank_addr),
    .QN(addr));
 fakeram_256x64 \g_bank[0].u_bank/g_half[0].u_sram/u_macro  (.clk(clk),
    .ce_in(addr),
    .we_in(addr),
    .addr_in({addr, addr, addr, addr, addr, addr, addr, addr}),
    .rd_out(q));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank/rd_data[0]$_DFF_P_  (.CLK(clk),
    .D(q[0]),
    .QN(bank_data));
 DFFHQNx1_ASAP7_75t_R \rsp_data_q[0]$_DFF_P_  (.CLK(clk),
    .D(rsp),
    .QN(rsp_q));
 DFFHQNx1_ASAP7_75t_R \u_score/key_op[0]$_DFF_P_  (.CLK(clk),
    .D(rsp_q),
    .QN(key));
endmodule
