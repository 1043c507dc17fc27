source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl

# every setup endpoint of the placed design below a slack, timed as placement times it: slow corner,
# ideal clocks, wires estimated from the placement
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $::env(INPUT_DIR)/placed.odb
set block [ord::get_db_block]
read_mode_constraints $::env(MODE) $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
estimate_parasitics -placement

set below $::env(SLACK_BELOW)
set paths [find_timing_paths -path_delay max -slack_max $below -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set channel [open $::env(OUTPUT) w]
puts $channel "# endpoint startpoint start_master slack_ns; slow corner, ideal clocks, below $below ns"
foreach path $paths {
    set start [get_property $path startpoint]
    set start_inst [$start instance]
    set master [expr {$start_inst eq "NULL" ? "port" : [get_property $start_inst ref_name]}]
    puts $channel [format "%s %s %s %.4f" [get_full_name [get_property $path endpoint]] [get_full_name $start] $master \
        [get_property $path slack]]
}
close $channel
puts "endpoints below $below ns: [llength $paths]"
