# Memory read-data registers and supplies after global placement

# Global placement leaves the read-data registers up to a millimetre from
# their A_DOUT pins, where the memory's 7.3 ns access leaves no room for the
# wire. Each register is moved to its pin, just outside the halo, and
# detailed placement legalizes it.
set block [ord::get_db_block]
set halo [expr {int(40.0 * [$block getDefUnits])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
        continue
    }
    set box [$memory getBBox]
    if {[$memory getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - 2 * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo + $row_height}]
    }
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register ne $memory && [[$load getMTerm] getName] eq "D"} {
                $register setLocation $x $y
                incr moved
            }
        }
    }
}
puts "global_place: $moved read-data registers moved to their memory pins"

# Supply pins of the port buffers
global_connect
