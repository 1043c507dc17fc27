source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_procs.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/droute.odb
constrain_after_tree $::env(MODE) $::env(SDC)
set units [$block getDbUnitsPerMicron]
set eco_prefix ECO_DECAP_
set report [open $report_dir/eco.txt w]

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $timing_corners {
    puts $report [format "before: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# flops that clustering left far from their leaf driver, with a slow clock edge, get a copy of that driver
# of their own beside them, on the same parent net, so that they keep the leaves' arrival
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isPad]} continue
    set leaf [$driver getInst]
    set input ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} continue
    lassign [$leaf getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        # flops on the tree's leaves alone; the tree's own buffers and the macros' drivers stay as built
        if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential] || [[$iterm getInst] isDoNotTouch]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $eco_clock_reach * $units} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[get_property [get_pins $name] slew_max] <= $eco_clock_slew} continue
        set parent [$input getNet]
        set fanout 0
        foreach load [$parent getITerms] {
            if {![$load isOutputSignal]} { incr fanout }
        }
        if {$fanout >= $eco_clock_fanout} {
            puts $report "clock sink $name: the parent net [$parent getName] of [$leaf getName] has $fanout loads, left as it is"
            continue
        }
        set copy [odb::dbInst_create $block [$leaf getMaster] eco_clock_$added]
        set copy_net [odb::dbNet_create $block eco_clock_net_$added]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect $parent
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        # placed at once, since the timing repair below moves a cell that overlaps another to the nearest
        # free site, which after decap insertion can lie hundreds of microns away (457 um in run 36)
        if {![clear_spot [row_index] $copy $x $y [expr {round($eco_reach * $units)}]]} {
            error "eco: no spot for the clock sink driver [$copy getName] within $eco_reach um of $name"
        }
        puts $report [format "clock sink %s, %.0f um from %s, behind its copy %s on %s" $name \
            [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] [$leaf getName] [$copy getName] \
            [$parent getName]]
        incr added
    }
}
puts $report "clock sink drivers added: $added"

global_route -start_incremental

# slow data edges on late paths
# a driver on a setup path under the margin whose edge at the slow corner is slower than the limit gets a
# buffer beside it, which takes the long wire off it where no larger size would
if {[info exists eco_data_slew]} {
    set slow_nets {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [$pin net] eq "NULL"} continue
            set driver [sta::sta_to_db_inst [$pin instance]]
            set net [sta::sta_to_db_net [$pin net]]
            set slew [get_property $pin slew_max]
            if {[[$driver getMaster] isBlock] || [[$driver getMaster] isPad] || [$net getSigType] ne "SIGNAL"
                || [$net isDoNotTouch] || $slew <= $eco_data_slew} continue
            dict set slow_nets [get_full_name [$pin net]] \
                [list [$pin net] $driver [get_full_name [$pin instance]] $slew]
        }
    }
    dict for {name found} $slow_nets {
        lassign $found net driver driver_name slew
        lassign [$driver getLocation] x y
        set buffer [insert_buffer -buffer_cell $eco_data_buffer -net $net -buffer_name eco_data_buffer \
            -net_name eco_data_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
        puts $report [format "data net %s, %.2f ns edge from %s, behind %s" $name $slew $driver_name \
            [get_full_name $buffer]]
    }
    puts $report "data net buffers added: [dict size $slow_nets]"
}

# setup by cell sizes
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_cell_moves

source [file dirname [info script]]/eco_route.tcl
