# hold ECO on the routed database in one mode, run after the timing ECO for each mode of ECO_HOLD_MODES.
# The tree's hold repair in the test modes and the functional hold repair ahead of routing work on
# estimated wires; on the routed and extracted wires a path can miss. Here each endpoint under the mode's
# margin in eco_hold_margins gets a delay cell in front of it, and each whose path from a port of
# eco_port_hold_starts keeps less than eco_port_hold_margin a buffer. New cells take clear spots and their
# nets are routed again (eco_route.tcl); a mode with nothing to repair leaves the database as it is.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_procs.tcl
set mode $::env(MODE)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports/hold_$mode
file mkdir $report_dir

if {![dict exists $eco_hold_margins $mode]} { error "eco_hold: no hold margin for mode $mode in eco_hold_margins" }
set margin [dict get $eco_hold_margins $mode]

read_stage $out_dir/eco.odb
constrain_after_tree $mode $::env(SDC)
set units [$block getDbUnitsPerMicron]
set eco_prefix ECO_HOLD_${mode}_
set report [open $report_dir/eco.txt w]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $timing_corners {
    puts $report [format "%s before: %s setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# the plain fill of the earlier ECO stage goes, so that the sites beside the new cells count as free and
# take decap again; the stage's own filler placement fills every gap again at its end
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $narrow_fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# endpoints under the mode's margin, and those of the port paths under theirs, at either corner: each gets
# a cell in front of it, a delay cell or for a port path a buffer, in rounds until none is left; the
# router's own hold repair finds no room in rows that decap cells fill, and pads paths that already meet
# the margin. Other than port paths, only pins of eco_hold_pin_names are repaired, whose delay no other
# mode's setup path takes; a pin that also ends a setup path with little slack would lose it, so that
# stops the stage.
proc hold_pins {margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {max($margin, $::eco_port_hold_margin)}]] {
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set port 0
        foreach pattern $::eco_port_hold_starts {
            if {[string match $pattern $start]} { set port 1 }
        }
        if {!$port && $slack >= $margin} continue
        set end [get_property $path endpoint]
        if {!$port && [get_property $end lib_pin_name] ni $::eco_hold_pin_names} {
            dict set ::passed_over [get_full_name $end] $slack
            continue
        }
        dict set found [get_full_name $end] [list $slack $port $start]
    }
    return $found
}
set added 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set pins [hold_pins $margin]
    if {![dict size $pins]} break
    dict for {pin found} $pins {
        lassign $found slack port start
        set setup [get_property [get_pins $pin] slack_max]
        if {$setup < $eco_hold_setup_guard} {
            error [format "eco_hold: %s misses hold by %.3f ns against the margin, but its setup slack is only %.3f ns" \
                $pin [expr {$margin - $slack}] $setup]
        }
        set cell [expr {$port ? $eco_port_hold_cell : $eco_hold_cell}]
        set sta_pin [lindex [get_pins $pin] 0]
        lassign [[sta::sta_to_db_inst [$sta_pin instance]] getLocation] x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $sta_pin -buffer_name eco_hold -net_name eco_hold \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
        puts $report [format "round %d: %s from %s, hold slack %.3f ns, setup slack %.3f ns, behind %s (%s)" $round $pin \
            $start $slack $setup [get_full_name $buffer] $cell]
        incr added
    }
}
set passed_over {}
set left [hold_pins $margin]
dict for {pin found} $left {
    puts $report [format "left: %s, hold slack %.3f ns" $pin [lindex $found 0]]
}
dict for {pin slack} $passed_over {
    puts $report [format "not a pin of eco_hold_pin_names, left to the earlier repairs: %s, hold slack %.3f ns" $pin $slack]
}
if {[dict size $left]} { error "eco_hold: [dict size $left] endpoints under the margin after $eco_hold_rounds rounds" }
puts $report "hold cells added: $added"
puts $report "plain fill cells removed ahead of the refill: $fill_removed"

if {$added == 0} {
    puts $report "$mode: no endpoint under a hold margin of $margin ns, database left as it is"
    close $report
    exit
}

# the cells take clear spots within a reach of their own
set eco_reach $eco_hold_reach
source [file dirname [info script]]/eco_route.tcl
