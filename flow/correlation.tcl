# CORRELATION WITH SIGN-OFF
# The last ECO pass holds the register clock pins to this aim at the slow corner, read with the
# flow's own extraction, while sign-off holds them to 150 ps at the typical corner. On release
# 1.3's final layout the flow's timer reads every clock pin within 2.5% of sign-off's parasitics
# at each corner, and sign-off's typical transition is at most 0.77 of the flow's slow one (run
# 032). On the metal-only trial's base one leaf net gave 150.8 ps at sign-off against 0.155 ns
# here, a ratio of 0.97 that the extraction of that net alone can explain. The compact layout,
# denser and with longer leaf detours, keeps 10% of sign-off's limit in hand even at that ratio.
if {![info exists layout_name]} {
    set layout_name [expr {[info exists ::env(LAYOUT_NAME)] ? $::env(LAYOUT_NAME) : "xc"}]
}
set clock_slew_aim [expr {$layout_name eq "xc_compact" ? 0.135 : 0.15}]
if {[info exists ::env(CLOCK_SLEW_AIM)] && $::env(CLOCK_SLEW_AIM) ne ""} {
    set clock_slew_aim $::env(CLOCK_SLEW_AIM)
}
