module attn_tile (clk);
 input clk;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire clock_9;
 wire clock_10;
 wire clock_11;
 wire clock_12;
 wire clock_13;
 wire clock_14;
 wire clock_15;
 wire clock_16;
 wire clock_17;
 wire clock_18;
 wire clock_19;
 wire clock_20;
 wire clock_21;
 wire clock_22;
 wire clock_23;
 wire clock_24;
 wire clock_25;
 wire clock_26;
 wire clock_27;
 wire clock_28;
 wire clock_29;
 wire clock_30;
 wire clock_31;
 wire clock_32;
 wire clock_33;
 wire clock_34;
 wire clock_35;
 wire clock_36;
 wire clock_37;
 wire clock_38;
 wire clock_39;
 wire clock_40;
 wire clock_41;
 wire clock_42;
 wire clock_43;
 wire clock_44;
 wire clock_45;
 wire clock_46;
 wire clock_47;
 wire clock_48;
 wire request_0;
 wire response_0;
 wire request_1;
 wire request_2;
 wire response_1;
 wire response_2;
 wire response_3;

 BUFx2_ASAP7_75t_R \u_clock/delay_0  (.A(clk),
    .Y(clock_1));
 BUFx2_ASAP7_75t_R \u_clock/delay_1  (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_R \u_clock/delay_2  (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_R \u_clock/delay_3  (.A(clock_3),
    .Y(clock_4));
 BUFx2_ASAP7_75t_R \u_clock/delay_4  (.A(clock_4),
    .Y(clock_5));
 BUFx2_ASAP7_75t_R \u_clock/delay_5  (.A(clock_5),
    .Y(clock_6));
 BUFx2_ASAP7_75t_R \u_clock/delay_6  (.A(clock_6),
    .Y(clock_7));
 BUFx2_ASAP7_75t_R \u_clock/delay_7  (.A(clock_7),
    .Y(clock_8));
 BUFx2_ASAP7_75t_R \u_clock/delay_8  (.A(clock_8),
    .Y(clock_9));
 BUFx2_ASAP7_75t_R \u_clock/delay_9  (.A(clock_9),
    .Y(clock_10));
 BUFx2_ASAP7_75t_R \u_clock/delay_10  (.A(clock_10),
    .Y(clock_11));
 BUFx2_ASAP7_75t_R \u_clock/delay_11  (.A(clock_11),
    .Y(clock_12));
 BUFx2_ASAP7_75t_R \u_clock/delay_12  (.A(clock_12),
    .Y(clock_13));
 BUFx2_ASAP7_75t_R \u_clock/delay_13  (.A(clock_13),
    .Y(clock_14));
 BUFx2_ASAP7_75t_R \u_clock/delay_14  (.A(clock_14),
    .Y(clock_15));
 BUFx2_ASAP7_75t_R \u_clock/delay_15  (.A(clock_15),
    .Y(clock_16));
 BUFx2_ASAP7_75t_R \u_clock/delay_16  (.A(clock_16),
    .Y(clock_17));
 BUFx2_ASAP7_75t_R \u_clock/delay_17  (.A(clock_17),
    .Y(clock_18));
 BUFx2_ASAP7_75t_R \u_clock/delay_18  (.A(clock_18),
    .Y(clock_19));
 BUFx2_ASAP7_75t_R \u_clock/delay_19  (.A(clock_19),
    .Y(clock_20));
 BUFx2_ASAP7_75t_R \u_clock/delay_20  (.A(clock_20),
    .Y(clock_21));
 BUFx2_ASAP7_75t_R \u_clock/delay_21  (.A(clock_21),
    .Y(clock_22));
 BUFx2_ASAP7_75t_R \u_clock/delay_22  (.A(clock_22),
    .Y(clock_23));
 BUFx2_ASAP7_75t_R \u_clock/delay_23  (.A(clock_23),
    .Y(clock_24));
 BUFx2_ASAP7_75t_R \u_clock/delay_24  (.A(clock_24),
    .Y(clock_25));
 BUFx2_ASAP7_75t_R \u_clock/delay_25  (.A(clock_25),
    .Y(clock_26));
 BUFx2_ASAP7_75t_R \u_clock/delay_26  (.A(clock_26),
    .Y(clock_27));
 BUFx2_ASAP7_75t_R \u_clock/delay_27  (.A(clock_27),
    .Y(clock_28));
 BUFx2_ASAP7_75t_R \u_clock/delay_28  (.A(clock_28),
    .Y(clock_29));
 BUFx2_ASAP7_75t_R \u_clock/delay_29  (.A(clock_29),
    .Y(clock_30));
 BUFx2_ASAP7_75t_R \u_clock/delay_30  (.A(clock_30),
    .Y(clock_31));
 BUFx2_ASAP7_75t_R \u_clock/delay_31  (.A(clock_31),
    .Y(clock_32));
 BUFx2_ASAP7_75t_R \u_clock/delay_32  (.A(clock_32),
    .Y(clock_33));
 BUFx2_ASAP7_75t_R \u_clock/delay_33  (.A(clock_33),
    .Y(clock_34));
 BUFx2_ASAP7_75t_R \u_clock/delay_34  (.A(clock_34),
    .Y(clock_35));
 BUFx2_ASAP7_75t_R \u_clock/delay_35  (.A(clock_35),
    .Y(clock_36));
 BUFx2_ASAP7_75t_R \u_clock/delay_36  (.A(clock_36),
    .Y(clock_37));
 BUFx2_ASAP7_75t_R \u_clock/delay_37  (.A(clock_37),
    .Y(clock_38));
 BUFx2_ASAP7_75t_R \u_clock/delay_38  (.A(clock_38),
    .Y(clock_39));
 BUFx2_ASAP7_75t_R \u_clock/delay_39  (.A(clock_39),
    .Y(clock_40));
 BUFx2_ASAP7_75t_R \u_clock/delay_40  (.A(clock_40),
    .Y(clock_41));
 BUFx2_ASAP7_75t_R \u_clock/delay_41  (.A(clock_41),
    .Y(clock_42));
 BUFx2_ASAP7_75t_R \u_clock/delay_42  (.A(clock_42),
    .Y(clock_43));
 BUFx2_ASAP7_75t_R \u_clock/delay_43  (.A(clock_43),
    .Y(clock_44));
 BUFx2_ASAP7_75t_R \u_clock/delay_44  (.A(clock_44),
    .Y(clock_45));
 BUFx2_ASAP7_75t_R \u_clock/delay_45  (.A(clock_45),
    .Y(clock_46));
 BUFx2_ASAP7_75t_R \u_clock/delay_46  (.A(clock_46),
    .Y(clock_47));
 BUFx2_ASAP7_75t_R \u_clock/delay_47  (.A(clock_47),
    .Y(clock_48));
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
 attn_part u_part_ne (.clk(clock_48),
    .bank_addr(request_2),
    .bank_data(response_0));
endmodule
