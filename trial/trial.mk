# METAL-ONLY TRIAL SOURCES
# The base is release 1.1's function with version 0x0101 and the target release 1.2's with
# 0x0102, each a patch on a copy of the sources. A copy is rebuilt in full each time, but a file
# is replaced only where its content changed, so the dates that make reads follow the content.
TRIAL_DIR = build/trial
TRIAL_BASE_DIR = build/trial-base
TRIAL_COPIED = design.json rtl tb model tests/test_model.py tests/bench tests/xstate tests/cases/xc_signature.hex
TRIAL_DESIGN = $(TRIAL_DIR)/design.json
TRIAL_BASE_DESIGN = $(TRIAL_BASE_DIR)/design.json

define trial_copy
	@rm -rf $(1)/next && mkdir -p $(1)/next $(1)/src
	@cp -r --parents $(TRIAL_COPIED) $(1)/next
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(1)/next \
		-i $(CURDIR)/$(2) > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "trial-source: $(2) does not apply"; exit 1; }
	@echo "trial-source: $(2) applied to $$(grep -c '^patching file' $(1)/patch.log) files"
	@rsync -rc --delete --exclude __pycache__ $(1)/next/ $(1)/src/
	@rm -rf $(1)/next
	@python3 scripts/eco_design.py --source $(1)/src --out $(1)/design.json
endef

.PHONY: trial trial-source trial-base trial-synth trial-patch trial-patch-bad trial-layout trial-layout-bad \
	trial-timing-bad trial-gds trial-signoff-run trial-equiv trial-scan

trial-source:
	$(call trial_copy,$(TRIAL_BASE_DIR),trial/base.patch)
	$(call trial_copy,$(TRIAL_DIR),trial/target.patch)

# BASE LAYOUT
# The base goes through every stage of the flow with the spare plan, in its own folder. Its
# global routing left 2 gcell edges at the mouth of the insert channel with more wires than
# tracks after hold repair, which detailed routing cleared (run 030), so up to 10 are allowed.
TRIAL_THREADS = BACKEND_THREADS=$(BACKEND_THREADS) PLACE_THREADS=$(PLACE_THREADS) THREADS=$(THREADS)
TRIAL_BASE_MAKE = $(MAKE) --no-print-directory $(TRIAL_THREADS) BUILD_DIR=$(TRIAL_BASE_DIR) ROUTE_OVERFLOW_EDGES=10 \
	NETLIST=$(TRIAL_BASE_DIR)/synth.v DESIGN=$(TRIAL_BASE_DESIGN)

trial-base: trial-source
	+@$(TRIAL_BASE_MAKE) gds

# TARGET SYNTHESIS
TRIAL_MAKE = $(MAKE) --no-print-directory $(TRIAL_THREADS) BUILD_DIR=$(TRIAL_DIR) NETLIST=$(TRIAL_DIR)/synth.v \
	DESIGN=$(TRIAL_DESIGN) REF_DESIGN=$(TRIAL_DESIGN) REF_DIR=$(TRIAL_DIR)/ref IHP_NETLIST=$(TRIAL_DIR)/synth.v \
	IHP_STAGES=$(TRIAL_DIR)/stages

# The target's synthesis is proved against its RTL before any patch is taken from it.
trial-synth: trial-source
	+@$(TRIAL_MAKE) synth
	+@$(TRIAL_MAKE) equiv-synth

# PATCH ON SPARES
# The change is taken from the base's routed netlist and the target's synthesis, and each new
# gate and flop is mapped onto a spare of the base.
TRIAL_BASE_START = $(TRIAL_BASE_DIR)/final.odb
TRIAL_BASE_DEF = $(TRIAL_BASE_DIR)/final.def
TRIAL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TRIAL_PATCH = $(TRIAL_DIR)/spare_patch.tcl
TRIAL_STAGE = 11_metal

$(TRIAL_DIR)/start.v: $(TRIAL_BASE_DEF) scripts/routed_netlist.tcl
	mkdir -p $(@D)
	$(call write_routed_netlist,$(TRIAL_BASE_START),$@) > $(TRIAL_DIR)/start_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(TRIAL_DIR)/start_netlist.log; exit 1; }

trial_spares = python3 scripts/eco_spares.py --start $(TRIAL_DIR)/start.v --reference $(1) --liberty $(TRIAL_LIBERTY) \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --placement $(TRIAL_BASE_DEF) --spares $(TRIAL_BASE_DIR)/spares.txt \
	--out $(2)/spare_patch.tcl --report $(2)/spare_map.txt > $(2)/spare_patch.log 2>&1

trial-patch: $(TRIAL_PATCH)

$(TRIAL_PATCH): $(TRIAL_DIR)/start.v $(TRIAL_BASE_DEF) $(TRIAL_DIR)/synth.v scripts/eco_spares.py scripts/eco_patch.py
	$(call trial_spares,$(TRIAL_DIR)/synth.v,$(TRIAL_DIR)) || { rm -f $@; cat $(TRIAL_DIR)/spare_patch.log; exit 1; }
	@grep -E "^(patch|mapping):" $(TRIAL_DIR)/spare_patch.log

# The comparison must fail against a target synthesis whose interrupt ignores IRQ_ENABLE[2], the
# planted fault e1.
TRIAL_PATCH_BAD_DIR = $(TRIAL_DIR)-patch-bad

trial-patch-bad: $(TRIAL_DIR)/start.v
	@rm -rf $(TRIAL_PATCH_BAD_DIR) && mkdir -p $(TRIAL_PATCH_BAD_DIR)/rtl
	@cp $(TRIAL_DIR)/src/rtl/xc_regs.sv $(TRIAL_PATCH_BAD_DIR)/rtl/
	@patch -p1 --fuzz=0 --batch -d $(TRIAL_PATCH_BAD_DIR) -i $(CURDIR)/tests/faults/e1_irq_enable_ignored.patch > /dev/null
	@python3 scripts/eco_design.py --source $(TRIAL_DIR)/src --replace $(TRIAL_PATCH_BAD_DIR)/rtl/xc_regs.sv \
		--out $(TRIAL_PATCH_BAD_DIR)/design.json > /dev/null
	@$(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_PATCH_BAD_DIR) DESIGN=$(TRIAL_PATCH_BAD_DIR)/design.json synth > /dev/null
	@if $(call trial_spares,$(TRIAL_PATCH_BAD_DIR)/synth.v,$(TRIAL_PATCH_BAD_DIR)); then \
		cat $(TRIAL_PATCH_BAD_DIR)/spare_patch.log; echo "the spare patch check passed a bad case"; exit 1; fi
	@grep -E '^FAIL u_regs\.irq\S* differs' $(TRIAL_PATCH_BAD_DIR)/spare_patch.log \
		|| { cat $(TRIAL_PATCH_BAD_DIR)/spare_patch.log; echo "the spare patch check failed on the bad case for another reason"; exit 1; }
	@echo "the spare patch check failed on the bad case, as it must"

# METAL-ONLY STAGE
# The stage rewires the base's final database and routes the changed nets. Each corner is then
# timed from the stage's extraction in a session of its own.
trial-layout: $(TRIAL_DIR)/$(TRIAL_STAGE).odb

$(TRIAL_DIR)/$(TRIAL_STAGE).odb: $(TRIAL_PATCH) $(TRIAL_BASE_DEF) flow/eco_metal.tcl flow/eco_metal_timing.tcl $(FLOW_COMMON)
	BUILD_DIR=$(TRIAL_DIR) ECO_START=$(TRIAL_BASE_START) ECO_PATCH=$(TRIAL_PATCH) ECO_STAGE=$(TRIAL_STAGE) \
		$(layout) $(BACKEND_THREADS) flow/eco_metal.tcl > $(TRIAL_DIR)/eco_metal.log 2>&1 \
		|| { rm -f $@; tail -20 $(TRIAL_DIR)/eco_metal.log; exit 1; }
	@! grep -E "STA-(0349|0473|3294)" $(TRIAL_DIR)/eco_metal.log || { rm -f $@; exit 1; }
	@grep -E "^ECO:" $(TRIAL_DIR)/eco_metal.log
	@for corner in slow fast; do \
		BUILD_DIR=$(TRIAL_DIR) ECO_STAGE=$(TRIAL_STAGE) ECO_CORNER=$$corner $(layout) $(BACKEND_THREADS) flow/eco_metal_timing.tcl \
			> $(TRIAL_DIR)/eco_metal_timing_$$corner.log 2>&1 || { rm -f $@; tail -20 $(TRIAL_DIR)/eco_metal_timing_$$corner.log; exit 1; }; \
		grep -E "^ECO timing:" $(TRIAL_DIR)/eco_metal_timing_$$corner.log; \
	done

# The stage must stop on a patch that also adds a cell.
TRIAL_LAYOUT_BAD_DIR = $(TRIAL_DIR)-layout-bad

trial-layout-bad: $(TRIAL_PATCH)
	@rm -rf $(TRIAL_LAYOUT_BAD_DIR) && mkdir -p $(TRIAL_LAYOUT_BAD_DIR)
	@cp $(TRIAL_PATCH) $(TRIAL_LAYOUT_BAD_DIR)/spare_patch.tcl
	@echo 'odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_fill_1] extra_fill' >> $(TRIAL_LAYOUT_BAD_DIR)/spare_patch.tcl
	@if BUILD_DIR=$(TRIAL_LAYOUT_BAD_DIR) ECO_START=$(TRIAL_BASE_START) ECO_PATCH=$(TRIAL_LAYOUT_BAD_DIR)/spare_patch.tcl \
		ECO_STAGE=$(TRIAL_STAGE) $(layout) $(BACKEND_THREADS) flow/eco_metal.tcl > $(TRIAL_LAYOUT_BAD_DIR)/eco_metal.log 2>&1; then \
		echo "the metal stage passed a bad case"; exit 1; fi
	@grep "the edits changed the base layers" $(TRIAL_LAYOUT_BAD_DIR)/eco_metal.log \
		|| { tail -20 $(TRIAL_LAYOUT_BAD_DIR)/eco_metal.log; echo "the metal stage failed on the bad case for another reason"; exit 1; }
	@echo "the metal stage failed on the bad case, as it must"

# The timing check must stop a patch whose STATUS[2] flop is a spare in the far corner of the core.
TRIAL_TIMING_BAD_DIR = $(TRIAL_DIR)-timing-bad

trial-timing-bad: $(TRIAL_PATCH)
	@rm -rf $(TRIAL_TIMING_BAD_DIR) && mkdir -p $(TRIAL_TIMING_BAD_DIR)
	@sed -E 's/^move_pin \{spare_[a-z0-9]+_flop_[0-9]+\} D \{eco_status_ready_next_net\}/move_pin {spare_grid00_flop_0} D {eco_status_ready_next_net}/' \
		$(TRIAL_PATCH) > $(TRIAL_TIMING_BAD_DIR)/spare_patch.tcl
	@grep -q "spare_grid00_flop_0} D" $(TRIAL_TIMING_BAD_DIR)/spare_patch.tcl || { echo "trial-timing-bad: no STATUS[2] flop in the patch"; exit 1; }
	@BUILD_DIR=$(TRIAL_TIMING_BAD_DIR) ECO_START=$(TRIAL_BASE_START) ECO_PATCH=$(TRIAL_TIMING_BAD_DIR)/spare_patch.tcl \
		ECO_STAGE=$(TRIAL_STAGE) $(layout) $(BACKEND_THREADS) flow/eco_metal.tcl > $(TRIAL_TIMING_BAD_DIR)/eco_metal.log 2>&1 \
		|| { tail -20 $(TRIAL_TIMING_BAD_DIR)/eco_metal.log; echo "the metal stage failed on the timing bad case"; exit 1; }
	@if BUILD_DIR=$(TRIAL_TIMING_BAD_DIR) ECO_STAGE=$(TRIAL_STAGE) ECO_CORNER=slow $(layout) $(BACKEND_THREADS) \
		flow/eco_metal_timing.tcl > $(TRIAL_TIMING_BAD_DIR)/eco_metal_timing_slow.log 2>&1; then \
		echo "the timing check passed a bad case"; exit 1; fi
	@grep -E "^ECO timing: slow corner, setup" $(TRIAL_TIMING_BAD_DIR)/eco_metal_timing_slow.log
	@grep "the metal change misses the margins at the slow corner" $(TRIAL_TIMING_BAD_DIR)/eco_metal_timing_slow.log \
		|| { tail -20 $(TRIAL_TIMING_BAD_DIR)/eco_metal_timing_slow.log; echo "the timing check failed on the bad case for another reason"; exit 1; }
	@echo "the timing check failed on the bad case, as it must"

trial-gds: trial-layout
	+@$(TRIAL_MAKE) FINAL_STAGE=$(TRIAL_STAGE) gds

# SIGN-OFF AND PROOF
trial-signoff-run:
	$(SIGNOFF) run signoff/xc-trial.toml -j $(CHECK_THREADS) --out build/signoff/xc-trial

$(TRIAL_DIR)/final.v: $(TRIAL_DIR)/final.def scripts/routed_netlist.tcl
	$(call write_routed_netlist,$(TRIAL_DIR)/final.odb,$@) > $(TRIAL_DIR)/final_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(TRIAL_DIR)/final_netlist.log; exit 1; }

trial-equiv: $(TRIAL_DIR)/final.v
	$(call prove_equivalent,$(TRIAL_DESIGN),$(TRIAL_DIR)/final.v,$(TRIAL_DIR)/ref/equiv-routed,$(TRIAL_DIR)/stages)

# The base's chains, flushed through the trial's routed netlist, since the used spare flops must
# keep their places in them.
trial-scan: $(TRIAL_DIR)/final.def
	cp $(TRIAL_BASE_DIR)/scan_chains.txt $(TRIAL_DIR)/
	+@$(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_DIR) CHECKS_DIR=$(TRIAL_DIR)/checks scan-sim

# The whole trial from clean folders.
trial:
	rm -rf $(TRIAL_DIR) $(TRIAL_BASE_DIR) $(TRIAL_PATCH_BAD_DIR) $(TRIAL_LAYOUT_BAD_DIR) $(TRIAL_TIMING_BAD_DIR)
	$(MAKE) trial-base
	$(MAKE) trial-synth
	$(MAKE) trial-patch trial-patch-bad
	$(MAKE) trial-layout trial-layout-bad trial-timing-bad trial-gds
	$(MAKE) trial-signoff-run
	$(MAKE) trial-equiv trial-scan
