# Hold repair after the clock tree, one corner and mode a session

set project [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
regexp {^(slow|typ|fast)_} $corner -> role

# Cells and memories of the corner
# With both corners in one session, the divided clocks take the slow
# corner's latency up to their gates at the fast corner too, and the tree
# step of run rc1 bought 2,161 hold buffers for misses that sign-off, one
# corner at a time, does not see. So each corner is loaded alone here.
read_liberty $kit/lib/sg13g2_stdcell_$corner.lib
read_db $::env(HOLD_IN)
set block [ord::get_db_block]
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $memory_masters] {
    set views [glob -nocomplain $::env(SPR_MEMORY_LIBS)/${master}_${role}_*.lib]
    if {[llength $views] != 1} {
        error "hold: no single $role view of $master in $::env(SPR_MEMORY_LIBS)"
    }
    read_liberty [lindex $views 0]
}

# Constraints of the mode, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $role]
set ::clock_tree_built 1
set working [pwd]
cd $project
source constraints/spr_slice.sdc
cd $working
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc report_slack {label} {
    puts [format "hold: %s %s %s setup %.3f hold %.3f" $label $::mode $::corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_slack before

# Repair
# The tree stays as built.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
if {$role eq "slow" && $mode eq "func"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose
}
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
puts "hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers in $mode at $corner"
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}

if {[catch {detailed_placement} message]} {
    puts "hold: $message, placing again with a wider search"
    detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
source [file join [file dirname [info script]] global_connect.tcl]
estimate_parasitics -placement
report_slack after
write_db $::env(HOLD_OUT)
