# LAYPNR OPTIONS
# Sourced by flow/settings.tcl when the layout runs in laypnr. Each entry adds laypnr's own
# options to an OpenROAD command of the flow.

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound keeps the
# registers on port paths near the mean arrival, which the port budgets count from. The slew aim
# at the slow corner (flow/correlation.tcl: 0.15 ns, 0.135 ns in the compact layout) keeps the
# clock pins under the 150 ps that sign-off allows at typical.
dict set tool_options clock_tree_synthesis [list -max_skew 0.12 -max_slew $clock_slew_aim]
