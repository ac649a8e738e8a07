# ROUTED NETLIST
# Fill cells hold no logic, so they are left out to keep simulations small.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(LAYOUT_DB)
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $::env(LAYOUT_NETLIST)
