# Crowded regions after repair

# Repair buffers land where their nets are, so a short final spreading keeps
# every region under 0.54 (0.65 after growth) with room for legalization.
# Legalization pushes cells back into the regions at the memory pins, which
# sit in a band near 0.5 with no room three regions around for a limit of
# 0.46, so the last passes take limits of 0.50 and 0.52.
source [file join [file dirname [info script]] spread_cells.tcl]
foreach limit {0.44 0.46 0.50 0.52} {
    if {[spread_regions $limit 3] <= 0.50} {
        break
    }
    detailed_placement
}
