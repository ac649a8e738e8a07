source flow/settings.tcl
open_stage 2_scan 0
file delete $build/3_grid.settings

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps through via stacks. The block's supply pins are the
# TopMetal1 straps, and TopMetal2 is left to the chip.
set top_width 2.2
set top_pitch 75.6
set row_height 3.78
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 13.6

# Metal5 runs parallel to the rails, so its straps lie centred between two rails (the offset is
# to the strap's centre), clear of the rails' via stacks, and join TopMetal1 only. They carry no
# rail current, so they are kept narrow to leave Metal5 to the signals.
set core_strap_width 1.0
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $top_pitch \
    -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# RAM GRIDS
# The RAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the whole macro. Metal5
# straps cross them at a pitch below the height of the shorter supply pin (18.9 um), so each pin
# gets a strap in both orientations, and the core's TopMetal1 straps take them up.
set ram_strap_pitch 15.0
set ram_strap_width 2.0
define_pdn_grid -name ram -macro -cells $ram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset 2.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

record_setting 3_grid supply_layers "Metal1 Metal5 TopMetal1"
record_setting 3_grid supply_pins TopMetal1
record_setting 3_grid ram_strap_pitch $ram_strap_pitch
record_setting 3_grid ram_strap_width $ram_strap_width
record_setting 3_grid core_strap_width $core_strap_width
save_stage 3_grid
