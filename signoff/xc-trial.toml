include = ["signoff/xc.limits.toml", "signoff/xc.common.toml"]
design = "build/trial/design.json"

[files]
synth = "build/trial/synth.v"
def = "build/trial/final.def"
gds = "build/trial/final.gds"

# METAL-ONLY CHANGE
# The trial starts from the final layout of its base, release 1.1's function on the spare plan.
# Every new gate and flop is a spare of the base and the version bits move to their spare ties,
# so cells, fill and the clock tree's sinks stay as they are and only metal and vias change.
[frozen]
start = "build/trial-base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2's change is made on the base's spare cells by rewiring in metal and vias only, so no cell, fill cell or clock sink may be added, moved or changed"

# The clock gate check is bound onto the kit's gate cells inside the design, which the main bench
# may not do, so it runs as a bench of its own.
[[extra_bench]]
top = "xc_tb"
files = ["build/trial/src/tb/xc_tb.sv", "build/trial/src/tb/xc_tb_gate_check.sv"]
inc = ["build/trial/src/tb"]
plusargs = ["+test=gates"]

# Every session armed with either copy in AIS or LOP on equal pointers and J1 bytes, never ready.
[[extra_bench]]
top = "xc_session_state_tb"
files = ["build/trial/src/tests/bench/xc_session_state_tb.sv"]

[decks]
extra_rules = false
