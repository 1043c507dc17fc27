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

# the tree's nets above a set of register clock pins that carry the clock uninverted, each with the late
# arrival at its driver's output at the slow corner. Only nets that a tree buffer drives count: two
# buffers on the output of a branch's clock gate delayed the whole branch by 0.2 ns.
proc tap_candidates {registers} {
    set candidates {}
    set seen {}
    foreach register $registers {
        set net [$register getNet]
        set inverted 0
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[dict exists $seen [$net getName]]} break
            dict set seen [$net getName] 1
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} break
            if {!$inverted} { dict set candidates [$net getName] [clock_pin_arrival $driver slow] }
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return $candidates
}

# the place of the net's pin nearest to a point, in microns
proc nearest_pin_place {net x y} {
    set least ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$least eq "" || $distance < $least} {
            set least $distance
            set place [list [expr {double($pin_x) / $::units}] [expr {double($pin_y) / $::units}]]
        }
    }
    return $place
}

# a place beside a macro's clock pins, just outside the halo of the nearest edge, in microns
proc beside_pins {inst pin_names} {
    set x 0
    set y 0
    foreach name $pin_names {
        set box [[$inst findITerm $name] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]
    set box [$inst getBBox]
    set gap [expr {round(($::macro_halo + 2.0) * $::units)}]
    set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    return [list $x $y [lmap value $nearest { expr {double($value) / $::units} }]]
}

# a macro's clock pins on a tree net behind a buffer at the net's pin nearest to them, and beyond
# macro_clock_reach also behind a driver beside the macro; returns the buffers, the lead at the slow corner,
# the pins' arrival and the most delay that the buffer adds to the net's other loads. The wire stays off
# the tree net, where it slowed the net's other loads by up to 0.06 ns, and a long one off the macro's
# pins, where 520 to 770 um of it gave 0.14 to 0.26 ns of slew at the slow corner.
proc hang_on_net {inst pin_names net_name registers} {
    set net [$::block findNet $net_name]
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { dict set others $iterm [clock_pin_arrival $iterm slow] }
    }
    lassign [beside_pins $inst $pin_names] x y beside
    set tap_place [nearest_pin_place $net $x $y]
    set distance [expr {abs([lindex $tap_place 0] - $x / $::units) + abs([lindex $tap_place 1] - $y / $::units)}]
    foreach name $pin_names { [$inst findITerm $name] connect $net }
    set loads [get_pins [lmap name $pin_names { string cat [$inst getName] / $name }]]
    set buffers {}
    if {$distance > $::macro_clock_reach} {
        set driver [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $loads -location $beside \
            -buffer_name macro_clock -net_name macro_clock]
        set buffers [list [get_full_name $driver]]
        set loads [get_pins [get_full_name $driver]/A]
    }
    set tap [insert_buffer -buffer_cell $::macro_clock_tap_buffer -load_pins $loads -location $tap_place \
        -buffer_name macro_clock_tap -net_name macro_clock_tap]
    set buffers [linsert $buffers 0 [get_full_name $tap]]
    estimate_parasitics -placement
    set pin_arrival [tcl::mathfunc::max {*}[lmap name $pin_names { clock_pin_arrival [$inst findITerm $name] slow }]]
    set lead [expr {[mean [lmap iterm $registers { clock_pin_arrival $iterm slow }]] - $pin_arrival}]
    set shift 0.0
    dict for {iterm arrival} $others {
        set shift [expr {max($shift, [clock_pin_arrival $iterm slow] - $arrival)}]
    }
    list $buffers $lead $pin_arrival $shift
}

# the tap whose buffers give the lead nearest the setting, found in a few trials: each trial's pin arrival
# against its tap's own arrival corrects the guess of the buffers' delay for the next. A tap whose other
# loads the buffer delays by more than macro_clock_shift is taken only where every trial does so.
proc hang_macro_clock {inst pin_names} {
    set registers [macro_read_registers $inst]
    if {![llength $registers]} { error "[$inst getName]: no read registers" }
    set target [expr {[mean [lmap iterm $registers { clock_pin_arrival $iterm slow }]] - $::macro_clock_lead}]
    set candidates [tap_candidates $registers]
    set delay 0.0
    set tried {}
    for {set trial 0} {$trial < $::macro_clock_trials} {incr trial} {
        set tap ""
        dict for {net_name arrival} $candidates {
            if {[dict exists $tried $net_name]} continue
            set miss [expr {abs($arrival + $delay - $target)}]
            if {$tap eq "" || $miss < $least} {
                set tap $net_name
                set least $miss
            }
        }
        if {$tap eq ""} break
        begin_trial
        lassign [hang_on_net $inst $pin_names $tap $registers] buffers lead pin_arrival shift
        end_trial -undo
        puts [format "macro clocks: %s on %s, lead %.3f ns, other loads %.3f ns later" [$inst getName] $tap $lead $shift]
        set miss [expr {abs($lead - $::macro_clock_lead)}]
        dict set tried $tap [expr {$shift > $::macro_clock_shift ? 100.0 + $shift : $miss}]
        if {$miss <= $::macro_clock_tolerance && $shift <= $::macro_clock_shift} break
        set delay [expr {$pin_arrival - [dict get $candidates $tap]}]
    }
    if {![dict size $tried]} { error "[$inst getName]: no tree net above its read registers" }
    set tap [lindex [lsort -real -stride 2 -index 1 $tried] 0]
    lassign [hang_on_net $inst $pin_names $tap $registers] buffers lead pin_arrival shift
    foreach buffer $buffers {
        set_dont_touch [list $buffer [[[[$::block findInst $buffer] findITerm X] getNet] getName]]
    }
    puts [format "macro clocks: %s behind %s on %s, %d read registers, lead %.3f ns, other loads %.3f ns later" \
        [$inst getName] [join $buffers " and "] $tap [llength $registers] $lead $shift]
}

# macro clock pins off their nets, where the settings give the macros a lead
if {[info exists macro_clock_lead]} {
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pins [macro_clock_pins $inst]
        set nets [lsort -unique [lmap iterm $pins { [$iterm getNet] getName }]]
        if {[llength $nets] != 1} { error "[$inst getName]: clock pins on [llength $nets] nets: $nets" }
        dict set macro_clocks [$inst getName] [lmap iterm $pins { [$iterm getMTerm] getName }]
        foreach iterm $pins { $iterm disconnect }
    }
    puts "macro clocks: [dict size $macro_clocks] macros off the tree while it is built"
}

# clock tree
# no buffer distance is given: with one the tree grew to 42 levels and 1 ns more insertion
clock_tree_synthesis -sink_clustering_size $cts_cluster_size

# macro clocks
if {[info exists macro_clock_lead]} {
    estimate_parasitics -placement
    dict for {name pin_names} $macro_clocks {
        hang_macro_clock [$block findInst $name] $pin_names
    }
    detailed_placement
    estimate_parasitics -placement
    write_macro_leads stdout $timing_corners
}

constrain_after_tree $::env(MODE) $::env(SDC)
estimate_parasitics -placement

# repair behind the tree: setup at the slow corner, hold at both
repair_design -cap_margin $cap_margin
repair_timing -setup {*}$setup_repair_options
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
if {[info exists macro_clock_lead]} {
    puts $report ""
    puts $report "registers alone"
    write_branch_latencies $report $timing_corners 0
    puts $report ""
    write_macro_leads $report $timing_corners
}
close $report
report_cts -out_file $report_dir/cts.txt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
