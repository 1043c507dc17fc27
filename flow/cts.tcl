source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/placed.odb
read_mode_constraints $::env(MODE) $::env(SDC)
set units [$block getDbUnitsPerMicron]

# the divider's flops stand beside the llr_clk pad, so the forwarded clock leaves the core at once
proc pad_of_port {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    error "no pad behind $port"
}
set pad_box [[pad_of_port $forwarded_clock_port] getBBox]
set core [$block getCoreArea]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match $forwarded_clock_divider.* [$inst getName]]} continue
    set x [expr {[$core xMax] - round($divider_pad_gap * $units) - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $pad_y
    incr moved
}
if {!$moved} { error "no flops of $forwarded_clock_divider" }
detailed_placement
puts "divider: $moved flops moved beside [[pad_of_port $forwarded_clock_port] getName]"

# clock tree
# no buffer distance is given: with one the tree grew to 42 levels and 1 ns more insertion
clock_tree_synthesis -sink_clustering_size $cts_cluster_size

constrain_after_tree $::env(MODE) $::env(SDC)
estimate_parasitics -placement

# repair behind the tree: setup at the slow corner, hold at both
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
check_supplies

# reports
estimate_parasitics -placement
write_timing_reports $report_dir $timing_corners
set report [open $report_dir/summary.txt a]
puts $report ""
write_macro_loads $report
write_scan_enable_tree $report
close $report
report_cts -out_file $report_dir/cts.txt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
