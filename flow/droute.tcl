source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/groute.odb
read_guides $in_dir/groute.guide
constrain_after_tree $::env(MODE) $::env(SDC)

# detailed routing
file delete $out_dir/stop
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -droute_stop_file $out_dir/stop -verbose 1
check_antennas -report_file $report_dir/antenna.txt
set antenna_nets [check_antennas]

# the database and DEF first, since extraction drops the router's patches
write_db $out_dir/droute.odb
write_def $out_dir/droute.def

# reports
report_wire_length -summary -detailed_route > $report_dir/wire_length.txt
set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc [open $report_dir/drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[regexp {^\s*violation type:} $line]} { incr markers }
    }
    close $drc
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_reports $report_dir $timing_corners
set report [open $report_dir/summary.txt a]
puts $report ""
puts $report "router markers $markers, antenna violations $antenna_nets"
write_macro_loads $report
close $report
