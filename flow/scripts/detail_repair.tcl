# The stage has read the kit's parasitics again by now.
source $::env(LAYER_PARASITICS_FILE)

# Setup repair after legalization
# Spreading the crowded regions moves cells after the first repair, so we
# repair the paths it stretched and legalize the few new buffers in place.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 30 -skip_last_gasp
detailed_placement
check_placement

source [file join [file dirname [info script]] global_connect.tcl]
