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

# read registers: a region along each macro's pin edge takes the flops on its read data, from the first
# row past the halo. The regions are made here and not in the floorplan, because the scan swap
# replaces every flop with a new instance, which drops it from its group.
set read_regions {}
if {[info exists read_register_rows]} {
    set db_units [$block getDbUnitsPerMicron]
    set core_bottom [[$block getCoreArea] yMin]
    set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [expr {round($macro_halo * $db_units)}]
    set depth [expr {$read_register_rows * $row_pitch}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set macro_box [$macro getBBox]
        set flops {}
        set area 0.0
        set edges {}
        foreach iterm [$macro getITerms] {
            if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set pin_y [[$iterm getBBox] yCenter]
            dict set edges [expr {2 * $pin_y < [$macro_box yMin] + [$macro_box yMax] ? "south" : "north"}] 1
            if {[llength [$net getBTerms]]} { error "read data [$net getName] of [$macro getName] reaches a port" }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {![$master isSequential] || [$master isBlock] || [[$load getMTerm] getName] ne "D"} {
                    error "read data [$net getName] of [$macro getName] reaches [$inst getName]/[[$load getMTerm] getName]\
                        ([$master getName]), which is no flop's data pin"
                }
                if {[$inst getGroup] ne "NULL"} { error "read register [$inst getName] is in a group already" }
                lappend flops $inst
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        if {![llength $flops]} { error "[$macro getName] has no flops on its read data" }
        if {[dict size $edges] != 1} { error "[$macro getName] has read data pins on the [join [dict keys $edges] { and }] edges" }

        # whole rows on the far side of the halo
        set edge [dict keys $edges]
        if {$edge eq "south"} {
            set top [expr {$core_bottom + ([$macro_box yMin] - $halo - $core_bottom) / $row_pitch * $row_pitch}]
            set bottom [expr {$top - $depth}]
        } else {
            set bottom [expr {$core_bottom - (($core_bottom - [$macro_box yMax] - $halo) / $row_pitch) * $row_pitch}]
            set top [expr {$bottom + $depth}]
        }
        set width [expr {[$macro_box xMax] - [$macro_box xMin]}]
        set share [expr {$area / (double($width) * $depth)}]
        if {$share > $placement_density} {
            error [format "read registers of %s take %.0f %% of %d rows, over the placement density" \
                [$macro getName] [expr {100 * $share}] $read_register_rows]
        }

        set name [lindex [split [$macro getName] .] end-1]
        set region [odb::dbRegion_create $block read_$name]
        if {$region eq "NULL"} { error "a region read_$name exists already" }
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$macro_box xMin] $bottom [$macro_box xMax] $top
        set group [odb::dbGroup_create $region read_$name]
        foreach flop $flops { $group addInst $flop }
        dict set read_regions read_$name [list [$macro getName] [lmap flop $flops { $flop getName }] $edge $share]
        puts [format "read registers: %d flops of %s in read_%s, %d rows on the %s edge (%.1f, %.1f) to (%.1f, %.1f) um, %.0f %% full" \
            [llength $flops] [$macro getName] $name $read_register_rows $edge [expr {double([$macro_box xMin]) / $db_units}] \
            [expr {double($bottom) / $db_units}] [expr {double([$macro_box xMax]) / $db_units}] [expr {double($top) / $db_units}] \
            [expr {100 * $share}]]
    }
}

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
repair_timing -setup {*}$place_setup_repair_options
detailed_placement
check_placement
check_macros

# every read register kept to its region; repair puts the buffers that it adds behind a flop into its group
if {[dict size $read_regions]} {
    set faults {}
    dict for {name entry} $read_regions {
        set group [$block findGroup $name]
        set box [lindex [[$block findRegion $name] getBoundaries] 0]
        foreach flop [lindex $entry 1] {
            set inst [$block findInst $flop]
            if {$inst eq "NULL" || [$inst getGroup] ne $group} {
                lappend faults "$flop has left $name"
            }
        }
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                lappend faults "[$inst getName] stands outside $name"
            }
        }
    }
    fail_on "read registers" $faults "every flop inside its region"
}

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
if {[dict size $read_regions]} {
    set count [tcl::mathop::+ {*}[lmap entry [dict values $read_regions] { llength [lindex $entry 1] }]]
    puts $report "read registers $count in [dict size $read_regions] regions of $read_register_rows rows"
}
close $report

# read registers by region, with the worst read of each macro
if {[dict size $read_regions]} {
    set channel [open $report_dir/read_registers.txt w]
    puts $channel [format "%-12s %-34s %5s %5s %6s %7s %9s" region macro flops edge full others "worst, ns"]
    dict for {name entry} $read_regions {
        lassign $entry macro flops edge share
        set others [expr {[llength [[$block findGroup $name] getInsts]] - [llength $flops]}]
        set paths [find_timing_paths -from [get_pins $macro/*_DOUT*] -path_delay max -group_path_count 1]
        set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        puts $channel [format "%-12s %-34s %5d %5s %5.0f%% %7d %+9.3f" $name $macro [llength $flops] $edge [expr {100 * $share}] \
            $others $worst]
    }
    close $channel
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} > $report_dir/worst_paths.txt
report_tns > $report_dir/tns.txt
report_design_area > $report_dir/area.txt

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
