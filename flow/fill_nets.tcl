source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)

read_stage $in_dir/atyrau_fdeq.odb
constrain_after_tree $::env(MODE) $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# every net of a setup path within the fill margin, its launch and capture clock nets included
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count $fill_net_paths \
    -slack_max $fill_net_slack -sort_by_slack]
set nets [dict create]
foreach end $ends {
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} { dict set nets [get_full_name $net] 1 }
    }
}
if {[llength $ends] == 0} { error "no setup path within $fill_net_slack ns" }

set channel [open $out_dir/fill_nets_$::env(MODE).txt w]
foreach net [lsort [dict keys $nets]] { puts $channel $net }
close $channel
set worst [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
puts "fill nets: [dict size $nets] nets on [llength $ends] endpoints within $fill_net_slack ns in $::env(MODE), worst $worst ns"
