# The stage has read the kit's parasitics again by now.
source $::env(LAYER_PARASITICS_FILE)

# Setup repair after legalization
# Spreading the crowded regions moves cells after the first repair, so we
# repair the paths it stretched and legalize the few new buffers in place.
# The first repair's rebuffer chains go first. On run g2 this repair then
# reached -1.65 ns, against -1.99 ns over the chains.
source [file join [file dirname [info script]] buffer_chains.tcl]
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 30 -skip_last_gasp
detailed_placement

# The repair's buffers can crowd a region at the memory pins again.
source [file join [file dirname [info script]] spread_cells.tcl]
if {[spread_regions 0.52 3] > 0.52} {
    detailed_placement
}
check_placement

source [file join [file dirname [info script]] global_connect.tcl]
