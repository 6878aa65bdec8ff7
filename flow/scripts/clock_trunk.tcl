# Clock trunks of our own from the bypass muxes, ahead of the tree

source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Root cells
# The divider flops drive their bypass mux and the divider's own next-state
# logic. A buffer takes the logic off each flop output, so the flop sees only
# the mux and its clock-to-output matches the root delay cell of clk_core.
foreach {flop mux} {half_high u_half_mux quarter_high u_quarter_mux} {
    set flop_inst [$block findInst "u_clock.u_divider.$flop\$_DFF_P_"]
    set output [[$flop_inst findITerm Q] getNet]
    set data_loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "u_clock.$mux.u_cell"} {
            lappend data_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set location [lmap value [$flop_inst getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -net [$output getName] -load_pins $data_loads -buffer_cell sg13g2_buf_1 \
        -location $location -buffer_name u_clock.${flop}_logic -net_name u_clock.${flop}_logic_net
}

# Trunk geometry
# Every trunk runs along the middle of the logic band, which is free of
# macros over the whole strip. Each node splits its span in two halves and
# drives a buffer at the middle of each, so every tap is the same wire length
# and the same number of buffers from its mux. The last node drives its four
# taps directly, since a binary level there costs more buffer delay than the
# short wires save.
set ::trunk_buffer [[ord::get_db] findMaster $::env(SPR_TRUNK_BUFFER)]
set ::segment [expr {round($::env(SPR_TRUNK_SEGMENT) * $dbu)}]
set ::leaf_width [expr {round($::env(SPR_TRUNK_LEAF) * $dbu)}]
set ::trunk_cells {}
set ::tap_nets {}
set ::trunk_nets {}

proc trunk_cell {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_buffer $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $inst
    lappend ::trunk_nets [$output getName]
    return $output
}

# One branch from a node to the middle of a half span, with repeaters at
# equal steps when the branch is longer than a segment
proc trunk_branch {name from_x to_x y input_net} {
    set length [expr {abs($to_x - $from_x)}]
    set steps [expr {max(1, int(ceil($length / double($::segment))))}]
    set net $input_net
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
        set net [trunk_cell ${name}_r$step $x $y $net]
    }
    return $net
}

# Sinks are lists of {x iterm lead}. A clock gate with a large gated tree
# has a lead of two or three levels and joins the trunk node that many levels
# above the taps, so its own delay and its deeper tree start earlier. The
# node keeps within the fanout limit by putting its gates behind a gate tap
# when there is no room for them.
proc trunk_node {name low high depth y input_net sinks} {
    set middle [expr {($low + $high) / 2.0}]
    set net [trunk_cell $name $middle $y $input_net]
    set levels [expr {$::trunk_depth - $depth}]
    set gates {}
    set rest {}
    foreach sink $sinks {
        if {$levels > 0 && [lindex $sink 2] >= $levels} {
            lappend gates $sink
        } else {
            lappend rest $sink
        }
    }
    if {$levels == 0} {
        foreach sink $rest {
            [lindex $sink 1] connect $net
        }
        lappend ::tap_nets [$net getName]
        return
    }

    # Children
    set parts [expr {$levels <= 2 ? 1 << $levels : 2}]
    set width [expr {($high - $low) / double($parts)}]
    set children 0
    for {set part 0} {$part < $parts} {incr part} {
        set part_low [expr {$low + $part * $width}]
        set part_high [expr {$part_low + $width}]
        set part_sinks {}
        foreach sink $rest {
            set x [lindex $sink 0]
            if {($x >= $part_low || $part == 0) && ($x < $part_high || $part == $parts - 1)} {
                lappend part_sinks $sink
            }
        }
        if {![llength $part_sinks]} {
            continue
        }
        incr children
        if {$parts == 2 && $levels > 2} {
            set child_x [expr {($part_low + $part_high) / 2.0}]
            set branch [trunk_branch $name$part $middle $child_x $y $net]
            trunk_node $name$part $part_low $part_high [expr {$depth + 1}] $y $branch $part_sinks
        } else {
            trunk_node $name$part $part_low $part_high $::trunk_depth $y $net $part_sinks
        }
    }

    # Clock gates
    if {[llength $gates] <= 8 - $children} {
        foreach sink $gates {
            [lindex $sink 1] connect $net
        }
        return
    }
    set group 0
    for {set first 0} {$first < [llength $gates]} {incr first 8} {
        set gate_net [trunk_cell ${name}_gates$group $middle $y $net]
        foreach sink [lrange $gates $first [expr {$first + 7}]] {
            [lindex $sink 1] connect $gate_net
        }
        incr group
    }
}

# Gated sinks behind a clock gate, nested gates included
proc gated_sinks {gate} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            incr count [gated_sinks [$iterm getInst]]
        } else {
            incr count
        }
    }
    return $count
}

# Middle of the logic band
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
set trunk_y [expr {($band_low + $band_high) / 2.0}]

# Falling-edge registers
# Their clock inverters are cloned next to each register first, as the flow
# does after this hook. Otherwise the one shared inverter of clk_core joins a
# single tap and takes all 561 falling-edge registers of the strip with it.
repair_clock_inverters

# Clock gate clones
# A clock gate whose registers spread over more than one node span of the
# trunk gets a clone for each span, placed among its registers, so that no
# gated tree crosses the strip behind its gate. u_position.u_pipe_gate alone
# clocks 642 registers over 3.1 mm. The clones share the enable nets, which
# the repair below then buffers.
set clones 0
foreach mux {u_core_mux u_half_mux u_quarter_mux u_ring_mux} {
    set root_net [[[$block findInst u_clock.$mux.u_cell] findITerm X] getNet]
    set xs {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend xs [lindex [$iterm getAvgXY] 1]
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
            foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
                lappend xs [lindex [$load getAvgXY] 1]
            }
        }
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set depth [expr {max(0, int(ceil(log(max($high - $low, 1) / double($::leaf_width)) / log(2))))}]
    set node_span [expr {($high - $low) / double(1 << max(0, $depth - 2)) + 1}]
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set groups {}
        foreach load [$gated getITerms] {
            if {![$load isOutputSignal]} {
                lassign [$load getAvgXY] found x y
                dict lappend groups [expr {int(($x - $low) / $node_span)}] [list $load $x $y]
            }
        }
        if {[dict size $groups] < 2} {
            continue
        }
        set part 0
        dict for {group loads} $groups {
            incr part
            if {$part == 1} {
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$part]
            foreach pin {GATE SCE CLK} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block [$gated getName]_part$part]
            $output setSigType CLOCK
            [$clone findITerm GCLK] connect $output
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $loads {
                lassign $entry load x y
                $load disconnect
                $load connect $output
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            $clone setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
}
puts "clock_trunk: $clones clock gate clones"

# The clocks are defined at the muxes now, so the repair would take the
# entry nets for data and buffer them for fanout, ahead of the root delay cell.
set entry_nets [list [[[$block findInst u_clock.u_core_mux.u_cell] findITerm A1] getNet] \
    [[[$block findInst u_clock.u_ring_delay.u_cell] findITerm A] getNet]]
foreach net $entry_nets {
    $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach net $entry_nets {
    $net setDoNotTouch 0
}

# Trunks
# Each clock gets its own trunk over the span of its sinks. Register clock
# pins and clock gates move onto the tap of their span, and the memory clock
# pins, which are off the clk_core net by now, follow their registers after
# the tree.
foreach {clock mux} {clk_core u_core_mux clk_half u_half_mux clk_quarter u_quarter_mux clk_ring u_ring_mux} {
    set root_net [[[$block findInst u_clock.$mux.u_cell] findITerm X] getNet]
    set sinks {}
    set low {}
    set high {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set lead 0
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set count [gated_sinks [$iterm getInst]]
            set lead [expr {$count > $::env(SPR_TRUNK_LARGE_GATE) ? 3 : 2}]
        }
        lappend sinks [list $x $iterm $lead]
        set low [expr {$low eq {} ? $x : min($low, $x)}]
        set high [expr {$high eq {} ? $x : max($high, $x)}]
    }
    foreach sink $sinks {
        [lindex $sink 1] disconnect
    }
    set taps_before [llength $::tap_nets]
    set ::trunk_depth [expr {max(0, int(ceil(log(max($high - $low, 1) / double($::leaf_width)) / log(2))))}]
    trunk_node ${clock}_trunk $low $high 0 $trunk_y $root_net $sinks
    puts [format "clock_trunk: %s %d sinks over %.0f um, %d taps" $clock [llength $sinks] \
        [expr {($high - $low) / double($dbu)}] [expr {[llength $::tap_nets] - $taps_before}]]
}
puts "clock_trunk: [llength $::trunk_cells] trunk buffers"

# Gated nets
# The tree builder builds a net behind a clock gate only when the gate's
# output is listed with the taps.
set clock_nets $::tap_nets
set pending $::trunk_nets
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp* [$master getName]]} {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gated ne "NULL" && [$gated getName] ni $clock_nets} {
                lappend clock_nets [$gated getName]
                lappend pending [$gated getName]
            }
        }
    }
}
puts "clock_trunk: [llength $clock_nets] nets for the tree builder"

detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[string match u_clock.*.u_cell [$inst getName]] || [string match u_clock.u_divider.* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Local trees below the taps
# The fanout limit of 8 binds the tree too, so every leaf takes eight sinks
# at most. A local tree spans a few hundred um, and with the strip's buffer
# distance of 600 um the builder drove 32 loads from one buffer.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers $::env(SPR_TRUNK_LOCAL_DISTANCE) -buf_list $::env(CTS_BUF_LIST)]
