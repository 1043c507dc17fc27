source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/droute.odb
constrain_after_tree $::env(MODE) $::env(SDC)
set units [$block getDbUnitsPerMicron]
set report [open $report_dir/eco.txt w]

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $timing_corners {
    puts $report [format "before: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

# flops that clustering left far from their leaf driver, with a slow clock edge, get a copy of that driver
# of their own beside them, on the same parent net, so that they keep the leaves' arrival
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isPad]} continue
    set leaf [$driver getInst]
    set input ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} continue
    lassign [$leaf getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        # flops on the tree's leaves alone; the tree's own buffers and the macros' drivers stay as built
        if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential] || [[$iterm getInst] isDoNotTouch]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $eco_clock_reach * $units} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[get_property [get_pins $name] slew_max] <= $eco_clock_slew} continue
        set parent [$input getNet]
        set fanout 0
        foreach load [$parent getITerms] {
            if {![$load isOutputSignal]} { incr fanout }
        }
        if {$fanout >= $eco_clock_fanout} {
            puts $report "clock sink $name: the parent net [$parent getName] of [$leaf getName] has $fanout loads, left as it is"
            continue
        }
        set copy [odb::dbInst_create $block [$leaf getMaster] eco_clock_$added]
        set copy_net [odb::dbNet_create $block eco_clock_net_$added]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect $parent
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        # placed at once, since the timing repair below moves a cell that overlaps another to the nearest
        # free site, which after decap insertion can lie hundreds of microns away (457 um in run 36)
        if {![clear_spot [row_index] $copy $x $y [expr {round($eco_reach * $units)}]]} {
            error "eco: no spot for the clock sink driver [$copy getName] within $eco_reach um of $name"
        }
        puts $report [format "clock sink %s, %.0f um from %s, behind its copy %s on %s" $name \
            [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] [$leaf getName] [$copy getName] \
            [$parent getName]]
        incr added
    }
}
puts $report "clock sink drivers added: $added"

global_route -start_incremental

# slow data edges on late paths
# a driver on a setup path under the margin whose edge at the slow corner is slower than the limit gets a
# buffer beside it, which takes the long wire off it where no larger size would
if {[info exists eco_data_slew]} {
    set slow_nets {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [$pin net] eq "NULL"} continue
            set driver [sta::sta_to_db_inst [$pin instance]]
            set net [sta::sta_to_db_net [$pin net]]
            set slew [get_property $pin slew_max]
            if {[[$driver getMaster] isBlock] || [[$driver getMaster] isPad] || [$net getSigType] ne "SIGNAL"
                || [$net isDoNotTouch] || $slew <= $eco_data_slew} continue
            dict set slow_nets [get_full_name [$pin net]] \
                [list [$pin net] $driver [get_full_name [$pin instance]] $slew]
        }
    }
    dict for {name found} $slow_nets {
        lassign $found net driver driver_name slew
        lassign [$driver getLocation] x y
        set buffer [insert_buffer -buffer_cell $eco_data_buffer -net $net -buffer_name eco_data_buffer \
            -net_name eco_data_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
        puts $report [format "data net %s, %.2f ns edge from %s, behind %s" $name $slew $driver_name \
            [get_full_name $buffer]]
    }
    puts $report "data net buffers added: [dict size $slow_nets]"
}

# setup by cell sizes
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_cell_moves

# every changed or added cell takes a clear spot, or a resized one goes back to its former size
set moving {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [is_decap $inst]} continue
    set now [list [$master getName] [$inst getLocation]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} { lappend moving $inst }
}
set rows [row_index]
set reverted 0
foreach inst $moving {
    set master [$inst getMaster]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[clear_spot $rows $inst $x $y [expr {round($eco_reach * $units)}]]} {
        set rows [row_index]
        continue
    }
    if {![dict exists $placed $name]} { error "eco: no spot for the new cell $name within $eco_reach um" }
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
    incr reverted
    puts $report "reverted: $name, no room for [$master getName]"
}
puts $report "resized cells taken back for want of room: $reverted"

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
                        set inst [odb::dbInst_create $::block $master ECO_DECAP_refill_[incr ::refills]]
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
set spots {}
foreach inst $moving {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend spots [list [$box xMin] [$box yMin] [$box dx]]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master_name location
        lassign $location x y
        lappend spots [list $x $y [[[ord::get_db] findMaster $master_name] getWidth]]
    }
}
set refills 0
puts $report "decap cells placed in the gaps beside the changed cells: [refill_decap $spots]"
filler_placement -prefix ECO_DECAP_ [concat $decap_cells $narrow_fill_cells]
check_placement

# nets of every cell that changed or moved lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    if {[is_decap $inst] || [lsearch -exact $narrow_fill_cells [[$inst getMaster] getName]] >= 0} continue
    incr changed
    puts $report "changed: $name [lindex $now 0]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [clock format [clock seconds]] wires removed"
global_route -end_incremental
puts "eco: [clock format [clock seconds]] global route"
connect_supplies
puts $report "cells changed or added $changed, nets routed again [dict size $touched]"

file delete $out_dir/stop
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -droute_stop_file $out_dir/stop -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/antenna.txt]

# the database and DEF first, since extraction drops the router's patches
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc [open $report_dir/drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[regexp {^\s*violation type:} $line]} { incr markers }
    }
    close $drc
}
puts $report "router markers $markers, antenna violations $antenna_nets"
close $report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_reports $report_dir $timing_corners
set summary [open $report_dir/summary.txt a]
puts $summary ""
puts $summary "router markers $markers, antenna violations $antenna_nets"
close $summary
fail_on "eco routing" [expr {$markers ? [list "$markers router markers"] : {}}] "no router marker"
