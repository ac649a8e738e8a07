# PLACED LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout_placed.png"}]
set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build/5_place.def"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $layout

# Cells, macros, pins and signal wires, without the Metal1 rails, which would cover the rows.
save_image -width 640 -display_option {Layers/Metal1 false} $picture
