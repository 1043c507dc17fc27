# procedures of the ECO stages on the routed database (eco_timing.tcl, eco_hold.tcl): where a changed or
# added cell can stand, and decap for the sites that such cells leave; they read ::block, ::units,
# ::decap_cells and ::eco_prefix, the name prefix of the cells that a stage adds

# cells by row, to find what a changed cell overlaps
proc row_index {} {
    set rows {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $inst
    }
    return $rows
}

# the cells that a box of the given width at x, y would overlap, other than the cell itself
proc overlaps {rows inst x y width} {
    set found {}
    if {![dict exists $rows $y]} { return $found }
    foreach other [dict get $rows $y] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x} { lappend found $other }
    }
    return $found
}

proc is_decap {inst} { string match sg13g2_decap* [[$inst getMaster] getName] }

# the spot nearest x, y in its row and the rows beside it, inside a row, where the cell overlaps only
# decap cells; those make room for it. Legalizing the whole design is not needed for a few cells.
proc clear_spot {rows inst x y reach} {
    set width [[$inst getMaster] getWidth]
    set site [expr {round(0.48 * $::units)}]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > 2 * [$box dy]} continue
        for {set offset 0} {$offset <= $reach} {incr offset $site} {
            foreach candidate [list [expr {$x - $offset}] [expr {$x + $offset}]] {
                set candidate [expr {[$box xMin] + ($candidate - [$box xMin]) / $site * $site}]
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set blocked 0
                foreach other [overlaps $rows $inst $candidate [$box yMin] $width] {
                    if {![is_decap $other]} { set blocked 1 }
                }
                if {$blocked} continue
                set distance [expr {$offset + abs([$box yMin] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $candidate [$box yMin] [$row getOrient]]
                }
                break
            }
            if {$best ne ""} break
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best distance x y orient
    foreach other [overlaps $rows $inst $x $y $width] { odb::dbInst_destroy $other }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

# the sites that the changed cells left or did not take get decap again, as before routing: each gap
# in a row beside a spot that a cell left or took is filled from its left end with the widest decap
# cells that fit. The placer then closes every other gap, so the narrow ones take the plain fill that
# the final stage would give them; given decap and fill together, it filled the gaps that the cells
# left with fill alone.
proc refill_decap {spots} {
    set rows [row_index]
    set site [expr {round(0.48 * $::units)}]
    set masters [lsort -decreasing -integer -index 0 [lmap name $::decap_cells {
        set master [[ord::get_db] findMaster $name]
        list [expr {[$master getWidth] / $site}] $master
    }]]
    set placed 0
    set done {}
    foreach spot $spots {
        lassign $spot x y width
        foreach row [$::block getRows] {
            set box [$row getBBox]
            if {[$box yMin] != $y || [$box xMin] > $x || [$box xMax] < $x + $width} continue
            # the cells of the row, as spans in sites from the row's start
            set spans {}
            if {[dict exists $rows $y]} {
                foreach inst [dict get $rows $y] {
                    set cell [$inst getBBox]
                    lappend spans [list [expr {([$cell xMin] - [$box xMin]) / $site}] \
                        [expr {([$cell xMax] - [$box xMin] + $site - 1) / $site}]]
                }
            }
            lappend spans [list -1 0] [list [$row getSiteCount] [expr {[$row getSiteCount] + 1}]]
            set spans [lsort -integer -index 0 $spans]
            set low [expr {($x - [$box xMin]) / $site - round(10.0 * $::units) / $site}]
            set high [expr {($x + $width - [$box xMin]) / $site + round(10.0 * $::units) / $site}]
            set end 0
            foreach span $spans {
                lassign $span start stop
                set gap_start $end
                set gap_stop $start
                set end [expr {max($end, $stop)}]
                if {$gap_stop - $gap_start < [lindex $masters end 0] || $gap_stop < $low || $gap_start > $high} continue
                if {[dict exists $done "$y $gap_start"]} continue
                dict set done "$y $gap_start" 1
                set at $gap_start
                foreach pair $masters {
                    lassign $pair sites master
                    while {$at + $sites <= $gap_stop} {
                        set inst [odb::dbInst_create $::block $master ${::eco_prefix}refill_[incr ::refills]]
                        $inst setOrient [$row getOrient]
                        $inst setLocation [expr {[$box xMin] + $at * $site}] $y
                        $inst setPlacementStatus PLACED
                        incr at $sites
                        incr placed
                    }
                }
            }
        }
    }
    return $placed
}
