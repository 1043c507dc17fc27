source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/cts.odb
constrain_after_tree $::env(MODE) $::env(SDC)
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc new_inst {master name} {
    set found [$::db findMaster $master]
    if {$found eq "NULL"} { error "no cell $master" }
    odb::dbInst_create $::block $found $name
}

# the row that holds a group of this width starting at x, y, if any
proc free_row {x y width} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} { return $row }
    }
    return ""
}

# the placement region and group whose box holds a point, if any; legalization keeps other cells out
# of a region, so a spare cell placed in one joins its group
proc region_group_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

# spare cells
# a square whose rows are all under macros gets no group; the others take theirs at the free
# point nearest their centre
set pitch [expr {round($spare_pitch * $units)}]
set core [$block getCoreArea]
set group_width 0
foreach {kind master} $spare_group { incr group_width [[$db findMaster $master] getWidth] }
set groups 0
set empty_squares 0
set spare_nets {}
for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch} {
    for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
        set x1 [expr {min($x0 + $pitch, [$core xMax])}]
        set y1 [expr {min($y0 + $pitch, [$core yMax])}]
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set best ""
        set step [expr {round(10.0 * $units)}]
        for {set y $y0} {$y < $y1} {incr y $row_height} {
            for {set x $x0} {$x + $group_width < $x1} {incr x $step} {
                if {[free_row $x $y $group_width] eq ""} continue
                set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best eq ""} {
            incr empty_squares
            continue
        }
        lassign $best distance x y
        set row [free_row $x $y $group_width]
        set y [[$row getBBox] yMin]
        # a tie cell for every eight inputs, the library's fanout limit
        set ties 0
        set tied $spare_tie_fanout
        set index 0
        foreach {kind master} $spare_group {
            set inst [new_inst $master spare_${groups}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$tied == $spare_tie_fanout} {
                    set tie [new_inst $spare_tie spare_${groups}_tie_$ties]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    set group [region_group_at $x $y]
                    if {$group ne ""} { $group addInst $tie }
                    set x [expr {$x + [[$tie getMaster] getWidth]}]
                    set net [odb::dbNet_create $block spare_${groups}_low_$ties]
                    [$tie findITerm L_LO] connect $net
                    lappend spare_nets [$net getName]
                    incr ties
                    set tied 0
                }
                $iterm connect $net
                incr tied
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set group [region_group_at $x $y]
            if {$group ne ""} { $group addInst $inst }
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            incr index
        }
        incr groups
    }
}
puts "spare cells: $groups groups, $empty_squares squares under macros"

# flops stay free of dont_touch, or later tree repairs stop on them
set kept {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $spare_nets]

# antenna cells beside every macro input and every gate that a macro drives, since the macros'
# abstracts carry no antenna values for the router to check
set antennas 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set places {}
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            lappend places [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    lappend places $x $y
                }
            }
        } else {
            continue
        }
        foreach {x y} $places {
            # a pin on the macro's edge: the cell goes just outside it
            if {$y <= [$macro_box yMin]} {
                set y [expr {[$macro_box yMin] - round($macro_halo * $units) - $row_height}]
            } elseif {$y >= [$macro_box yMax]} {
                set y [expr {[$macro_box yMax] + round($macro_halo * $units)}]
            }
            set cell [new_inst $antenna_cell antenna_macro_$antennas]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr antennas
        }
    }
}
puts "antenna cells: $antennas at macro inputs and at gates behind macro outputs"
detailed_placement
check_placement
connect_supplies

# global routing
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
set report [open $report_dir/before_repair.txt w]
write_slacks $report $timing_corners
close $report
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas on the global routes, with a margin because the macros' abstracts give no values
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/antenna.txt
check_placement

# decap in every free site that takes one, now that the cells stand. The placer must close every
# gap, so the narrow ones take fill cells, which are taken out again for the fill after routing.
filler_placement -prefix DECAP_ [concat $decap_cells $narrow_fill_cells]
set narrow 0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $narrow_fill_cells} {
        odb::dbInst_destroy $inst
        incr narrow
    }
}
puts "decap: narrow gaps left for fill $narrow"
connect_supplies
check_supplies

# reports
estimate_parasitics -global_routing
write_timing_reports $report_dir $timing_corners
set report [open $report_dir/summary.txt a]
puts $report ""
set overflow 0
set congestion [open $report_dir/congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[string match "violation type:*" $line]} { incr overflow }
}
close $congestion
puts $report "spare groups $groups, antenna cells $antennas, congested gcell edges $overflow"
write_macro_loads $report
close $report
report_wire_length -summary -global_route > $report_dir/wire_length.txt

write_guides $out_dir/groute.guide
write_db $out_dir/groute.odb
write_def $out_dir/groute.def
