# Spreading of crowded 50 um regions

# The placer meets its density target on average but leaves regions at the
# memory pins at 0.7 and more, where the tree and repair will not fit later.
# Cells of a region over the limit are moved, nearest region first and at
# most radius regions away, into regions with room. Area is counted by
# overlap, as scripts/check_floorplan.py counts it. Fixed cells and the clock
# root cells stay.
proc density {key} {
    global free used
    if {![info exists free($key)] || $free($key) < 0.5 * $::spread_bin_area} {
        return 2.0
    }
    return [expr {([info exists used($key)] ? $used($key) : 0.0) / $free($key)}]
}
set ::spread_bin_area [expr {2500.0 * [[ord::get_db_block] getDefUnits] ** 2}]

proc spread_regions {limit radius} {
    global free used members segments turns
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bin [expr {50 * $dbu}]
    set inset [expr {5 * $dbu}]

    set rows [$block getRows]
    set core_x [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set core_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set core_ux [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
    set core_uy [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    set columns [expr {($core_ux - $core_x) / $bin}]
    set levels [expr {($core_uy - $core_y) / $bin}]

    array unset free
    array unset used
    array unset members
    array unset segments
    array unset turns

    # Free row area per region
    foreach row $rows {
        set box [$row getBBox]
        for {set i [expr {([$box xMin] - $core_x) / $bin}]} {$i <= min($columns - 1, ([$box xMax] - $core_x) / $bin)} {incr i} {
            set j [expr {([$box yMin] - $core_y) / $bin}]
            if {$j >= $levels} {
                continue
            }
            set low [expr {max([$box xMin], $core_x + $i * $bin)}]
            set high [expr {min([$box xMax], $core_x + ($i + 1) * $bin)}]
            if {$high > $low} {
                set key $i,$j
                lappend segments($key) [list [$box yMin] $low $high]
                set free($key) [expr {[info exists free($key)] ? $free($key) : 0.0}]
                set free($key) [expr {$free($key) + double($high - $low) * ([$box yMax] - [$box yMin])}]
            }
        }
    }

    # Cell area per region, as the check counts it, by overlap
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set movable [expr {![$inst isFixed] && ![string match u_clock.*.u_cell [$inst getName]]}]
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set overlaps {}
        for {set i [expr {max(0, ([$box xMin] - $core_x) / $bin)}]} {$i <= min($columns - 1, ([$box xMax] - $core_x) / $bin)} {incr i} {
            for {set j [expr {max(0, ([$box yMin] - $core_y) / $bin)}]} {$j <= min($levels - 1, ([$box yMax] - $core_y) / $bin)} {incr j} {
                set width [expr {min([$box xMax], $core_x + ($i + 1) * $bin) - max([$box xMin], $core_x + $i * $bin)}]
                set height [expr {min([$box yMax], $core_y + ($j + 1) * $bin) - max([$box yMin], $core_y + $j * $bin)}]
                if {$width > 0 && $height > 0} {
                    lappend overlaps $i,$j [expr {double($width) * $height}]
                }
            }
        }
        foreach {key part} $overlaps {
            set used($key) [expr {[info exists used($key)] ? $used($key) + $part : $part}]
            if {$movable} {
                lappend members($key) [list $inst $area $overlaps]
            }
        }
    }

    # Over-full regions, worst first
    set crowded {}
    foreach key [array names members] {
        set value [density $key]
        if {$value > $limit && $value < 2.0} {
            lappend crowded [list $key $value]
        }
    }
    set crowded [lsort -real -decreasing -index 1 $crowded]
    set moved 0
    foreach entry $crowded {
        lassign [split [lindex $entry 0] ,] i j
        set source $i,$j
        foreach member [lsort -real -decreasing -index 1 $members($source)] {
            if {[density $source] <= $limit} {
                break
            }
            lassign $member inst area overlaps
            if {[info exists done($inst)]} {
                continue
            }
            set target ""
            for {set ring 1} {$ring <= $radius && $target eq ""} {incr ring} {
                set best ""
                for {set di -$ring} {$di <= $ring} {incr di} {
                    for {set dj -$ring} {$dj <= $ring} {incr dj} {
                        if {max(abs($di), abs($dj)) != $ring} {
                            continue
                        }
                        set key [expr {$i + $di}],[expr {$j + $dj}]
                        set value [density $key]
                        if {$value >= 2.0 || $value + $area / $free($key) > $limit - 0.02} {
                            continue
                        }
                        if {$best eq "" || $value < [lindex $best 1]} {
                            set best [list $key $value]
                        }
                    }
                }
                set target [lindex $best 0]
            }
            if {$target eq ""} {
                continue
            }

            # A row and column of the chosen region, taken in turn, nearest
            # rows first, so that the moved cells do not all land on one
            # spot for legalization to push apart.
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set places {}
            foreach segment $segments($target) {
                lassign $segment row_y low high
                if {$high - $low >= $width + 2 * $inset} {
                    lappend places [list [expr {abs($row_y - $y)}] $row_y $low $high]
                }
            }
            if {![llength $places]} {
                continue
            }
            set turn [expr {[info exists turns($target)] ? $turns($target) : 0}]
            set turns($target) [expr {$turn + 1}]
            lassign [lindex [lsort -integer -index 0 $places] [expr {$turn % [llength $places]}]] cost y low high
            set share [expr {fmod($turn * 0.618034, 1.0)}]
            set x [expr {$low + $inset + round($share * ($high - $low - 2 * $inset - $width))}]
            $inst setLocation $x $y
            foreach {key part} $overlaps {
                set used($key) [expr {$used($key) - $part}]
            }
            set done($inst) 1
            set used($target) [expr {([info exists used($target)] ? $used($target) : 0.0) + $area}]
            incr moved
        }
    }
    set worst [expr {[llength $crowded] ? [lindex $crowded 0 1] : 0.0}]
    puts [format "spread_cells: worst region %.2f, %d cells moved out of %d regions over %.2f" $worst $moved [llength $crowded] $limit]
    return $worst
}
