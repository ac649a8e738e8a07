# PROJECT CHECKS
# The router writes the routed netlist. The simulator runs the scan shift on it with the kit's
# cell models and no timing, from unknown flops, and the four-state run on the RTL and on it.
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT_S ?= 300

# The router's timer reads the hand-off views for their check.
VIEW_TIMER = $(LAYOUT) -no_init -no_splash -exit -threads $(CHECKS_THREADS)

write_routed_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(LAYOUT) -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/routed_netlist.tcl

SIMULATOR = poppy sim
SCAN_SIMULATOR = $(SIMULATOR) -nospecify --threads $(CHECKS_THREADS) --top xc_scan_tb
FOUR_STATE_SIMULATOR = $(SIMULATOR) --threads $(CHECKS_THREADS) --top xc_xstate_tb
FOUR_STATE_NETLIST_SIMULATOR = $(SIMULATOR) -nospecify --threads $(CHECKS_THREADS) --top xc_xstate_tb

# The RTL bench from random start values is compiled, with the kit's cell and RAM models.
RANDOM_START_SIMULATOR = poppy verilate

# The benches of their own run one simulator thread each, side by side.
BENCH_SIMULATOR = $(SIMULATOR) --threads 1
