// One 64x64 macro is missing, a 256x32 macro and a clock gate sit outside their wrappers,
// a clock gate without test enable and a sky130 inverter are present.
module xc (clk, scan_en, data_out);
  input clk;
  input scan_en;
  output data_out;
  wire gated;
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_map_ctrl.u_map0.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_map_ctrl.u_map1.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_ptr_engine.u_cap0.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_ptr_engine.u_cap1.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_ptr_engine.u_ins0.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_ptr_engine.u_istate.u_macro  (.A_CLK(clk));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_ptr_engine.u_state_copy  (.A_CLK(clk));
  sg13g2_slgcp_1 \u_slot_store.u_gate  (.CLK(clk), .GATE(1'b1), .SCE(scan_en), .GCLK(gated));
  sg13g2_lgcp_1 \u_slot_store.u_extra_gate  (.CLK(clk), .GATE(1'b1), .GCLK());
  sky130_fd_sc_hd__inv_1 u_stray (.A(gated), .Y(data_out));
endmodule
