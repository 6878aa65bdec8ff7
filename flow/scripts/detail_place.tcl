# Crowded regions after repair

# Repair buffers land where their nets are, so a short final spreading keeps
# every region under 0.54 (0.65 after growth) with room for legalization.
# Along the memory pins a crowded region can have no neighbour with room
# within three regions (c7 kept 0.65 at the blue memory's pins), so cells
# may move up to six regions (300 um) away.
source [file join [file dirname [info script]] spread_cells.tcl]
foreach limit {0.44 0.46 0.46} {
    if {[spread_regions $limit 6] <= 0.50} {
        break
    }
    detailed_placement
}
