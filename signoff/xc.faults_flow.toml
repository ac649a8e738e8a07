# The crossings check reads no placement, so the patched RTL is synthesized and linked by the
# floorplan stage alone, and that stage's DEF stands in for the final one.
[[fault]]
patch = "tests/faults/sync_stage.patch"
build = "make synth floorplan && cp ${BUILD_DIR:-build/xc}/1_floorplan.def ${BUILD_DIR:-build/xc}/final.def"
fails = "crossings:synchroniser/u_apb.req"

# Placement takes about 15 minutes, so the placed DEF is damaged instead of rebuilt.
[[fault]]
name = "ram_orientation"
build = "python3 tests/faults/ram_orientation.py build/xc/5_place.def"
command = "python3 scripts/check_floorplan.py build/xc"
says = "FAIL u_map_ctrl.u_map0.u_macro is FIXED S (N expected)"
needs = ["build/xc/5_place.def"]

# The final DEF is damaged in place rather than routed again. A grid cluster loses its NAND3 and
# one input of a register block NAND4 is cut from its tie net.
[[fault]]
name = "spare_cells"
build = "sed -i -f tests/cases/spares_bad/final.def.sed build/xc/final.def"
command = "python3 scripts/check_spares.py --build build/xc"
says = "FAIL spare inputs connected: spare_regs0_nand4_3 B is unconnected"
needs = ["build/xc/final.def", "build/xc/spares.txt"]
