# Crowded regions after repair

# Repair buffers land where their nets are, so a short final spreading keeps
# every region under 0.54 (0.65 after growth) with room for legalization.
source [file join [file dirname [info script]] spread_cells.tcl]
foreach limit {0.44 0.46 0.46} {
    if {[spread_regions $limit 3] <= 0.50} {
        break
    }
    detailed_placement
}
