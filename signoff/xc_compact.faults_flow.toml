# The compact derivative's own faults, each planted in its own build folder. The design faults of
# release 1.3 are shared, since both layouts come from the same RTL.

# The crossings check reads no placement, so the patched RTL is synthesized and linked by the
# floorplan stage alone, and that stage's DEF stands in for the final one.
[[fault]]
patch = "tests/faults/sync_stage.patch"
build = "make LAYOUT_NAME=xc_compact BUILD_DIR=build/xc_compact NETLIST=build/xc_compact/synth.v synth floorplan && cp build/xc_compact/1_floorplan.def build/xc_compact/final.def"
fails = "crossings:synchroniser/u_apb.req"

# A fault of the derivative's own floorplan: the generator's state RAM, in the state row at the
# foot of the core, is turned by 180 degrees in its placed DEF, so its pins face the core's edge.
[[fault]]
name = "compact_ram_orientation"
build = "python3 tests/faults/ram_orientation.py build/xc_compact/5_place.def u_ptr_engine.u_gstate.u_macro"
command = "python3 scripts/check_floorplan.py --layout xc_compact build/xc_compact"
says = "FAIL u_ptr_engine.u_gstate.u_macro is FIXED FN (FS expected)"
needs = ["build/xc_compact/5_place.def"]

# The final DEF is damaged in place rather than routed again. A grid cluster loses its NAND3 and
# one input of a register block NAND4 is cut from its tie net.
[[fault]]
name = "compact_spare_cells"
build = "sed -i -f tests/cases/spares_bad/final.def.sed build/xc_compact/final.def"
command = "python3 scripts/check_spares.py --build build/xc_compact"
says = "FAIL spare inputs connected: spare_regs0_nand4_3 B is unconnected"
needs = ["build/xc_compact/final.def", "build/xc_compact/spares.txt"]
