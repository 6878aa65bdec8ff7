# Port budgets and timing repair on the built clock tree

set block [ord::get_db_block]

# Tree nets stay as built. Repair may still buffer the enables of the
# cloned clock gates, which are data nets, so the gates stay free.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}

set ::clock_tree_built 1
source $::env(SPR_CONSTRAINTS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose

# Weak drivers of long wires
# Their routed wire cost rc1 0.875 ns before the ECO, where the estimates
# here read them within 0.02 ns, so they are buffered ahead of routing.
source [file join [file dirname [info script]] weak_drivers.tcl]
set weak [weak_drivers $::env(SPR_ISOLATE_SLACK) $::env(SPR_ISOLATE_SLEW) 5000]
isolate_drivers $weak sg13g2_buf_4 isolate_place cts

# Weak fanout buffers
# On c6 the worst routed paths ran through buf_1 fanout buffers that read
# 0.6 ns of slack here and -0.99 ns routed, so they are sized by their load.
# A resized cell loses its nets' estimates, so each pass takes one size step
# and the next estimates again.
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    size_up [weak_buffers $::env(SPR_FANOUT_SLACK) $::env(SPR_ISOLATE_SLEW)] cts
}
estimate_parasitics -placement

# Setup only, since hold is repaired one corner a session after this stage.
# New buffers can sit in regions that the tree and the cloned gates have
# filled, so the legalizer may search further for them.
if {[catch {detailed_placement} message]} {
    puts "cts: $message, placing again with a wider search"
    detailed_placement -max_displacement {2000 400}
}
check_placement -verbose

foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}

source [file join [file dirname [info script]] global_connect.tcl]
