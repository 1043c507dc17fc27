source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set report_dir $stage_dir/reports
file mkdir $report_dir

# hold in a test mode, after the functional repair on the same tree: the tester's ports count from
# the test clock's edge at its pin, so their paths need the tree's insertion as delay
read_stage $stage_dir/cts.odb
constrain_after_tree $mode $::env(SDC)
estimate_parasitics -placement

set report [open $report_dir/test_hold_$mode.txt w]
puts $report "mode $mode, before repair"
write_slacks $report $timing_corners
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement
connect_supplies
check_supplies

estimate_parasitics -placement
puts $report ""
puts $report "mode $mode, after repair"
write_slacks $report $timing_corners
close $report
foreach corner $timing_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded > $report_dir/test_hold_paths_${mode}_$corner.txt
}

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
