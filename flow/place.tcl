source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_chains.tcl
source [file dirname [info script]]/checks.tcl
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $out_dir/power.odb
set block [ord::get_db_block]
read_mode_constraints $::env(MODE) $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# cells and macros over the core, pads and bond pads aside
proc utilization {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isCover]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$::block getCoreArea]
    expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}
set utilization_start [utilization]
write_def $out_dir/start.def

# first placement, so that chains follow the cells
global_placement -density $placement_density -skip_io

# scan chains from scan_in[i] through the flops to u_scan_out_gate<i>
proc pad_net {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} { return [[$pad findITerm p2c] getNet] }
    }
    error "no pad behind $port"
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match $scan_out_gate_pattern [$inst getName]]} { lappend gates [$inst getName] }
}
set gates [lsort $gates]
if {[llength $gates] != $scan_chain_count} { error "[llength $gates] scan-out gates for $scan_chain_count chains" }

set row_site [[lindex [$block getRows] 0] getSite]
set units [scan_order [scan_units $block $sync_first_stage_pattern] [expr {20 * [$row_site getHeight]}]]
set chains [scan_chains $units $scan_chain_count]
set lengths [lmap chain $chains { llength $chain }]
puts "scan chains: $lengths"
if {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) > $scan_balance * [tcl::mathfunc::min {*}$lengths]} {
    error "scan chains $lengths differ by more than [expr {100 * $scan_balance}] %"
}
set index 0
foreach chain $chains gate $gates {
    scan_stitch $block $chain [pad_net "$scan_in_port\[$index\]"] [$block findInst $gate]
    incr index
}

# placement with the chains in, then repair
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement
check_macros

# repair buffers take their supplies
connect_supplies
check_supplies

# reports at the slow corner, ideal clocks
estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set utilization_end [utilization]

set units [$block getDbUnitsPerMicron]
set counts {cells 0 macros 0 ring 0}
set areas {cells 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units ** 2}]
    if {[$master isPad] || [$master isCover]} {
        dict incr counts ring
    } elseif {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } else {
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]

set report [open $report_dir/summary.txt w]
puts $report [format "instances %d: %d standard cells, %d macros, %d in the pad ring" \
    [tcl::mathop::+ {*}[dict values $counts]] [dict get $counts cells] [dict get $counts macros] [dict get $counts ring]]
puts $report [format "cell area %.0f um2, macro area %.0f um2" [dict get $areas cells] [dict get $areas macros]]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] \
    [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $report [format "utilization at start of placement %.1f %%" $utilization_start]
puts $report [format "utilization after repair %.1f %%" $utilization_end]
puts $report [format "setup WNS %.3f ns" [sta::time_sta_ui $wns]]
puts $report [format "setup TNS %.3f ns" [sta::time_sta_ui $tns]]
puts $report "scan chains $lengths"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} > $report_dir/worst_paths.txt
report_tns > $report_dir/tns.txt
report_design_area > $report_dir/area.txt

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
