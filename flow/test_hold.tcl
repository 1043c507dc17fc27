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
# removal at the pad reset first, on the branches into the flops that it reaches ahead of their
# clock: delay cells in series before the failing reset pins, eight at most a cell, a round at a time.
# Left to hold repair, the delay lands on the reset's trunk, where the functional repairs size it down.
# The hold paths from the ports of port_hold_starts take the same cells against port_hold_margin.
proc from_hold_port {path} {
    set start [get_full_name [get_property $path startpoint]]
    foreach pattern $::port_hold_starts {
        if {[string match $pattern $start]} { return 1 }
    }
    return 0
}
set search_margin $removal_margin
if {[llength $port_hold_starts]} { set search_margin [expr {max($removal_margin, $port_hold_margin)}] }
set added {}
for {set round 0} {$round < $removal_rounds} {incr round} {
    set loads {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $search_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] in $reset_pins} {
            if {[get_property $path slack] > $removal_margin} continue
        } elseif {[llength $port_hold_starts] && [from_hold_port $path]} {
            if {[get_property $path slack] > $port_hold_margin} continue
        } else {
            continue
        }
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    puts "removal round $round: [llength [concat {*}[dict values $loads]]] reset pins on [dict size $loads] nets"
    if {![dict size $loads]} break
    dict for {net pins} $loads {
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            lappend added [insert_buffer -buffer_cell $removal_delay_cell -load_pins [get_pins [lrange $pins $first [expr {$first + 7}]]] \
                -buffer_name removal_delay -net_name removal_delay]
        }
    }
    estimate_parasitics -placement
}
if {[llength $added]} { set_dont_touch $added }
puts "removal: [llength $added] delay cells"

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
