// A RAM macro is instantiated beside its wrapper and only one clock gate is present.
module xc (clk, scan_en);
  input clk;
  input scan_en;
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map_ctrl.u_map0.u_low  (.clk0(clk));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map_ctrl.u_map0.u_high  (.clk0(clk));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map_ctrl.u_spare  (.clk0(clk));
  sky130_fd_sc_hd__sdlclkp_1 \u_slot_store.g_slot[0].u_gate.u_cell  (.CLK(clk), .GATE(1'b1), .SCE(scan_en), .GCLK());
endmodule
