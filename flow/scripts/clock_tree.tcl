# Clock tree of spr_slice, built in place of the tool's tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells and limits
set ::tree_masters [dict create]
foreach size {1 2 4 8 16} {
    dict set ::tree_masters $size [[ord::get_db] findMaster sg13g2_buf_$size]
}
set ::tree_fanout 8
set ::tree_segment [expr {round($::env(SPR_CLOCK_SEGMENT) * $dbu)}]
set ::tree_pair_edge [expr {round($::env(SPR_CLOCK_PAIR_EDGE) * $dbu)}]
set ::tree_cells {}
set ::local_nets {}
set ::tree_count 0

# Net spans by height
set ::tree_spans [lmap span $::env(SPR_CLOCK_SPANS) {expr {$span * $dbu}}]
set ::gate_span [expr {$::env(SPR_CLOCK_GATE_SPAN) * $dbu}]
set ::far_distance [expr {$::env(SPR_CLOCK_FAR) * $dbu}]
set ::wide_nets {}

# Wire and buffer models
# Wire load is 0.2 fF per um. Buffer delay and output slew are given as
# intercept and slope (ns, ns/pF), fitted to the slow Liberty tables at 0.1 ns
# of input slew.
set ::wire_load [expr {0.2e-3 / $dbu}]
set ::buffer_models {
    1 {0.115 4.4 0.026 5.8}
    2 {0.128 2.35 0.026 2.9}
    4 {0.155 1.26 0.030 1.45}
    8 {0.128 0.61 0.025 0.73}
    16 {0.127 0.31 0.025 0.37}
}
set ::stage_delay $::env(SPR_CLOCK_STAGE)

# Release the root cells
unset_dont_touch [get_cells u_clock.*.u_cell]

# Falling-edge register inverters
repair_clock_inverters

# Entry buffers
# Each pin gets a buffer next to it, because the port drivers are weak.
set core_box [$block getCoreArea]
foreach port {clk_core clk_ring} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core_box yMax] - 4.0 * $dbu) / $dbu}]
    insert_buffer -net $port -buffer_cell $::env(SPR_CLOCK_ENTRY) -location [list $x $y] \
        -buffer_name ${port}_entry -net_name ${port}_entry_net
    set entry [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set ::entry_cell($port) $entry
    set ::entry_net($port) [[$entry findITerm X] getNet]
}
set core_root $::entry_net(clk_core)
set ring_root $::entry_net(clk_ring)

# Tree cells
proc tree_cell {size x y input_net} {
    set block [ord::get_db_block]
    incr ::tree_count
    set inst [odb::dbInst_create $block [dict get $::tree_masters $size] clock_tree_$::tree_count]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block clock_tree_net_$::tree_count]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::tree_cells $inst
    return $output
}

# Repeaters along a wire
proc tree_wire {net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / double($::tree_segment))))}]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / double($steps)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set net [tree_cell 16 $x $y $net]
        lappend ::wide_nets $net
    }
    return $net
}

# Net half perimeter
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Item cost
# An item is a list {x y iterm height cost}. The height counts the tree cells
# below its pin and the cost is 8^height, so a net of height h holds 8^(h+1).
proc item_cost {items} {
    set cost 0.0
    foreach item $items {
        set cost [expr {$cost + [lindex $item 4]}]
    }
    return $cost
}

# Equal-cost split
proc split_items {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set first_parts [expr {$parts / 2}]
    set share [expr {[item_cost $sorted] * $first_parts / double($parts)}]
    set sum 0.0
    set cut 0
    foreach item $sorted {
        if {$cut > 0 && $sum + [lindex $item 4] / 2.0 > $share} {
            break
        }
        set sum [expr {$sum + [lindex $item 4]}]
        incr cut
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_items [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Widest group span
proc widest {groups} {
    set widest 0
    foreach items $groups {
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    return $widest
}

proc box_center {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Local tree
# Items of the net's height join it. The rest are split among new buffers,
# one level lower, each in the middle of its part.
proc grow {net x y items height} {
    set direct {}
    set rest {}
    foreach item $items {
        if {[lindex $item 3] == $height} {
            lappend direct $item
        } elseif {[lindex $item 3] < $height} {
            lappend rest $item
        } else {
            error "clock_tree: [[lindex $item 2] getName] needs [lindex $item 3] levels under a net of $height"
        }
    }
    foreach item $direct {
        [lindex $item 2] connect $net
    }
    if {![llength $rest]} {
        return
    }
    set room [expr {$::tree_fanout - [llength $direct]}]
    if {$room < 1} {
        error "clock_tree: [llength $direct] items of height $height on one net"
    }
    set capacity [expr {pow($::tree_fanout, $height)}]
    set cost [item_cost $rest]
    set margin [expr {$height > 1 ? 1.1 : 1.0}]
    set parts [expr {min($room, max(1, int(ceil($margin * $cost / $capacity - 0.01)),
        int(ceil(pow($cost / $::tree_fanout, 1.0 / $height) - 0.01))))}]
    set span [lindex $::tree_spans [expr {$height - 1}]]
    if {$span eq ""} {
        set span [lindex $::tree_spans end]
    }
    set groups [split_items $rest $parts]
    while {$parts < $room && [widest $groups] > $span} {
        incr parts
        set groups [split_items $rest $parts]
    }
    if {$height > 2} {
        lappend ::wide_nets $net
    }
    foreach part $groups {
        lassign [box_center $part] child_x child_y
        set input $net
        set child_height [expr {$height - 1}]

        # A far part with a level to spare takes a repeater halfway, to avoid
        # a long local net.
        set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
        set part_height [height_for [item_cost $part]]
        foreach item $part {
            set part_height [expr {max($part_height, [lindex $item 3])}]
        }
        if {$distance > $::far_distance && $child_height > $part_height} {
            set input [tree_cell 16 [expr {($x + $child_x) / 2.0}] [expr {($y + $child_y) / 2.0}] $net]
            lappend ::local_nets $input
            incr child_height -1
        }
        set child [tree_cell 16 $child_x $child_y $input]
        lappend ::local_nets $child
        grow $child $child_x $child_y $part $child_height
    }
}

# Height for a cost
proc height_for {cost} {
    set height 0
    while {$cost > pow($::tree_fanout, $height + 1)} {
        incr height
    }
    return $height
}

# Clock pins of a root cell
proc root_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK A1}} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Clock gates
# A gate is cloned for each part of at most SPR_CLOCK_GATE_SINKS registers,
# or fewer where they spread. Each copy drives one buffer beside it, so a
# gated branch is as deep as a free one.
set ::gate_clones 0
proc gate_items {gate {sinks_per_copy ""}} {
    if {$sinks_per_copy eq ""} {
        set sinks_per_copy $::env(SPR_CLOCK_GATE_SINKS)
    }
    set block [ord::get_db_block]
    lassign [root_pins $gate] input output
    set gated [$output getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm 0 1.0]
        $iterm disconnect
    }
    set count [expr {int(ceil([llength $sinks] / double($sinks_per_copy)))}]
    set span [expr {$sinks_per_copy > $::tree_fanout ? $::gate_span : [lindex $::tree_spans 0]}]
    set parts [split_items $sinks $count]
    while {[widest $parts] > $span && $count < [llength $sinks]} {
        incr count
        set parts [split_items $sinks $count]
    }
    set items {}
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            incr ::gate_clones
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_part$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
        }
        lassign [box_center $part] x y
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        set height [height_for [item_cost $part]]
        if {[widest [list $part]] > [lindex $::tree_spans 0]} {
            set height [expr {max($height, 1)}]
        }
        set output [tree_cell 16 $x $y $net]
        lappend ::local_nets $output
        grow $output $x $y $part $height
        lappend items [list $x $y [$copy findITerm CLK] [expr {$height + 2}] [expr {pow($::tree_fanout, $height + 2)}]]
        incr index
    }
    return $items
}

# Band between memory rows
set band_low 0
set band_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set band_high [expr {min($band_high, [$box yMin])}]
        } else {
            set band_low [expr {max($band_low, [$box yMax])}]
        }
    }
}
set ::spine_y [expr {($band_low + $band_high) / 2.0}]

# Spine
# A binary tree along the band middle ends in one node per group of columns,
# and each long edge gets a buf_16 of its own. An item taller than a column
# joins the spine at the level its height gives.
proc spine {net lo hi depth items column_height} {
    set x [expr {($lo + $hi) / 2.0}]
    if {$depth == 0} {
        # Column drivers per side
        set rest {}
        foreach item $items {
            if {[lindex $item 3] == $column_height + 2} {
                [lindex $item 2] connect $net
            } else {
                lappend rest $item
            }
        }
        set items $rest
        set comb [dict get $::spine_combs [expr {round($lo)}]]
        set width [expr {($hi - $lo) / double($comb)}]
        set sides {}
        for {set index 0} {$index < $comb} {incr index} {
            set column_lo [expr {$lo + $index * $width}]
            set column_hi [expr {$column_lo + $width}]
            set column_x [expr {($column_lo + $column_hi) / 2.0}]
            set part {}
            set rest {}
            foreach item $items {
                set item_x [lindex $item 0]
                if {($item_x >= $column_lo || $index == 0) && ($item_x < $column_hi || $index == $comb - 1)} {
                    lappend part $item
                } else {
                    lappend rest $item
                }
            }
            set items $rest
            if {![llength $part]} {
                continue
            }
            set side [expr {$column_x < $x ? "west" : "east"}]
            if {$comb == 1} {
                set input $net
            } elseif {[dict exists $sides $side]} {
                set input [dict get $sides $side]
            } else {
                set input [tree_cell 16 $x $::spine_y $net]
                dict set sides $side $input
                lappend ::wide_nets $input
            }
            set local {}
            foreach item $part {
                if {[lindex $item 3] == $column_height + 1} {
                    [lindex $item 2] connect $input
                } else {
                    lappend local $item
                }
            }
            set output [tree_cell 16 $column_x $::spine_y $input]
            lappend ::wide_nets $net $output
            lappend ::local_nets $output
            grow $output $column_x $::spine_y $local $column_height
        }
        return
    }
    set rest {}
    foreach item $items {
        if {[lindex $item 3] == $column_height + 2 + $depth} {
            [lindex $item 2] connect $net
        } else {
            lappend rest $item
        }
    }
    set items $rest
    set halves {}
    foreach {part_lo part_hi} [list $lo $x $x $hi] {
        set part {}
        foreach item $items {
            set item_x [lindex $item 0]
            if {($item_x >= $part_lo || $part_lo == $lo) && ($item_x < $part_hi || $part_hi == $hi)} {
                lappend part $item
            }
        }
        if {[llength $part]} {
            lappend halves [list $part_lo $part_hi $part]
        }
    }
    set edge [expr {($hi - $lo) / 4.0}]
    set shared ""
    foreach half $halves {
        lassign $half part_lo part_hi part
        if {$edge > $::tree_pair_edge || $shared eq ""} {
            set shared [tree_cell 16 $x $::spine_y $net]
            lappend ::wide_nets $shared
        }
        set child_x [expr {($part_lo + $part_hi) / 2.0}]
        lappend ::spine_edges [list $depth $child_x $shared]
        spine [tree_wire $shared $x $::spine_y $child_x $::spine_y] $part_lo $part_hi [expr {$depth - 1}] $part $column_height
    }
}

# Column height
# Items taller than a gate branch join the column inputs and are skipped.
proc column_height {items lo hi columns} {
    set width [expr {($hi - $lo) / double($columns)}]
    set costs {}
    set height 0
    foreach item $items {
        if {[lindex $item 3] > 3} {
            continue
        }
        set column [expr {min($columns - 1, int(([lindex $item 0] - $lo) / $width))}]
        if {![dict exists $costs $column]} {
            dict set costs $column 0.0
        }
        dict set costs $column [expr {[dict get $costs $column] + [lindex $item 4]}]
        set height [expr {max($height, [lindex $item 3])}]
    }
    dict for {column cost} $costs {
        set height [expr {max($height, [height_for $cost])}]
        if {[info exists ::env(SPR_CLOCK_DEBUG)]} {
            puts [format "clock_tree: column %d cost %.0f height %d" $column $cost [height_for $cost]]
        }
    }
    return $height
}

# Ring clock mux
set ring_mux [$block findInst $::env(SPR_RING_ROOT)]
if {$ring_mux eq "NULL"} {
    error "clock_tree: no ring clock mux $::env(SPR_RING_ROOT)"
}

# Ring registers
# Ring gates are cloned down to one leaf each, since the ring tree is a level
# lower than a column. The mux goes to the middle of the registers' box,
# because at their median it left the far branches of rc1 2.2 mm away and
# 0.6 ns late in shift.
lassign [root_pins $ring_mux] ring_shift ring_output
set ring_net [$ring_output getNet]
set ring_items {}
foreach iterm [$ring_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend ring_items {*}[gate_items $inst $::tree_fanout]
    } else {
        lassign [$iterm getAvgXY] found x y
        lappend ring_items [list $x $y $iterm 0 1.0]
        $iterm disconnect
    }
}
lassign [box_center $ring_items] ring_x ring_y

# clk_core loads
# The clk_half and clk_quarter gates are cloned too, and the constraints
# define the divided clocks on every copy.
set core_items {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    if {$inst eq $ring_mux} {
        $iterm disconnect
    } elseif {[string match sg13g2_*lgcp* $master]} {
        $iterm disconnect
        lappend core_items {*}[gate_items $inst]
    } else {
        $iterm disconnect
        lappend core_items [list $x $y $iterm 0 1.0]
    }
}
puts "clock_tree: [llength $core_items] clk_core items, [llength $ring_items] clk_ring items, $::gate_clones gate clones"

# Column height
set columns $::env(SPR_CLOCK_COLUMNS)
set depth [expr {int(round(log($columns) / log(2)))}]
set lo [$core_box xMin]
set hi [$core_box xMax]
set middle [expr {($lo + $hi) / 2.0}]

# Comb per spine node
set ring_height [column_height $ring_items 0 [expr {2 * $hi}] 1]
set quarter_width [expr {($hi - $lo) / double($columns)}]
for {set height $ring_height} {$height < 8} {incr height} {
    set ::spine_combs {}
    for {set index 0} {$index < $columns} {incr index} {
        set quarter_lo [expr {$lo + $index * $quarter_width}]
        set quarter_items {}
        foreach item $core_items {
            set column [expr {min($columns - 1, max(0, int(([lindex $item 0] - $lo) / $quarter_width)))}]
            if {$column == $index} {
                lappend quarter_items $item
            }
        }
        foreach comb $::env(SPR_CLOCK_COMBS) {
            if {[column_height $quarter_items $quarter_lo [expr {$quarter_lo + $quarter_width}] $comb] <= $height} {
                dict set ::spine_combs [expr {round($quarter_lo)}] $comb
                break
            }
        }
    }
    if {[dict size $::spine_combs] == $columns} {
        break
    }
}

# Ring tree
# The mux drives a buf_8 first, because a buf_16 load took its slew over
# 150 ps. Each half of the registers gets its own buffer at most the reach
# away, since one net across their 2.2 mm had 0.46 ns of slew on rc1.
$ring_mux setLocation [expr {round($ring_x)}] [expr {round($ring_y)}]
$ring_mux setPlacementStatus PLACED
set ring_top [tree_cell 16 $ring_x $ring_y [tree_cell 8 $ring_x $ring_y $ring_net]]
lappend ::wide_nets $ring_top
set ring_reach [expr {$::env(SPR_CLOCK_RING_REACH) * $dbu}]
foreach part [split_items $ring_items 2] {
    lassign [box_center $part] half_x half_y
    set half_x [expr {$ring_x + max(-$ring_reach, min($ring_reach, $half_x - $ring_x))}]
    set half [tree_cell 16 $half_x $half_y $ring_top]
    lappend ::wide_nets $half
    grow $half $half_x $half_y $part $height
}

# Functional ring input
set ring_function [$ring_mux findITerm A0]
$ring_function disconnect
lassign [[$::entry_cell(clk_ring) findITerm X] getAvgXY] found entry_x entry_y
$ring_function connect [tree_wire $ring_root $entry_x $entry_y $ring_x $ring_y]
lappend ::wide_nets $ring_root

# Spine feed
lassign [[$::entry_cell(clk_core) findITerm X] getAvgXY] found entry_x entry_y
set feed [tree_wire $core_root $entry_x $entry_y $middle $::spine_y]
lappend ::wide_nets $core_root $feed
set ::spine_edges {}
spine $feed $lo $hi $depth $core_items $height

# In shift the mux takes clk_core from the first spine edge on its side,
# ahead of the edge's repeater, since the ring's half buffers add a stage.
set ring_edge ""
foreach edge $::spine_edges {
    lassign $edge edge_depth child_x shared
    if {$edge_depth == $depth && ($ring_edge eq "" || abs($child_x - $ring_x) < abs([lindex $ring_edge 1] - $ring_x))} {
        set ring_edge $edge
    }
}
$ring_shift connect [lindex $ring_edge 2]
puts "clock_tree: columns [dict values $::spine_combs] of height $height, [llength $::tree_cells] tree buffers"

# Local tree sizes
# Each buffer below the spine takes the smallest size within the tolerance of
# the closest delay to one stage, with slew under 120 ps. Sparse branches of
# single-load buffers would otherwise be early.
foreach net [lreverse $::local_nets] {
    # Pin and wire load
    set load 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin_load 0.005
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && $pin ne "NULL"} {
            set port [$pin liberty_port]
            if {$port ne "NULL" && $port ne ""} {
                set pin_load [expr {[$port capacitance NULL max] * 1e12}]
            }
        }
        set load [expr {$load + $pin_load}]
    }
    set load [expr {$load + [net_span $net] * $::wire_load}]

    # Size for one stage
    set errors {}
    dict for {size model} $::buffer_models {
        lassign $model delay delay_slope slew slew_slope
        if {$slew + $slew_slope * $load <= 0.12} {
            dict set errors $size [expr {abs($delay + $delay_slope * $load - $::stage_delay)}]
        }
    }
    set size 16
    if {[dict size $errors]} {
        set best_error [tcl::mathfunc::min {*}[dict values $errors]]
        foreach {size error} $errors {
            if {$error <= $best_error + $::env(SPR_CLOCK_STAGE_TOLERANCE)} {
                break
            }
        }
    }
    set inst [[$net getFirstOutput] getInst]
    $inst swapMaster [dict get $::tree_masters $size]
}

# Long nets of the largest size
# A net that a buf_16 would drive with more slew than SPR_CLOCK_SPLIT_SLEW,
# by the model above with the wire taken as the pins' spanning tree, has no
# larger size to take. Its loads are split by place among copies of the
# driver beside it on the same input, so no branch gains a stage, in as few
# groups as keep each copy within the bound. A group over the bound on its
# own gets its copy halfway to it. The nets are taken from the leaves up,
# so that a driver's copies count as loads of the net above.
proc pin_load {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && $pin ne "NULL"} {
        set port [$pin liberty_port]
        if {$port ne "NULL" && $port ne ""} {
            return [expr {[$port capacitance NULL max] * 1e12}]
        }
    }
    return 0.005
}
proc tree_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set length 0.0
    while {[llength $outside]} {
        set best ""
        set index 0
        foreach point $outside {
            foreach other $inside {
                set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        set length [expr {$length + $best}]
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $length
}
proc split_slew {x y items} {
    set load 0.0
    set points [list [list $x $y]]
    foreach item $items {
        set load [expr {$load + [pin_load [lindex $item 2]]}]
        lappend points [lrange $item 0 1]
    }
    lassign [dict get $::buffer_models 16] delay delay_slope slew slew_slope
    return [expr {$slew + $slew_slope * ($load + [tree_length $points] * $::wire_load)}]
}
set split_bound $::env(SPR_CLOCK_SPLIT_SLEW)
set ::split_count 0
foreach inst [lreverse $::tree_cells] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    lassign [[$inst findITerm X] getAvgXY] found x y
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found item_x item_y
            lappend items [list $item_x $item_y $iterm 0 1.0]
        }
    }
    set before [split_slew $x $y $items]
    if {$before <= $split_bound || [llength $items] < 2} {
        if {$before > $split_bound} {
            puts [format "clock_tree: %s drives one load at %.3f ns by the model" [$net getName] $before]
        }
        continue
    }
    for {set parts 2} {$parts <= [llength $items]} {incr parts} {
        set groups [split_items $items $parts]
        set worst 0.0
        foreach group $groups {
            set worst [expr {max($worst, [split_slew $x $y $group])}]
        }
        if {$worst <= $split_bound} {
            break
        }
    }
    set input [[$inst findITerm A] getNet]
    set wide [expr {[lsearch -exact $::wide_nets $net] >= 0}]
    set after {}
    foreach group [lrange $groups 1 end] {
        set copy_x $x
        set copy_y $y
        if {[split_slew $x $y $group] > $split_bound} {
            lassign [box_center $group] group_x group_y
            set copy_x [expr {($x + $group_x) / 2.0}]
            set copy_y [expr {($y + $group_y) / 2.0}]
        }
        set copy [tree_cell 16 $copy_x $copy_y $input]
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $copy
        }
        if {$wide} {
            lappend ::wide_nets $copy
        }
        lappend after [format %.3f [split_slew $copy_x $copy_y $group]]
        incr ::split_count
    }
    set first [lindex $groups 0]
    if {[split_slew $x $y $first] > $split_bound} {
        lassign [box_center $first] group_x group_y
        $inst setLocation [expr {round(($x + $group_x) / 2.0)}] [expr {round(($y + $group_y) / 2.0)}]
        set x [expr {($x + $group_x) / 2.0}]
        set y [expr {($y + $group_y) / 2.0}]
    }
    set after [linsert $after 0 [format %.3f [split_slew $x $y $first]]]
    puts [format "clock_tree: %s split in %d, %.3f ns by the model, then %s" [$net getName] [llength $groups] $before [join $after " "]]
}
puts "clock_tree: $::split_count driver copies for long nets"

# Double-width rule on Metal4 and Metal5
# The estimates take every clock wire at the rule's resistance, and long nets
# without it read up to 0.19 ns of slew once routed, so every tree net longer
# than SPR_CLOCK_WIDE_LENGTH takes the rule too.
create_ndr -name clock_wide -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set wide_length [expr {$::env(SPR_CLOCK_WIDE_LENGTH) * $dbu}]
foreach inst $::tree_cells {
    set net [[$inst findITerm X] getNet]
    if {[net_span $net] > $wide_length} {
        lappend ::wide_nets $net
    }
}
foreach net [lsort -unique $::wide_nets] {
    assign_ndr -ndr clock_wide -net [$net getName]
}
puts "clock_tree: [llength [lsort -unique $::wide_nets]] nets on the wide rule"

# Legal sites
# The spine and roots are held once legal, to keep later legalization from
# pulling them apart. Local tree cells stay free to move for hold buffers.
detailed_placement
foreach net [lsort -unique $::wide_nets] {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
foreach inst [list $ring_mux $::entry_cell(clk_core) $::entry_cell(clk_ring)] {
    $inst setPlacementStatus FIRM
}

# Mark tree nets as clock
proc mark_clock {net} {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_*lgcp* $master] && $pin eq "CLK") ||
            ([string match sg13g2_mux2_* $master] && $pin in {A0 A1})} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
                    mark_clock [$output getNet]
                }
            }
        }
    }
}
foreach port {clk_core clk_ring} {
    mark_clock [[$block findBTerm $port] getNet]
}

# Stand-in for the tool's tree step
rename ::clock_tree_synthesis ::clock_tree_synthesis_tool
proc ::clock_tree_synthesis {args} {
    puts "clock_tree: tree built by flow/scripts/clock_tree.tcl"
}
