# the end of an ECO stage on the routed database, sourced by eco_timing.tcl and eco_hold.tcl once their
# edits are made behind global_route -start_incremental: each changed or added cell takes a clear spot,
# decap fills the sites around them, their nets are routed again, and the database is written to
# out_dir/eco.odb with its reports in report_dir. It reads placed (each cell's master and location before
# the edits), report, eco_reach and eco_prefix.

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
filler_placement -prefix $eco_prefix [concat $decap_cells $narrow_fill_cells]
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
