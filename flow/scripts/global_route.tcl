# Global route settings and setup-only repair

source $::env(FASTROUTE_TCL)

# A session with both corners gives the divided clocks the slow corner's
# latency at the fast corner too, so its hold repair would buffer misses that
# sign-off does not see. Hold is repaired after the tree and in the ECO, one
# corner a session.
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper {args} {
    ::repair_timing_helper_both -setup {*}$args
}
