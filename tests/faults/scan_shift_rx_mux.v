// deliberate bad input, the rx clock mux selects neither clock in shift mode so chain 2 never shifts
module pcs_lane (core_clk, rx_clk, tx_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input rx_clk;
 input tx_clk;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire func_select;
 wire core_root_clk;
 wire rx_root_clk;
 wire tx_root_clk;
 wire core_0;
 wire core_1;
 wire core_2;
 wire core_3;
 wire rx_0;
 wire rx_1;
 wire tx_0;
 wire tx_1;

 INVx2_ASAP7_75t_L \u_select  (.A(scan_mode),
    .Y(func_select));
 AO22x2_ASAP7_75t_L \u_core_clock_mux.u_cell  (.A1(core_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(core_root_clk));
 AO22x2_ASAP7_75t_L \u_rx_clock_mux.u_cell  (.A1(rx_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(func_select),
    .Y(rx_root_clk));
 AO22x2_ASAP7_75t_L \u_tx_clock_mux.u_cell  (.A1(tx_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(tx_root_clk));

 SDFHx1_ASAP7_75t_L \core_a[0]  (.CLK(core_root_clk),
    .QN(core_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \core_a[1]  (.CLK(core_root_clk),
    .QN(core_1),
    .SE(scan_en),
    .SI(core_0));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(core_1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \core_b[0]  (.CLK(core_root_clk),
    .QN(core_2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \core_b[1]  (.CLK(core_root_clk),
    .QN(core_3),
    .SE(scan_en),
    .SI(core_2));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(core_3),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \rx_a[0]  (.CLK(rx_root_clk),
    .QN(rx_0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \rx_a[1]  (.CLK(rx_root_clk),
    .QN(rx_1),
    .SE(scan_en),
    .SI(rx_0));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(rx_1),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \tx_a[0]  (.CLK(tx_root_clk),
    .QN(tx_0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \tx_a[1]  (.CLK(tx_root_clk),
    .QN(tx_1),
    .SE(scan_en),
    .SI(tx_0));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(tx_1),
    .Y(scan_out[3]));
endmodule
