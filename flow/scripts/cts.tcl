# Memory clocks, tree matching and timing repair after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets of the clk_core register tree
# A leaf is a tree buffer's output net that clocks only registers, beside any
# dummy loads. The walk stops at clock gates and inverters, whose branches the
# tree builder balanced apart.
proc clock_leaf_nets {root_name} {
    set leaves {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                    incr others
                }
            } elseif {[$master isSequential]} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers > 0 && $others == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Dummy loads of a net, the buffers that the tree builder hangs on a short
# leaf to even out its load
proc dummy_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            [[$inst findITerm X] getNet] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Memory clock pins onto the register tree
# Each pin takes the place of a dummy load on the nearest leaf that has one,
# or joins a leaf with room under the fanout limit of 8, so that the memory
# is clocked with its own read-data registers.
set leaves [clock_leaf_nets $::memory_clock_net]
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net $leaves {
        # The root's delay chain also clocks a few registers, and a memory
        # hung there would lead its registers by about 2 ns.
        if {![string match *_leaf_* [$net getName]]} {
            continue
        }
        set dummies [dummy_loads $net]
        if {[llength $dummies] == 0 && [llength [$net getITerms]] > 8} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net $dummies]
                }
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $::memory_clock_net has room for $inst_name/$pin_name"
    }
    lassign $best distance net dummies
    if {[llength $dummies]} {
        odb::dbInst_destroy [lindex $dummies 0]
    }
    $iterm connect $net
    puts [format "cts: %s/%s on %s, %.0f um from its buffer" $inst_name $pin_name [$net getName] \
        [expr {$distance / double([$block getDefUnits])}]]
}
estimate_parasitics -placement

# Clock fanout
# The tree builder drives small gated branches from one buffer (16 or 32
# loads) and the kit allows 8, on clock nets too. Such a buffer is cloned
# rather than buffered again, so the branch keeps its depth. The loads are
# halved along the longer side of their box until each part has 8 or fewer.
proc split_loads {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set cloned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *_entry_net* [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8 || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        puts "cts: [$net getName] has [llength $loads] loads behind [$master getName], left as it is"
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set groups [split_loads $loads]
    foreach group [lrange $groups 1 end] {
        incr cloned
        set clone [odb::dbInst_create $block $master "clock_clone_$cloned"]
        set clone_net [odb::dbNet_create $block "clock_clone_net_$cloned"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        set x 0
        set y 0
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $clone_net
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        $clone setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
        $clone setPlacementStatus PLACED
    }
}
puts "cts: $cloned clock buffers cloned for the fanout limit"
estimate_parasitics -placement

# Tree matching
# The trees of the four roots differ in size, so the shallower ones get delay
# cells between their bypass mux and their tree until their mean register
# arrival at the slow corner meets the deepest. The cells stand after the mux,
# so the match holds in shift mode too. With both corners loaded, this session
# reads a divided clock 1.3 ns early, so the means come from a session with
# the slow corner alone.
set ::clock_means_script [file join [file dirname [info script]] clock_means.tcl]
proc slow_means {} {
    set database $::env(RESULTS_DIR)/4_1_cts_match.odb
    write_db $database
    set output [exec env SPR_MATCH_DB=$database openroad -no_splash -exit -threads 4 \
        $::clock_means_script 2>@1]
    file delete $database
    set means {}
    foreach line [split $output "\n"] {
        if {[regexp {^mean (\S+) (\S+)$} $line -> clock value]} {
            dict set means $clock $value
        }
    }
    return $means
}

# Slow-corner delays of the matching cells, from the built trees
set steps {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.11}
set roots {clk_half u_clock.u_half_mux.u_cell clk_quarter u_clock.u_quarter_mux.u_cell
    clk_ring u_clock.u_ring_mux.u_cell}
set means [slow_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
set added 0
foreach {clock mux} [concat {clk_core u_clock.u_core_mux.u_cell} $roots] {
    set gap [expr {$target - [dict get $means $clock]}]
    set mux_inst [$block findInst $mux]
    set location [lmap value [$mux_inst getLocation] {expr {$value / double([$block getDefUnits])}}]
    foreach {cell delay} $steps {
        while {$gap > 0.6 * $delay && $gap > 0.05} {
            incr added
            insert_buffer -net [[[$mux_inst findITerm X] getNet] getName] -buffer_cell $cell -location $location \
                -buffer_name clock_match_$added -net_name clock_match_net_$added
            set gap [expr {$gap - $delay}]
        }
    }
}
estimate_parasitics -placement
set matched [slow_means]
dict for {clock value} $means {
    puts [format "cts: %s mean arrival %.3f ns at slow, %.3f ns after matching, target %.3f ns" $clock $value \
        [dict get $matched $clock] $target]
}

# Port budgets and repair on the built tree
set_dont_touch [get_cells u_clock.*.u_cell]
set ::clock_tree_built 1
source $::env(SPR_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] global_connect.tcl]
