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

# The incremental repair's buffers can land in regions that the tree and its
# cloned gates have filled, so the legalizer may search further for them, as
# at the tree stage. With the sized fanout buffers of c9 one wire buffer found
# no site within the default search.
rename ::detailed_placement ::detailed_placement_near
proc ::detailed_placement {args} {
    if {[catch {::detailed_placement_near {*}$args} message]} {
        puts "grt: $message, placing again with a wider search"
        ::detailed_placement_near -max_displacement {2000 400} {*}$args
    }
}
