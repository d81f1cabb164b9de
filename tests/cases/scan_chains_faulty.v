module wcb (scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input scan_clk;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 SDFLx1_ASAP7_75t_L \u_stage_0.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\u_stage_0.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold0 (.A(\u_stage_0.falling_q_scan ),
    .Y(net0));
 SDFHx1_ASAP7_75t_L \u_stage_0.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net0),
    .QN(\u_stage_0.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_0.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_0.first_q_scan ),
    .QN(\u_stage_0.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_0_buffer (.A(\u_stage_0.second_q_scan ),
    .Y(scan_out[0]));
 SDFLx1_ASAP7_75t_L \u_stage_1.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\u_stage_1.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold1 (.A(\u_stage_1.falling_q_scan ),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_stage_1.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net1),
    .QN(\u_stage_1.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_1.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_1.first_q_scan ),
    .QN(\u_stage_1.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_1_buffer (.A(\u_stage_1.second_q_scan ),
    .Y(scan_out[1]));
 SDFLx1_ASAP7_75t_L \u_stage_2.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(\u_stage_2.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold2 (.A(\u_stage_2.falling_q_scan ),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \u_stage_2.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net2),
    .QN(\u_stage_2.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_2.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_2.first_q_scan ),
    .QN(\u_stage_2.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_2_buffer (.A(\u_stage_2.second_q_scan ),
    .Y(scan_out[2]));
 SDFLx1_ASAP7_75t_L \u_stage_3.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(\u_stage_3.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold3 (.A(\u_stage_3.falling_q_scan ),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_stage_3.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net3),
    .QN(\u_stage_3.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_3.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_3.first_q_scan ),
    .QN(\u_stage_3.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_3_buffer (.A(\u_stage_3.second_q_scan ),
    .Y(scan_out[3]));
 SDFLx1_ASAP7_75t_L \u_stage_4.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(\u_stage_4.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold4 (.A(\u_stage_4.falling_q_scan ),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \u_stage_4.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net4),
    .QN(\u_stage_4.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_4.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_4.first_q_scan ),
    .QN(\u_stage_4.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_4_buffer (.A(\u_stage_4.second_q_scan ),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L \u_stage_5.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(\u_stage_5.first_q_scan ));
 BUFx2_ASAP7_75t_SL hold5 (.A(\u_stage_5.first_q_scan ),
    .Y(net5));
 SDFLx1_ASAP7_75t_L \u_stage_5.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net5),
    .QN(\u_stage_5.falling_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_5.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_5.falling_q_scan ),
    .QN(\u_stage_5.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_5_buffer (.A(\u_stage_5.second_q_scan ),
    .Y(scan_out[5]));
 SDFLx1_ASAP7_75t_L \u_stage_6.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(\u_stage_6.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold6 (.A(\u_stage_6.falling_q_scan ),
    .Y(net6));
 SDFHx1_ASAP7_75t_L \u_stage_6.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net6),
    .QN(\u_stage_6.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_6.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_6.first_q_scan ),
    .QN(\u_stage_6.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_6_buffer (.A(\u_stage_6.second_q_scan ),
    .Y(scan_out[6]));
 SDFLx1_ASAP7_75t_L \u_stage_7.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(\u_stage_7.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold7 (.A(\u_stage_7.falling_q_scan ),
    .Y(net7));
 SDFHx1_ASAP7_75t_L \u_stage_7.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(1'b0),
    .SI(net7),
    .QN(\u_stage_7.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_7.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_7.first_q_scan ),
    .QN(\u_stage_7.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_7_buffer (.A(\u_stage_7.second_q_scan ),
    .Y(scan_out[7]));
 SDFLx1_ASAP7_75t_L \u_stage_8.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(\u_stage_8.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold8 (.A(\u_stage_8.falling_q_scan ),
    .Y(net8));
 SDFHx1_ASAP7_75t_L \u_stage_8.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net8),
    .QN(\u_stage_8.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_8.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_8.first_q_scan ),
    .QN(\u_stage_8.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_8_buffer (.A(\u_stage_8.second_q_scan ),
    .Y(scan_out[8]));
 SDFLx1_ASAP7_75t_L \u_stage_9.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(\u_stage_9.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold9 (.A(\u_stage_9.falling_q_scan ),
    .Y(net9));
 SDFHx1_ASAP7_75t_L \u_stage_9.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net9),
    .QN(\u_stage_9.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_9.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_9.first_q_scan ),
    .QN(\u_stage_9.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_9_buffer (.A(\u_stage_9.second_q_scan ),
    .Y(scan_out[9]));
 SDFLx1_ASAP7_75t_L \u_stage_10.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(\u_stage_10.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold10 (.A(\u_stage_10.falling_q_scan ),
    .Y(net10));
 SDFHx1_ASAP7_75t_L \u_stage_10.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net10),
    .QN(\u_stage_10.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_10.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_10.first_q_scan ),
    .QN(\u_stage_10.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_10_buffer (.A(\u_stage_10.second_q_scan ),
    .Y(scan_out[10]));
 SDFLx1_ASAP7_75t_L \u_stage_11.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(\u_stage_11.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold11 (.A(\u_stage_11.falling_q_scan ),
    .Y(net11));
 SDFHx1_ASAP7_75t_L \u_stage_11.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net11),
    .QN(\u_stage_11.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_11.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_11.first_q_scan ),
    .QN(\u_stage_11.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_11_buffer (.A(\u_stage_11.second_q_scan ),
    .Y(scan_out[11]));
 SDFLx1_ASAP7_75t_L \u_stage_12.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(\u_stage_12.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold12 (.A(\u_stage_12.falling_q_scan ),
    .Y(net12));
 SDFHx1_ASAP7_75t_L \u_stage_12.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net12),
    .QN(\u_stage_12.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_12.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_12.first_q_scan ),
    .QN(\u_stage_12.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_12_buffer (.A(\u_stage_12.second_q_scan ),
    .Y(scan_out[12]));
 SDFLx1_ASAP7_75t_L \u_stage_13.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(\u_stage_13.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold13 (.A(\u_stage_13.falling_q_scan ),
    .Y(net13));
 SDFHx1_ASAP7_75t_L \u_stage_13.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net13),
    .QN(\u_stage_13.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_13.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_13.first_q_scan ),
    .QN(\u_stage_13.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_13_buffer (.A(\u_stage_13.second_q_scan ),
    .Y(scan_out[13]));
 SDFLx1_ASAP7_75t_L \u_stage_14.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(\u_stage_14.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold14 (.A(\u_stage_14.falling_q_scan ),
    .Y(net14));
 SDFHx1_ASAP7_75t_L \u_stage_14.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net14),
    .QN(\u_stage_14.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_14.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_14.first_q_scan ),
    .QN(\u_stage_14.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_14_buffer (.A(\u_stage_14.second_q_scan ),
    .Y(scan_out[14]));
 SDFLx1_ASAP7_75t_L \u_stage_15.falling_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(\u_stage_15.falling_q_scan ));
 BUFx2_ASAP7_75t_SL hold15 (.A(\u_stage_15.falling_q_scan ),
    .Y(net15));
 SDFHx1_ASAP7_75t_L \u_stage_15.first_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(net15),
    .QN(\u_stage_15.first_q_scan ));
 SDFHx2_ASAP7_75t_SL \u_stage_15.second_q  (.CLK(scan_clk),
    .D(scan_en),
    .SE(scan_en),
    .SI(\u_stage_15.first_q_scan ),
    .QN(\u_stage_15.second_q_scan ));
 BUFx2_ASAP7_75t_L scan_out_15_buffer (.A(\u_stage_15.second_q_scan ),
    .Y(scan_out[15]));
endmodule
