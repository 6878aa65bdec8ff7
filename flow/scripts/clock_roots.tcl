# Clock roots and memory clock pins, ahead of the tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The root cells are held against timing repair until here, and the tree
# hooks insert buffers on their nets.
unset_dont_touch [get_cells u_clock.*.u_cell]

# Clock wires are estimated on Metal5, where global routing puts them.
set_wire_rc -clock -layer Metal5

# Middle of the logic band
set band_low 0
set band_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_high [expr {min($band_high, [$box yMin])}]
    } else {
        set band_low [expr {max($band_low, [$box yMax])}]
    }
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($band_low + $band_high) / 2}]

# Root cells and divider flops
# Every tree then starts from one point, and the clk_core wire reaches the
# shift input of every bypass mux at the same time.
set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock.*.u_cell $name] || [string match u_clock.u_divider.* $name]} {
        lappend root_cells $inst
    }
}
set spacing [expr {round(4.0 * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
    set column [expr {$index % 4 - 2}]
    set row [expr {$index / 4 - 2}]
    $inst setLocation [expr {$middle_x + $column * $spacing}] [expr {$middle_y + $row * $spacing}]
    $inst setPlacementStatus PLACED
    incr index
}
puts "clock_roots: [llength $root_cells] root cells at ([expr {$middle_x / $dbu}], [expr {$middle_y / $dbu}]) um"

# Root matching cells
# The delay cells of clk_core and clk_ring stand for the divider flop, so they
# take a cell with about the flop's clock-to-output delay at both corners. A
# buffer is 0.3 ns faster, and the trees could then match in only one mode.
foreach name {u_clock.u_core_delay.u_cell u_clock.u_ring_delay.u_cell} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $::env(SPR_ROOT_DELAY_CELL)]
}

# Root buffers
# The clock pins stand above the green memory, so the port's driver would
# see 0.5 pF of wire to the roots and give 1.6 ns of slew. A buffer at the
# top of the band, below each pin, takes the wire to the roots instead.
foreach port {clk_core clk_ring} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$band_high / double($dbu) - 10.0}]
    insert_buffer -net $port -buffer_cell $::env(SPR_ROOT_BUFFER) -location [list $x $y] \
        -buffer_name ${port}_entry -net_name ${port}_entry_net
}

# Once legal, the root cells and entry buffers stay where they are. Later
# legalization had moved bypass muxes up to 1.1 mm from their delay cells.
detailed_placement
foreach inst [$block getInsts] {
    if {[lsearch -exact $root_cells $inst] >= 0 || [string match clk_*_entry* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Tree roots
# The tree builder balances the sinks of a clock net against the deepest
# branch below them, so on the clk_core port net it would delay the divider
# flops by the whole clk_core tree. While the trees are built, each clock is
# defined at its bypass mux instead, and the hook after the tree reads the
# constraints again and matches the roots.
foreach {clock mux period} {clk_core u_core_mux 9.259 clk_half u_half_mux 18.518
    clk_quarter u_quarter_mux 37.036 clk_ring u_ring_mux 50.0} {
    create_clock -name $clock -period $period [get_pins u_clock.$mux.u_cell/X]
}

# div_sync sample
# The flop that samples div_sync is timed against the mean clk_core arrival
# like every other port register, so it leaves the root and joins the clk_core
# tree. It only feeds the divider flops at the root, which then have the tree's
# insertion delay less than a period to take its output.
set sample [[$block findInst {u_clock.u_divider.sync_sample$_DFF_P_}] findITerm CLK]
$sample disconnect
$sample connect [[[$block findInst u_clock.u_core_mux.u_cell] findITerm X] getNet]

# Memory clock pins
# The tree builder gives macros a tree of their own, which clocks them ahead
# of the registers. Their pins leave the clock net here and join the register
# tree after it is built.
set core_clock [[$block findInst u_clock.u_core_mux.u_cell] findITerm X]
set ::memory_clock_net [[$core_clock getNet] getName]
set ::memory_clock_pins {}
foreach iterm [[$core_clock getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "clock_roots: [llength $::memory_clock_pins] memory clock pins taken off $::memory_clock_net"
