include = ["signoff/xc.limits.toml", "signoff/xc.common.toml", "signoff/xc.faults_design.toml", "signoff/xc.faults_flow.toml"]
design = "design.json"

# A layout built in another folder under build/ is judged with -D build=FOLDER.
[vars]
build = "xc"

[files]
synth = "build/$build/synth.v"
def = "build/$build/final.def"
gds = "build/$build/final.gds"

# RELEASE 1.3 GOALS
# Release 1.1's power goal, set against release 1.0's 44.0 mW at the workload (commit 7fb611a).
[[goal]]
figure = "power_mw"
max = 38.0

# Release 1.0's 764,768 um2 of standard cells plus the spare cells.
[[goal]]
figure = "cell_area_um2"
max = 775000

# The clock gate check is bound onto the kit's gate cells inside the design, which the main bench
# may not do, so it runs as a bench of its own.
[[extra_bench]]
top = "xc_tb"
files = ["tb/xc_tb.sv", "tb/xc_tb_gate_check.sv"]
inc = ["tb"]
plusargs = ["+test=gates"]

# Every session armed with either copy in AIS or LOP on equal pointers and J1 bytes, never ready.
[[extra_bench]]
top = "xc_session_state_tb"
files = ["tests/bench/xc_session_state_tb.sv"]

[decks]
extra_rules = false

# Early sys_frame cuts with a commit pending: in the interpreter walk, in both generator passes,
# in the clock after t = 0 of group 272, and after the walks, two of them with a second commit
# on the slot that carried NDF. Four cut the writing pass, or run on past t = 1 of group 272,
# with a slot left behind or moved by the next walk, and two cut the NDF frame at t = 0 of
# ingress group 271 or 272.
[[extra_bench]]
top = "xc_frame_cut_tb"
files = ["tests/bench/xc_frame_cut_tb.sv"]
plusargs = [
    "+case=interpreter",
    "+case=interpreter_stop",
    "+case=interpreter_end",
    "+case=decide",
    "+case=write",
    "+case=write_timeout",
    "+case=running",
    "+case=after",
    "+case=write_again",
    "+case=running_again",
    "+case=standby_partial",
    "+case=standby_running",
    "+case=standby_eligible",
    "+case=standby_lop",
    "+case=insert_h1_cut",
    "+case=insert_h2_cut",
]
