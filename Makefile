include tools/tools.mk
include tools/reference.mk

# Installed process kits and the flow platform.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# The layout at the requirements' outline is xc; the compact derivative xc_compact has targets of
# its own below.
LAYOUT_NAME ?= xc
BUILD_DIR ?= build/xc
COMPACT_DIR = build/xc_compact
SIGNOFF_CONFIG ?= signoff/$(LAYOUT_NAME).toml
FUNC_SDC = constraints/func.sdc
NETLIST ?= $(BUILD_DIR)/synth.v

# RTL files come from the design file once it exists.
DESIGN ?= design.json
ifneq ($(wildcard $(DESIGN)),)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/sky130/" not in f))' $(DESIGN))
else
RTL_FILES ?= $(wildcard rtl/*.sv rtl/ihp/*.sv)
endif

export BUILD_DIR FUNC_SDC NETLIST LAYOUT_NAME

STAGES = 1_floorplan 2_scan 3_grid 4_pins 5_place 6_cts 7_route 8_droute 9_fill 10_eco_slow 10_eco_fast 10_eco final
PLACED = $(BUILD_DIR)/5_place.def
EARLY_DIR ?= build/signoff/$(LAYOUT_NAME).early

.PHONY: synth floorplan scan grid pins place cts route droute fill final gds eco picture-routed \
	check-floorplan picture early clean-layout
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
grid: $(BUILD_DIR)/3_grid.odb
pins: $(BUILD_DIR)/4_pins.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
droute: $(BUILD_DIR)/8_droute.odb
fill: $(BUILD_DIR)/9_fill.odb
eco: $(BUILD_DIR)/10_eco.odb
final: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds

# SYNTHESIS
$(BUILD_DIR)/synth.v: $(RTL_FILES) $(FUNC_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	mkdir -p $(BUILD_DIR)
	$(synthesize) $(BUILD_DIR) flat $(FUNC_SDC) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/synth.log; exit 1; }
	$(synthesize) $(BUILD_DIR) units $(FUNC_SDC) $(RTL_FILES) > $(BUILD_DIR)/synth_units.log 2>&1 || { tail -30 $(BUILD_DIR)/synth_units.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(BUILD_DIR)/synth.log
	@cat $(BUILD_DIR)/units.rpt

# LAYOUT THROUGH GLOBAL PLACEMENT
# Each stage reads the database of the one before and writes its own, so any stage can be rerun.
# A stage fails on a constraint that matches nothing (STA-0349, STA-0473) or one that loses its
# objects (STA-3294).
FLOW_COMMON = flow/settings.tcl $(FUNC_SDC) $(LAYOUT_OPTIONS)
run_stage = $(layout) $(2) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }; \
	! grep -E "STA-(0349|0473|3294)" $(BUILD_DIR)/$(1).log

$(BUILD_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD_DIR)
	$(call run_stage,floorplan,$(THREADS))

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap,$(THREADS))

$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/2_scan.odb flow/grid.tcl $(FLOW_COMMON)
	$(call run_stage,grid,$(THREADS))

$(BUILD_DIR)/4_pins.odb: $(BUILD_DIR)/3_grid.odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_stage,pins,$(THREADS))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_pins.odb flow/place.tcl flow/spares.tcl flow/spare_plan.csv flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,place,$(PLACE_THREADS))
	@grep -E "^(Spares|Placed):" $(BUILD_DIR)/place.log

# CLOCK TREE AND ROUTING
# Hold is repaired after the tree and after global routing in a session for each corner, fast
# first. Global routing must end with no gcell edge that has more wires than free tracks.
run_hold = HOLD_STAGE=$(1) HOLD_CORNER=$(2) $(layout) $(BACKEND_THREADS) flow/hold.tcl > $(BUILD_DIR)/hold_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/hold_$(1)_$(2).log; exit 1; }; ! grep -E "STA-(0349|0473|3294)" $(BUILD_DIR)/hold_$(1)_$(2).log; \
	grep -E "^Hold:" $(BUILD_DIR)/hold_$(1)_$(2).log

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/scan_order.tcl flow/hold.tcl $(FLOW_COMMON)
	$(call run_stage,cts,$(BACKEND_THREADS))
	@grep -E "^(Scan order|Clock tree):" $(BUILD_DIR)/cts.log
	@$(call run_hold,6_cts,fast)
	@$(call run_hold,6_cts,slow)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_cts.odb flow/route.tcl flow/hold.tcl $(FLOW_COMMON)
	$(call run_stage,route,$(BACKEND_THREADS))
	@grep -E "^Global route:" $(BUILD_DIR)/route.log
	@$(call run_hold,7_route,fast)
	@$(call run_hold,7_route,slow)
	@$(call check_route_overflow,$@)

# The release's layout hands detailed routing no gcell edge with more wires than free tracks.
# The metal-only trial's base may hand it a few, counted after the last hold repair, which
# detailed routing must then clear (trial/trial.mk).
ROUTE_OVERFLOW_EDGES ?= 0
ifeq ($(ROUTE_OVERFLOW_EDGES),0)
check_route_overflow = ! grep -E "$(ROUTE_OVERFLOW)" $(BUILD_DIR)/route.log $(BUILD_DIR)/hold_7_route_*.log || { rm -f $(1); exit 1; }
else
check_route_overflow = lines=$$(grep -hE "$(ROUTE_OVERFLOW)" $(BUILD_DIR)/hold_7_route_slow.log); \
	edges=$$(echo "$$lines" | sed -nE 's/.*$(ROUTE_OVERFLOW_COUNT).*/\1/p' | tail -n 1); \
	if [ -n "$$lines" ] && [ -z "$$edges" ]; then echo "route: unread overflow message: $$lines"; rm -f $(1); exit 1; fi; \
	echo "route: $${edges:-0} gcell edges with more wires than free tracks after hold repair, $(ROUTE_OVERFLOW_EDGES) allowed"; \
	test "$${edges:-0}" -le $(ROUTE_OVERFLOW_EDGES) || { rm -f $(1); exit 1; }
endif

$(BUILD_DIR)/8_droute.odb: $(BUILD_DIR)/7_route.odb flow/droute.tcl $(FLOW_COMMON)
	$(call run_stage,droute,$(BACKEND_THREADS))
	@grep -E "^Detailed route:" $(BUILD_DIR)/droute.log

# FILL, ECO AND FINAL LAYOUT
# The ECO stage repairs what routing left and passes the layout on unchanged if nothing is left.
$(BUILD_DIR)/9_fill.odb: $(BUILD_DIR)/8_droute.odb flow/fill.tcl $(FLOW_COMMON)
	$(call run_stage,fill,$(BACKEND_THREADS))
	@grep -E "^Fill:" $(BUILD_DIR)/fill.log

# The ECO runs a pass for each corner: setup, limits and hold at the slow one, then hold at the
# fast one. A last pass checks the library's limits and the clock pins' transition at the slow
# corner on the finished layout, and repairs them only where one is met.
$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/9_fill.odb flow/eco.tcl flow/eco_limits.tcl $(FLOW_COMMON)
	ECO_CORNER=slow ECO_FROM=9_fill ECO_TO=10_eco_slow $(call run_stage,eco,$(BACKEND_THREADS))
	@grep -E "^ECO:" $(BUILD_DIR)/eco.log
	mv $(BUILD_DIR)/eco.log $(BUILD_DIR)/eco_slow.log
	ECO_CORNER=fast ECO_FROM=10_eco_slow ECO_TO=10_eco_fast $(call run_stage,eco,$(BACKEND_THREADS))
	@grep -E "^ECO:" $(BUILD_DIR)/eco.log
	mv $(BUILD_DIR)/eco.log $(BUILD_DIR)/eco_fast.log
	ECO_FROM=10_eco_fast ECO_TO=10_eco $(call run_stage,eco_limits,$(BACKEND_THREADS))
	@grep -E "^ECO limits:" $(BUILD_DIR)/eco_limits.log

# A layout ECO names its own last stage.
FINAL_STAGE ?= 10_eco

$(BUILD_DIR)/final.def: $(BUILD_DIR)/$(FINAL_STAGE).odb
	cp $(BUILD_DIR)/$(FINAL_STAGE).odb $(BUILD_DIR)/final.odb
	cp $(BUILD_DIR)/$(FINAL_STAGE).def $@

# GDS
# The DEF is streamed with the cells' and the RAMs' layouts. The layer map writes pins on the
# drawing layer and the pin layer, so pin shapes count as metal.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(RAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(RAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream_gds.py
	$(STREAM) -b -r flow/stream_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd def_file=$(BUILD_DIR)/final.def -rd top=xc -rd lefs="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" \
		-rd out=$@ > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E "^stream:" $(BUILD_DIR)/gds.log

# CHECKS AND PICTURE
# Each layout's pictures have names of their own in doc/.
PICTURE_PREFIX ?= layout

check-floorplan: $(BUILD_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --layout $(LAYOUT_NAME) $(BUILD_DIR)

picture: doc/$(PICTURE_PREFIX)_placed.png

doc/$(PICTURE_PREFIX)_placed.png: $(BUILD_DIR)/5_place.odb scripts/layout_picture.tcl
	PICTURE=$(BUILD_DIR)/layout_placed.png $(view) scripts/layout_picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	$(call shrink_image,$(BUILD_DIR)/layout_placed.png,$@,generated by make picture from scripts/layout_picture.tcl)
	@test $$(stat -c %s $@) -lt 200000 || { echo "picture: $@ is 200 kB or more"; exit 1; }

picture-routed: doc/$(PICTURE_PREFIX)_routed.png

doc/$(PICTURE_PREFIX)_routed.png: $(BUILD_DIR)/final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$(BUILD_DIR)/final.def PICTURE=$(BUILD_DIR)/layout_routed.png $(view) scripts/layout_picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_routed.log; exit 1; }
	$(call shrink_image,$(BUILD_DIR)/layout_routed.png,$@,generated by make picture-routed from scripts/layout_picture.tcl)
	@test $$(stat -c %s $@) -lt 200000 || { echo "picture: $@ is 200 kB or more"; exit 1; }

early: $(BUILD_DIR)/5_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(THREADS) --out $(EARLY_DIR)

clean-layout:
	rm -f $(addprefix $(BUILD_DIR)/,$(addsuffix .odb,$(STAGES)) $(addsuffix .def,$(STAGES)) final.gds)

# TEST AND SIGN-OFF
# make check is the test command: every step runs, and the last line counts them.
CHECK_THREADS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

CHECK_STEPS = model-test function-checks bench-frame-cut bench-frame-cut-bad bench-frame-cut-again-bad check-floorplan check-floorplan-bad equiv-place equiv-bad early \
	check-cell-table check-cell-table-bad compact-check-floorplan check-floorplan-compact-bad check-floorplan-compact-first-bad compact-early

.PHONY: check model-test function-checks check-floorplan-bad check-floorplan-compact-bad check-floorplan-compact-first-bad signoff signoff-run

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q tests

function-checks:
	$(SIGNOFF) run signoff/xc.toml --only $(FUNCTION_CHECKS) -j $(CHECK_THREADS) --out build/signoff/xc.function

# The floorplan check must fail on this case.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad > build/check-floorplan-bad.log 2>&1; then cat build/check-floorplan-bad.log; echo "the floorplan check passed a bad case"; exit 1; else echo "the floorplan check failed on the bad case, as it must"; fi

# The xc layout's placement is a bad case of the compact derivative's outline.
check-floorplan-compact-bad: build/xc/5_place.odb
	@if python3 scripts/check_floorplan.py --layout xc_compact build/xc > build/check-floorplan-compact-bad.log 2>&1; then \
		cat build/check-floorplan-compact-bad.log; echo "the floorplan check passed a bad case"; exit 1; fi
	@grep -E "^FAIL floorplan utilization 46\.[0-9]% \(target 60%" build/check-floorplan-compact-bad.log \
		&& grep -E "^FAIL die 1847\.28 x 1220\.94 um" build/check-floorplan-compact-bad.log \
		|| { cat build/check-floorplan-compact-bad.log; echo "the floorplan check failed on the bad case for another reason"; exit 1; }
	@echo "the floorplan check failed on the compact bad case, as it must"

# The compact layout with its first floorplan's insert pair: the upper insert RAM 102.06 um lower,
# so that the channel is 90.72 um and free core lies above the column (run 032).
FLOORPLAN_COMPACT_BAD = build/checks_compact/floorplan_first

check-floorplan-compact-first-bad: $(COMPACT_DIR)/5_place.odb
	rm -rf $(FLOORPLAN_COMPACT_BAD) && mkdir -p $(FLOORPLAN_COMPACT_BAD)
	cp $(COMPACT_DIR)/*.settings $(COMPACT_DIR)/5_place.def $(COMPACT_DIR)/scan_chains.txt $(COMPACT_DIR)/scan_first_stages.txt $(FLOORPLAN_COMPACT_BAD)/
	python3 tests/cases/floorplan_compact_bad/move_ram.py $(FLOORPLAN_COMPACT_BAD)/5_place.def u_ptr_engine.u_ins0.u_macro 102.06
	@if python3 scripts/check_floorplan.py --layout xc_compact $(FLOORPLAN_COMPACT_BAD) > $(FLOORPLAN_COMPACT_BAD).log 2>&1; then \
		cat $(FLOORPLAN_COMPACT_BAD).log; echo "the floorplan check passed a bad case"; exit 1; fi
	@grep -E "^FAIL insert channel 90\.72 um \(192\.78 planned\)" $(FLOORPLAN_COMPACT_BAD).log \
		&& grep -E "^FAIL column top 952\.66 um" $(FLOORPLAN_COMPACT_BAD).log \
		|| { cat $(FLOORPLAN_COMPACT_BAD).log; echo "the floorplan check failed on the bad case for another reason"; exit 1; }
	@echo "the floorplan check failed on the compact layout with its first floorplan's insert pair, as it must"

# The whole sign-off of both layouts from a clean build folder: each layout and its views, the
# command on each with the release bars (side by side), and the project's own scripts on both
# layouts. These run last and all of them, so that one miss hides none of the others. The
# metal-only trial (make trial) was last run by this target at commit dea4277 and is not part of it.
signoff:
	rm -rf $(BUILD_DIR) $(COMPACT_DIR) $(REF_DIR) $(CHECKS_DIR) build/checks_compact
	$(MAKE) gds views
	$(MAKE) compact-gds compact-views
	$(MAKE) -j 2 signoff-run compact-signoff-run CHECK_THREADS=7 SIGNOFF_FLAGS=--release
	$(MAKE) -k project-checks compact-project-checks eco-limits-leaf-bad reference check-cell-table check-cell-table-bad equiv-synth equiv-place equiv-bad

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out build/signoff/$(LAYOUT_NAME)

# HAND-OFF VIEWS
# Each timing view is written in a session with its own corner and mode alone, the functional
# slow one first, since that session extracts the parasitics that all read. A last session with
# both corners writes the chip's constraints, which state the mean clock arrival at each.
VIEWS_DIR = $(BUILD_DIR)/views
SHIFT_SDC = constraints/shift.sdc
write_views = VIEW_CORNERS="$(1)" VIEW_MODE="$(3)" $(layout) $(BACKEND_THREADS) flow/views.tcl > $(BUILD_DIR)/views_$(2).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/views_$(2).log; exit 1; }; ! grep -E "STA-(0349|0473|3294)" $(BUILD_DIR)/views_$(2).log

.PHONY: views check-views check-views-bad eco-limits-bad eco-limits-leaf-bad

views: $(VIEWS_DIR)/func.sdc

$(VIEWS_DIR)/xc_slow_1p08V_125C.lib: $(BUILD_DIR)/final.def flow/views.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS_DIR)
	$(call write_views,slow,slow,func)

$(VIEWS_DIR)/xc_fast_1p32V_m40C.lib: $(VIEWS_DIR)/xc_slow_1p08V_125C.lib
	$(call write_views,fast,fast,func)

$(VIEWS_DIR)/xc_shift_slow_1p08V_125C.lib: $(VIEWS_DIR)/xc_slow_1p08V_125C.lib $(SHIFT_SDC)
	$(call write_views,slow,shift_slow,shift)

$(VIEWS_DIR)/xc_shift_fast_1p32V_m40C.lib: $(VIEWS_DIR)/xc_slow_1p08V_125C.lib $(SHIFT_SDC)
	$(call write_views,fast,shift_fast,shift)

$(VIEWS_DIR)/func.sdc: $(VIEWS_DIR)/xc_fast_1p32V_m40C.lib $(VIEWS_DIR)/xc_shift_slow_1p08V_125C.lib \
		$(VIEWS_DIR)/xc_shift_fast_1p32V_m40C.lib $(SHIFT_SDC) $(BUILD_DIR)/final.gds signoff/cell_table.csv
	$(call write_views,slow fast,constraints,)
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/xc.gds
	cp signoff/cell_table.csv $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# The views against the design, each other and the sign-off run of the same layout. The timer
# reads each Liberty view as the block of a wrapper, and times the netlist with the parasitics
# and the chip's constraints. Sign-off holds scan_en in shift mode, so the shift views' scan_en
# arcs are held to a flat run of the netlist in which it is free. The input pins' capacitance is
# held to the bounds of the layout that LAYOUT_NAME names.
VIEWS_LAYOUT = $(or $(LAYOUT_NAME),xc)

check-views: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) --layout $(VIEWS_LAYOUT) --build $(BUILD_DIR) --report $(SIGNOFF_REPORT) \
		--timer "$(VIEW_TIMER)" --work $(CHECKS_DIR)/views --timeout $(CHECKS_TIMEOUT_S)

# A copy of the views whose LEF has renamed pin ln_w_rx_data[7], whose slow functional view has
# lost ad_tx_valid, whose fast functional view gives sys_frame 0.2 pF and whose fast shift view
# has lost the arcs of scan_en against pclk. It is checked against the xc layout's bounds and then
# against the compact layout's, and sys_frame must fail both.
VIEWS_BAD_DIR = $(CHECKS_DIR)/views_bad

check-views-bad: views
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@for view in $(VIEWS_DIR)/*; do \
		name=$$(basename $$view); \
		if [ -f tests/cases/views_bad/$$name.sed ]; then sed -f tests/cases/views_bad/$$name.sed $$view > $(VIEWS_BAD_DIR)/$$name; \
		else ln -s $$(realpath $$view) $(VIEWS_BAD_DIR)/$$name; fi; \
	done
	@if python3 scripts/check_views.py --views $(VIEWS_BAD_DIR) --layout xc --build $(BUILD_DIR) --report $(SIGNOFF_REPORT) \
		--timer "$(VIEW_TIMER)" --work $(CHECKS_DIR)/views_bad.work --timeout $(CHECKS_TIMEOUT_S) > $(CHECKS_DIR)/views_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/views_bad.log; echo "the views check passed a bad case"; exit 1; fi
	@grep -E "^FAIL LEF ports: .*missing ln_w_rx_data\[7\].*not in the design ln_w_rx_data\[77\]" $(CHECKS_DIR)/views_bad.log \
		&& grep -E "^FAIL Liberty slow_1p08V_125C ports: .*missing ad_tx_valid" $(CHECKS_DIR)/views_bad.log \
		&& grep -E "^FAIL Liberty fast_1p32V_m40C input capacitance within layout xc's bounds .* over: sys_frame 0\.2000 pF over" $(CHECKS_DIR)/views_bad.log \
		&& grep -E "^FAIL Liberty shift_fast_1p32V_m40C arcs: .*lacking: scan_en setup/hold against pclk" $(CHECKS_DIR)/views_bad.log \
		|| { cat $(CHECKS_DIR)/views_bad.log; echo "the views check failed on the bad case for another reason"; exit 1; }
	@if python3 scripts/check_views.py --views $(VIEWS_BAD_DIR) --layout xc_compact --build $(BUILD_DIR) --report $(SIGNOFF_REPORT) \
		--timer "$(VIEW_TIMER)" --work $(CHECKS_DIR)/views_compact_bad.work --timeout $(CHECKS_TIMEOUT_S) > $(CHECKS_DIR)/views_compact_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/views_compact_bad.log; echo "the views check passed a bad case against the compact bound"; exit 1; fi
	@grep -E "^FAIL Liberty fast_1p32V_m40C input capacitance within layout xc_compact's bounds .* over: sys_frame 0\.2000 pF over 0\.0150" \
		$(CHECKS_DIR)/views_compact_bad.log \
		|| { cat $(CHECKS_DIR)/views_compact_bad.log; echo "the views check failed on the compact bound for another reason"; exit 1; }
	@echo "the views check failed on the bad cases, as it must"

# The last ECO pass on a copy of the fast pass's layout (10_eco_fast, which the ECO target writes), with a least hold slack of 1 ns that no
# layout meets: it must stop on the hold figures of both corners.
ECO_LIMITS_BAD_DIR = $(CHECKS_DIR)/eco_limits_bad

eco-limits-bad: $(BUILD_DIR)/10_eco.odb
	@rm -rf $(ECO_LIMITS_BAD_DIR) && mkdir -p $(ECO_LIMITS_BAD_DIR)
	cp $(BUILD_DIR)/10_eco_fast.odb $(BUILD_DIR)/10_eco_fast.spef $(ECO_LIMITS_BAD_DIR)/
	@if BUILD_DIR=$(ECO_LIMITS_BAD_DIR) ECO_FROM=10_eco_fast ECO_TO=10_eco ECO_HOLD_FLOOR=1.0 \
		$(layout) $(CHECKS_THREADS) flow/eco_limits.tcl > $(ECO_LIMITS_BAD_DIR)/eco_limits.log 2>&1; then \
		tail -20 $(ECO_LIMITS_BAD_DIR)/eco_limits.log; echo "the last ECO pass passed a bad case"; exit 1; fi
	@grep -E "ECO limits: hold misses after the pass at slow -?[0-9.]+ ns and fast -?[0-9.]+ ns, against at least 1.000 ns" \
		$(ECO_LIMITS_BAD_DIR)/eco_limits.log \
		|| { tail -20 $(ECO_LIMITS_BAD_DIR)/eco_limits.log; echo "the last ECO pass failed on the bad case for another reason"; exit 1; }
	@echo "the last ECO pass stopped on the bad case, as it must"

# The compact layout's last ECO pass with the split of its largest leaves turned off and an aim of
# 0.06 ns, which puts buf_16 leaves over it: the first of them must stop the pass (design review N4).
ECO_LIMITS_LEAF_BAD_DIR = build/checks_compact/eco_limits_leaf_bad

eco-limits-leaf-bad: $(COMPACT_DIR)/10_eco.odb
	@rm -rf $(ECO_LIMITS_LEAF_BAD_DIR) && mkdir -p $(ECO_LIMITS_LEAF_BAD_DIR)
	cp $(COMPACT_DIR)/10_eco_fast.odb $(COMPACT_DIR)/10_eco_fast.spef $(ECO_LIMITS_LEAF_BAD_DIR)/
	@if LAYOUT_NAME=xc_compact BUILD_DIR=$(ECO_LIMITS_LEAF_BAD_DIR) ECO_FROM=10_eco_fast ECO_TO=10_eco ECO_SPLIT_LEAVES=0 CLOCK_SLEW_AIM=0.06 \
		$(layout) $(CHECKS_THREADS) flow/eco_limits.tcl > $(ECO_LIMITS_LEAF_BAD_DIR)/eco_limits.log 2>&1; then \
		tail -20 $(ECO_LIMITS_LEAF_BAD_DIR)/eco_limits.log; echo "the last ECO pass passed a bad case"; exit 1; fi
	@grep -E "ECO limits: leaf \S+ is sg13g2_buf_16 and over the aim" $(ECO_LIMITS_LEAF_BAD_DIR)/eco_limits.log \
		|| { tail -20 $(ECO_LIMITS_LEAF_BAD_DIR)/eco_limits.log; echo "the last ECO pass failed on the bad case for another reason"; exit 1; }
	@echo "the last ECO pass stopped on a buf_16 leaf over the aim, as it must"

# PROJECT CHECKS
# Scan shift through every chain of the routed netlist, a four-state run of the RTL, and the
# targets that sign-off does not judge. Each check must also fail on its bad case, for the reason
# that the case was made for.
include tools/checks.mk

ROUTED_NETLIST = $(CHECKS_DIR)/final.v
SIGNOFF_REPORT ?= build/signoff/$(LAYOUT_NAME)/report.json

.PHONY: project-checks scan-sim scan-sim-bad xstate-sim xstate-sim-bad xstate-sim-netlist xstate-sim-netlist-bad \
	random-start random-start-bad check-targets check-targets-bad check-spares check-spares-bad

project-checks: scan-sim scan-sim-bad xstate-sim xstate-sim-bad xstate-sim-netlist xstate-sim-netlist-bad \
	random-start random-start-bad check-targets check-targets-bad check-views check-views-bad eco-limits-bad check-spares check-spares-bad

# final.odb is copied with final.def and has no rule of its own.
$(ROUTED_NETLIST): $(BUILD_DIR)/final.odb scripts/routed_netlist.tcl
	mkdir -p $(@D)
	$(call write_routed_netlist,$<,$@) > $(CHECKS_DIR)/routed_netlist.log 2>&1 || { rm -f $@; tail -20 $(CHECKS_DIR)/routed_netlist.log; exit 1; }

scan-sim: $(ROUTED_NETLIST)
	python3 scripts/scan_shift_sim.py --simulator "$(SCAN_SIMULATOR)" --netlist $(ROUTED_NETLIST) \
		--chains $(BUILD_DIR)/scan_chains.txt --work $(CHECKS_DIR)/scan --timeout $(CHECKS_TIMEOUT_S)

# Chain 4 of this netlist skips a flop, and a flop of chain 5 takes its reset from its own chain.
scan-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/scan_shift_sim.py --simulator "$(SCAN_SIMULATOR)" --netlist tests/cases/scan_bad/xc.v \
		--chains tests/cases/scan_bad/scan_chains.txt --work $(CHECKS_DIR)/scan_bad > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_bad.log; echo "the scan shift simulation passed a bad case"; exit 1; fi
	@grep -E "^CHAIN (4|5) " $(CHECKS_DIR)/scan_bad.log
	@test "$$(grep -cE '^CHAIN (4|5) .*: FAIL' $(CHECKS_DIR)/scan_bad.log)" = 2 && test "$$(grep -c '^CHAIN .*: PASS$$' $(CHECKS_DIR)/scan_bad.log)" = 10 \
		|| { cat $(CHECKS_DIR)/scan_bad.log; echo "the scan shift simulation failed on the bad case for another reason"; exit 1; }
	@echo "the scan shift simulation failed on the bad case, as it must"

XSTATE_HARNESS ?= tests/xstate/xc_xstate_tb.sv

xstate-sim:
	python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIMULATOR)" --design $(DESIGN) --harness $(XSTATE_HARNESS) \
		--work $(CHECKS_DIR)/xstate --timeout $(CHECKS_TIMEOUT_S)

XSTATE_BAD ?= tests/cases/xstate_bad/xc_ram_64x64.sv

# The map RAM wrapper of this case masks only the lowest byte, so the reset sweep leaves the upper
# bytes unknown and they reach the egress data.
xstate-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIMULATOR)" --design $(DESIGN) --harness $(XSTATE_HARNESS) \
		--replace $(XSTATE_BAD) --work $(CHECKS_DIR)/xstate_bad > $(CHECKS_DIR)/xstate_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/xstate_bad.log; echo "the four-state simulation passed a bad case"; exit 1; fi
	@grep -m 3 "XSTATE FAIL at" $(CHECKS_DIR)/xstate_bad.log \
		|| { cat $(CHECKS_DIR)/xstate_bad.log; echo "the four-state simulation failed on the bad case for another reason"; exit 1; }
	@echo "the four-state simulation failed on the bad case, as it must"

# The same run on the routed netlist, whose outputs must also equal the RTL's in every cycle.
xstate-sim-netlist: $(ROUTED_NETLIST)
	python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIMULATOR)" --design $(DESIGN) --harness $(XSTATE_HARNESS) \
		--netlist $(ROUTED_NETLIST) --netlist-simulator "$(FOUR_STATE_NETLIST_SIMULATOR)" \
		--work $(CHECKS_DIR)/xstate_netlist --timeout $(CHECKS_TIMEOUT_S)

# The alignment flag of this netlist has lost its reset, so the egress frame pulse is unknown
# after reset while the RTL run passes.
xstate-sim-netlist-bad: $(ROUTED_NETLIST)
	@if python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIMULATOR)" --design $(DESIGN) --harness $(XSTATE_HARNESS) \
		--netlist $(ROUTED_NETLIST) --netlist-simulator "$(FOUR_STATE_NETLIST_SIMULATOR)" \
		--tie tests/cases/xstate_netlist_bad/ties.txt --work $(CHECKS_DIR)/xstate_netlist_bad \
		> $(CHECKS_DIR)/xstate_netlist_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/xstate_netlist_bad.log; echo "the four-state netlist simulation passed a bad case"; exit 1; fi
	@grep -q "^RTL: XSTATE PASS" $(CHECKS_DIR)/xstate_netlist_bad.log && grep -m 3 "netlist: XSTATE FAIL at .*egress valid and frame" $(CHECKS_DIR)/xstate_netlist_bad.log \
		|| { cat $(CHECKS_DIR)/xstate_netlist_bad.log; echo "the four-state netlist simulation failed on the bad case for another reason"; exit 1; }
	@echo "the four-state netlist simulation failed on the bad case, as it must"

# Every bench run on the RTL from random register, latch and memory values, with the reset low
# from time zero. Four start states a run are a sample, not a proof.
RANDOM_START_SEEDS ?= 4

random-start:
	python3 scripts/random_start_bench.py --simulator "$(RANDOM_START_SIMULATOR)" --design $(DESIGN) --seeds $(RANDOM_START_SEEDS) \
		--threads $(CHECKS_THREADS) --work $(CHECKS_DIR)/random_start

RANDOM_START_BAD ?= tests/cases/random_start_bad/xc_session.sv

# The control gate of this session stays closed in reset, so a session that starts armed keeps
# its random state (review finding C6). Of seeds 0 to 16, only seed 1 shows it, in three of the runs.
random-start-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/random_start_bench.py --simulator "$(RANDOM_START_SIMULATOR)" --design $(DESIGN) --seeds $(RANDOM_START_SEEDS) \
		--threads $(CHECKS_THREADS) --replace $(RANDOM_START_BAD) \
		--work $(CHECKS_DIR)/random_start_bad > $(CHECKS_DIR)/random_start_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/random_start_bad.log; echo "the random start bench passed a bad case"; exit 1; fi
	@grep -E "^FAIL test=regroom,seed=1: .*'BENCH FAIL'" $(CHECKS_DIR)/random_start_bad.log \
		&& grep -q "^build: .*exit 0" $(CHECKS_DIR)/random_start_bad.log \
		|| { cat $(CHECKS_DIR)/random_start_bad.log; echo "the random start bench failed on the bad case for another reason"; exit 1; }
	@echo "the random start bench failed on the bad case, as it must"

check-targets:
	python3 scripts/check_targets.py --layout $(LAYOUT_NAME) --build $(BUILD_DIR) --report $(SIGNOFF_REPORT)

# A floorplan at 52% utilization, and one whose core is 1.42:1 (66% and 1.42:1 for the compact
# layout).
TARGETS_BAD = tests/cases/targets_bad$(if $(filter xc_compact,$(LAYOUT_NAME)),_compact)
TARGETS_BAD_CORE = tests/cases/targets_bad$(if $(filter xc_compact,$(LAYOUT_NAME)),_compact)_core

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_targets.py --layout $(LAYOUT_NAME) --build $(BUILD_DIR) --report $(SIGNOFF_REPORT) \
		--floorplan-settings $(TARGETS_BAD)/1_floorplan.settings > $(CHECKS_DIR)/targets_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/targets_bad.log; echo "the target check passed a bad case"; exit 1; fi
	@grep "^FAIL floorplan utilization" $(CHECKS_DIR)/targets_bad.log \
		|| { cat $(CHECKS_DIR)/targets_bad.log; echo "the target check failed on the bad case for another reason"; exit 1; }
	@if python3 scripts/check_targets.py --layout $(LAYOUT_NAME) --build $(BUILD_DIR) --report $(SIGNOFF_REPORT) \
		--floorplan-settings $(TARGETS_BAD_CORE)/1_floorplan.settings > $(CHECKS_DIR)/targets_bad_core.log 2>&1; then \
		cat $(CHECKS_DIR)/targets_bad_core.log; echo "the target check passed a bad case"; exit 1; fi
	@grep "^FAIL core outline" $(CHECKS_DIR)/targets_bad_core.log \
		|| { cat $(CHECKS_DIR)/targets_bad_core.log; echo "the target check failed on the bad case for another reason"; exit 1; }
	@echo "the target check failed on both bad cases, as it must"

check-spares:
	python3 scripts/check_spares.py --build $(BUILD_DIR)

# A copy of the final layout without the NAND3 of one grid cluster and with one input of a
# register block NAND4 cut from its tie.
SPARES_BAD_DEF = $(CHECKS_DIR)/spares_bad/final.def

check-spares-bad:
	@mkdir -p $(dir $(SPARES_BAD_DEF))
	sed -f tests/cases/spares_bad/final.def.sed $(BUILD_DIR)/final.def > $(SPARES_BAD_DEF)
	@if python3 scripts/check_spares.py --build $(BUILD_DIR) --def $(SPARES_BAD_DEF) > $(CHECKS_DIR)/spares_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/spares_bad.log; echo "the spare check passed a bad case"; exit 1; fi
	@grep -E "^FAIL clusters: grid00 .*misses spare_grid00_nand3_0$$" $(CHECKS_DIR)/spares_bad.log \
		&& grep -E "^FAIL spare inputs connected: spare_regs0_nand4_3 B is unconnected$$" $(CHECKS_DIR)/spares_bad.log \
		|| { cat $(CHECKS_DIR)/spares_bad.log; echo "the spare check failed on the bad case for another reason"; exit 1; }
	@echo "the spare check failed on the bad case, as it must"

# BENCHES OF THEIR OWN
# Early sys_frame cuts later in the interpreter walk, in both generator passes, in the clock after
# t = 0 of group 272, and after the walks, each with a commit pending, and cuts at t = 0 of
# ingress group 271 or 272 of the NDF frame. Both sign-off configurations also run these cases as
# an extra bench.
FRAME_CUT_CASES = interpreter interpreter_stop interpreter_end decide write write_timeout running after write_again running_again \
	standby_partial standby_running standby_eligible standby_lop insert_h1_cut insert_h2_cut
run_bench = python3 scripts/run_bench.py --simulator "$(BENCH_SIMULATOR)" --design $(DESIGN) --bench $(1) --top $(2) \
	--jobs $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT_S)

.PHONY: bench-frame-cut bench-frame-cut-bad bench-frame-cut-again-bad bench-status-clear bench-status-clear-bad

bench-frame-cut:
	$(call run_bench,tests/bench/xc_frame_cut_tb.sv,xc_frame_cut_tb) $(foreach case,$(FRAME_CUT_CASES),--run +case=$(case)) \
		--work $(CHECKS_DIR)/frame_cut

# With the interpreter walk not stopped by the cut, the walk interprets a slot that it had not
# reached, whose new pointer then shows in POINTER.
bench-frame-cut-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(call run_bench,tests/bench/xc_frame_cut_tb.sv,xc_frame_cut_tb) --run +case=interpreter_stop \
		--patch tests/cases/frame_cut_bad/interpreter_not_stopped.patch --work $(CHECKS_DIR)/frame_cut_bad \
		> $(CHECKS_DIR)/frame_cut_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/frame_cut_bad.log; echo "the frame cut bench passed a bad case"; exit 1; fi
	@grep -E "case=interpreter_stop: ERROR .*POINTER\[143\] read after the cut: [0-9a-f]+, state 0, pointer 200, age 0, expected state 0, pointer 673, age 3" \
		$(CHECKS_DIR)/frame_cut_bad.log \
		|| { cat $(CHECKS_DIR)/frame_cut_bad.log; echo "the frame cut bench failed on the bad case for another reason"; exit 1; }
	@echo "the frame cut bench failed on the bad case, as it must"

# With the NDF of a taken commit not counted after its swap, the second move of that slot comes
# early.
bench-frame-cut-again-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(call run_bench,tests/bench/xc_frame_cut_tb.sv,xc_frame_cut_tb) --run +case=write_again --run +case=running_again \
		--patch tests/cases/frame_cut_bad/ndf_not_counted.patch --work $(CHECKS_DIR)/frame_cut_again_bad \
		> $(CHECKS_DIR)/frame_cut_again_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/frame_cut_again_bad.log; echo "the frame cut bench passed a bad case"; exit 1; fi
	@grep -E "case=write_again: ERROR .*second commit swapped into frame [0-9]+, expected 18" $(CHECKS_DIR)/frame_cut_again_bad.log \
		&& grep -E "case=running_again: ERROR .*second commit swapped into frame [0-9]+, expected 18" $(CHECKS_DIR)/frame_cut_again_bad.log \
		|| { cat $(CHECKS_DIR)/frame_cut_again_bad.log; echo "the frame cut bench failed on the bad case for another reason"; exit 1; }
	@echo "the frame cut bench failed on the bad case, as it must"

# Clears of STATUS[0], STATUS[1] and STATUS[2] one and two clocks after their events.
bench-status-clear:
	$(call run_bench,tests/bench/xc_status_clear_tb.sv,xc_status_clear_tb) --work $(CHECKS_DIR)/status_clear

# STATUS[0] set again one clock after its event, which only a clear one clock late can show.
bench-status-clear-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(call run_bench,tests/bench/xc_status_clear_tb.sv,xc_status_clear_tb) \
		--patch tests/cases/status_clear_bad/status_bit0_set_twice.patch --work $(CHECKS_DIR)/status_clear_bad \
		> $(CHECKS_DIR)/status_clear_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/status_clear_bad.log; echo "the status clear bench passed a bad case"; exit 1; fi
	@grep -E "ERROR .*STATUS\[0\] commit taken cleared 1 clock after the event: STATUS reads .* the bit is still set" \
		$(CHECKS_DIR)/status_clear_bad.log \
		|| { cat $(CHECKS_DIR)/status_clear_bad.log; echo "the status clear bench failed on the bad case for another reason"; exit 1; }
	@echo "the status clear bench failed on the bad case, as it must"

include trial/trial.mk

# COMPACT DERIVATIVE
# xc_compact is laid out from the xc layout's synthesized netlist in a build folder of its own, and
# each of its targets is the same target of the xc layout run there (make compact-place,
# make compact-gds, make compact-views and so on).
compact = $(MAKE) --no-print-directory LAYOUT_NAME=xc_compact BUILD_DIR=$(COMPACT_DIR) NETLIST=$(COMPACT_DIR)/synth.v \
	CHECKS_DIR=build/checks_compact EXTRA_LAYOUT=$(COMPACT_DIR) \
	PICTURE_PREFIX=layout_compact

.PHONY: compact-%
compact-%: $(COMPACT_DIR)/synth.v
	$(compact) $*

# The derivative's netlist is a copy of the xc layout's, kept in its own folder so that a fault can
# synthesize a patched one there.
ifneq ($(BUILD_DIR),$(COMPACT_DIR))
$(COMPACT_DIR)/synth.v: build/xc/synth.v
	mkdir -p $(@D)
	cp $< $@
endif

# KIT DECKS BEYOND SIGN-OFF
# The kit's extra DRC rules run through the sign-off command's deck check with its own
# configuration. The stricter copy of the kit's antenna deck credits a diode only where a lower
# metal joins it to the gate; it is made in the build folder and never kept.
EXTRA_LAYOUT ?= $(BUILD_DIR)
EXTRA_NAME = $(notdir $(EXTRA_LAYOUT))
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: extra-drc strict-antenna

extra-drc: $(EXTRA_LAYOUT)/final.gds
	$(SIGNOFF) run signoff/xc-extra.toml -D layout=$(EXTRA_LAYOUT) --only drc -j 4 --out build/signoff/extra-$(EXTRA_NAME)

strict-antenna: $(EXTRA_LAYOUT)/final.gds
	mkdir -p $(CHECKS_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).drc
	$(STREAM) -b -r $(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).drc -rd input=$(CURDIR)/$(EXTRA_LAYOUT)/final.gds -rd topcell=xc \
		-rd report=$(CURDIR)/$(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).lyrdb > $(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).log; exit 1; }
	@python3 -c 'import sys, xml.etree.ElementTree as tree; root = tree.parse(sys.argv[1]).getroot(); items = root.find("items"); \
		assert items is not None, "no items section"; count = len(items.findall("item")); \
		print(f"strict antenna deck: {count} markers in {sys.argv[1]}"); sys.exit(1 if count else 0)' $(CHECKS_DIR)/strict_antenna_$(EXTRA_NAME).lyrdb

# SPARE CELLS PICTURE
# The whole layout with every spare cell outlined.
picture-spares: doc/$(PICTURE_PREFIX)_spares.png

doc/$(PICTURE_PREFIX)_spares.png: $(BUILD_DIR)/final.def scripts/layout_picture.tcl
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(BUILD_DIR)/final.def | grep -oE '^ *- spare_[A-Za-z0-9_]+' | sed 's/^ *- //' \
		> $(BUILD_DIR)/spare_cells.txt
	LAYOUT_DEF=$(BUILD_DIR)/final.def MARK_CELLS=$(BUILD_DIR)/spare_cells.txt MARK_MARGIN=0 \
		PICTURE=$(BUILD_DIR)/layout_spares.png $(view) scripts/layout_picture.tcl > $(BUILD_DIR)/picture_spares.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture_spares.log; exit 1; }
	$(IMAGE) $(BUILD_DIR)/layout_spares.png -fill none -stroke red -strokewidth 1 \
		-draw "$$(tr '\n' ' ' < $(BUILD_DIR)/layout_spares.png.marks)" $(BUILD_DIR)/layout_spares_marked.png
	$(call shrink_image,$(BUILD_DIR)/layout_spares_marked.png,$@,generated by make picture-spares from scripts/layout_picture.tcl)
	@test $$(stat -c %s $@) -lt 200000 || { echo "picture: $@ is 200 kB or more"; exit 1; }

# CORRELATION WITH SIGN-OFF
# Sign-off's timing checks run on the final layout, then the router's timer reads the flow's own
# extraction and the open timer sign-off's parasitics, one corner a session. The table compares
# slack, the top clock pins' transition and the largest nets' capacitance.
CORRELATION_CONFIG ?= $(SIGNOFF_CONFIG)
CORRELATION_DIR ?= $(BUILD_DIR)/correlation
CORRELATION_SIGNOFF ?= build/signoff/correlation-$(notdir $(BUILD_DIR))
CORRELATION_BAD_DIR = $(CORRELATION_DIR)-bad
CORRELATION_CORNERS = slow typ fast
correlation_signoff_spef = $(CORRELATION_SIGNOFF)/parasitics/$(patsubst typ,typ_1p20V_25C,$(patsubst slow,slow_1p08V_125C,$(patsubst fast,fast_1p32V_m40C,$(1)))).spef
correlation_session = CORRELATION_CORNER=$(2) CORRELATION_LAYOUT=$(3) CORRELATION_SPEF=$(4) CORRELATION_OUT=$(5) \
	CORRELATION_SCALE=$(6) $(1) scripts/correlation_timer.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }

.PHONY: correlation correlation-bad

correlation:
	@test -f $(BUILD_DIR)/final.def -a -f $(BUILD_DIR)/final.odb || { echo "correlation: no final layout in $(BUILD_DIR)"; exit 1; }
	mkdir -p $(CORRELATION_DIR)
	$(SIGNOFF) run $(CORRELATION_CONFIG) -D build=$(patsubst build/%,%,$(BUILD_DIR)) -j 4 --only parasitics,slack,clocks \
		--out $(CORRELATION_SIGNOFF) > $(CORRELATION_DIR)/signoff.log 2>&1 || { tail -20 $(CORRELATION_DIR)/signoff.log; exit 1; }
	CORRELATION_EXTRACT=1 $(call correlation_session,$(router_timer),slow,$(BUILD_DIR)/final.odb,$(CORRELATION_DIR)/flow.spef,$(CORRELATION_DIR)/extract,)
	@for corner in $(CORRELATION_CORNERS); do \
		$(call correlation_session,$(router_timer),$$corner,$(BUILD_DIR)/final.odb,$(CORRELATION_DIR)/flow.spef,$(CORRELATION_DIR)/flow_$$corner.txt,1); \
	done
	@$(call correlation_session,$(open_timer),slow,$(BUILD_DIR)/final.def,$(call correlation_signoff_spef,slow),$(CORRELATION_DIR)/signoff_slow.txt,)
	@$(call correlation_session,$(open_timer),typ,$(BUILD_DIR)/final.def,$(call correlation_signoff_spef,typ),$(CORRELATION_DIR)/signoff_typ.txt,)
	@$(call correlation_session,$(open_timer),fast,$(BUILD_DIR)/final.def,$(call correlation_signoff_spef,fast),$(CORRELATION_DIR)/signoff_fast.txt,)
	python3 scripts/correlation_table.py --signoff $(CORRELATION_SIGNOFF) --timer $(CORRELATION_DIR) \
		--flow-spef $(CORRELATION_DIR)/flow.spef --out $(CORRELATION_DIR)/table.rst

# The table must fail on a timer session whose hold line is missing.
correlation-bad:
	@rm -rf $(CORRELATION_BAD_DIR) && mkdir -p $(CORRELATION_BAD_DIR)
	@for corner in $(CORRELATION_CORNERS); do \
		cp $(CORRELATION_DIR)/flow_$$corner.txt $(CORRELATION_DIR)/signoff_$$corner.txt $(CORRELATION_BAD_DIR)/; done
	@sed -f tests/cases/correlation_bad/flow_typ.txt.sed $(CORRELATION_DIR)/flow_typ.txt > $(CORRELATION_BAD_DIR)/flow_typ.txt
	@! python3 scripts/correlation_table.py --signoff $(CORRELATION_SIGNOFF) --timer $(CORRELATION_BAD_DIR) \
		--flow-spef $(CORRELATION_DIR)/flow.spef --out $(CORRELATION_BAD_DIR)/table.rst 2> $(CORRELATION_BAD_DIR)/table.err
	@cat $(CORRELATION_BAD_DIR)/table.err
	@grep -q "flow_typ.txt: no hold line" $(CORRELATION_BAD_DIR)/table.err
