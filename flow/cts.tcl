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
            if {[regexp {^sg13g2_s?lgcp_} $master]} {
                # the branch's clock gate: the macros' own root on its output is the highest gated node
                set gate [[$driver getInst] getName]
                if {[dict exists $::macro_roots $gate]} {
                    set root [dict get $::macro_roots $gate]
                    dict set candidates [[[$root findITerm X] getNet] getName] [clock_pin_arrival [$root findITerm X] slow]
                }
                break
            }
            if {![regexp {^sg13g2_(buf|inv)_} $master]} break
            # a tap inside a branch delay would shift the whole branch
            if {!$inverted && ![string match branch_delay* [[$driver getInst] getName]]} {
                dict set candidates [$net getName] [clock_pin_arrival $driver slow]
            }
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
proc hang_on_net {inst pin_names net_name registers {trims 0}} {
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
    # buffers that trim the lead stand in front of the tap buffer, beside it
    for {set trim 0} {$trim < $trims} {incr trim} {
        set buffer [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins [lindex $buffers 0]/A] \
            -location $tap_place -buffer_name macro_clock_trim -net_name macro_clock_trim]
        set buffers [linsert $buffers 0 [get_full_name $buffer]]
    }
    estimate_parasitics -placement
    set pin_arrival [tcl::mathfunc::max {*}[lmap name $pin_names { clock_pin_arrival [$inst findITerm $name] slow }]]
    set lead [expr {[mean [lmap iterm $registers { clock_pin_arrival $iterm slow }]] - $pin_arrival}]
    set shift 0.0
    if {[is_macro_root $net_name]} { set others {} }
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
    set leads {}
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
        dict set leads $tap $lead
        if {$miss <= $::macro_clock_tolerance && $shift <= $::macro_clock_shift} break
        set delay [expr {$pin_arrival - [dict get $candidates $tap]}]
    }
    if {![dict size $tried]} { error "[$inst getName]: no tree net above its read registers" }
    set tap [lindex [lsort -real -stride 2 -index 1 $tried] 0]

    # a tap whose lead is too long gets buffers in front of its own, about 0.13 ns each, while they
    # bring it nearer the setting
    set trims 0
    set best [dict get $tried $tap]
    dict for {candidate miss} $tried {
        if {$miss >= 100.0 || [dict get $leads $candidate] <= $::macro_clock_lead + $::macro_clock_tolerance} continue
        for {set count 1} {$count <= $::macro_clock_trims} {incr count} {
            begin_trial
            lassign [hang_on_net $inst $pin_names $candidate $registers $count] buffers lead pin_arrival shift
            end_trial -undo
            puts [format "macro clocks: %s on %s with %d more buffers, lead %.3f ns" [$inst getName] $candidate $count $lead]
            set miss [expr {abs($lead - $::macro_clock_lead)}]
            if {$miss < $best} {
                set best $miss
                set tap $candidate
                set trims $count
            }
            if {$lead < $::macro_clock_lead} break
        }
    }
    lassign [hang_on_net $inst $pin_names $tap $registers $trims] buffers lead pin_arrival shift
    foreach buffer $buffers {
        set_dont_touch [list $buffer [[[[$::block findInst $buffer] findITerm X] getNet] getName]]
    }
    puts [format "macro clocks: %s behind %s on %s, %d read registers, lead %.3f ns, other loads %.3f ns later" \
        [$inst getName] [join $buffers " and "] $tap [llength $registers] $lead $shift]
}

# the driver of a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# whether a net is the output of a macro root buffer
set macro_roots {}
proc is_macro_root {net_name} {
    dict for {gate root} $::macro_roots {
        if {[[[$root findITerm X] getNet] getName] eq $net_name} { return 1 }
    }
    return 0
}

# the clock gates on the core clock
proc core_clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {![string match *slgcp* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
        with_output_to_variable text { report_arrival -scene slow [get_pins [$inst getName]/CLK] }
        if {[regexp -line {^\(clk \^\)} $text]} { lappend gates $inst }
    }
    return $gates
}

# a chain of the branch delay's buffers in front of some load pins, placed at a point in microns
proc delay_chain {loads x y} {
    foreach cell [lreverse $::branch_delay_buffers] {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name branch_delay -net_name branch_delay]
        set loads [get_pins [get_full_name $buffer]/A]
    }
    incr ::branch_delays
}

# whether every sink below a clock net is a register clock pin, through buffers and inverters alone
proc registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
            if {[$out getNet] eq "NULL" || ![registers_only [$out getNet]]} { return 0 }
        } elseif {[string match *gcp* $master] || [$inst findITerm CLK] eq "NULL"
                  || [$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
            return 0
        }
    }
    return 1
}

# the same delay below every node of the core clock where the macros do not hang: between each clock
# gate and its tree, and above each highest subtree of the root branch that holds registers alone. A
# branch whose read registers a macro leads gets a root buffer on its gate's output, above the delay,
# for the macros to hang on. The registers keep their balance, and the macros can then lead them by
# more than a shallow branch is deep.
proc delay_branches {macros} {
    set ::branch_delays 0
    set led {}
    dict for {name pin_names} $macros {
        lappend led [clock_branch [lindex [macro_read_registers [$::block findInst $name]] 0]]
    }
    set root_net ""
    foreach gate [core_clock_gates] {
        set net [[$gate findITerm GCLK] getNet]
        set loads [get_pins [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        lassign [$gate getLocation] x y
        delay_chain $loads [expr {double($x) / $::units}] [expr {double($y) / $::units}]
        if {[$gate getName] in $led} {
            set root [odb::dbInst_create $::block [[ord::get_db] findMaster $::macro_root_buffer] macro_root_[incr ::macro_root_count]]
            set root_output [odb::dbNet_create $::block macro_root_net_$::macro_root_count]
            $root_output setSigType CLOCK
            [$root findITerm A] connect $net
            [$root findITerm X] connect $root_output
            $root setLocation $x $y
            $root setPlacementStatus PLACED
            dict set ::macro_roots [$gate getName] $root
        }
        set root_net [[$gate findITerm CLK] getNet]
    }
    # the root branch: up from a gate's clock pin to the net that the pad drives
    while {1} {
        set driver [net_driver $root_net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
        set root_net [[[$driver getInst] findITerm A] getNet]
    }
    set front [list $root_net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
                set out [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
                if {$out eq "NULL"} continue
                if {[registers_only $out]} {
                    lassign [$inst getLocation] x y
                    delay_chain [get_pins [$inst getName]/A] [expr {double($x) / $::units}] [expr {double($y) / $::units}]
                } else {
                    lappend next $out
                }
            }
        }
        set front $next
    }
    puts "branch delays: $::branch_delays chains of [llength $::branch_delay_buffers] buffers, [dict size $::macro_roots] macro roots"
}

# whether every way between two points, in database units, has to climb past a macro from edge to edge:
# the macros close Metal2 to Metal4, so a clock wire crosses them along x on Metal5 alone, and one that
# must pass them along y runs round their ends
proc across_macros {boxes x1 y1 x2 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set spans {}
    foreach box $boxes {
        if {[$box yMin] >= $low && [$box yMax] <= $high} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    set covered [expr {min($x1, $x2)}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $covered} break
        set covered [expr {max($covered, $right)}]
    }
    expr {[llength $spans] > 0 && $covered >= max($x1, $x2)}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# leaf buffers across a macro from their driver move to the net of another child of the driver's parent,
# on their own side and under the fanout limit, the one whose other loads they delay least, where that
# shifts those loads and the leaf's registers by at most the shift at the slow corner
proc move_leaves_off_macros {fanout limit} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    estimate_parasitics -placement
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set registers [net_loads $output]
        set leaf [llength $registers]
        foreach iterm $registers {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] || [$load findITerm CLK] eq "NULL"
                || [$iterm getMTerm] ne [[$load findITerm CLK] getMTerm]} { set leaf 0 }
        }
        if {!$leaf} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        set parent [net_driver $net]
        if {$parent eq "" || [$net isDoNotTouch] || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lassign [[$parent getInst] getLocation] parent_x parent_y
        if {![across_macros $boxes $x $y $parent_x $parent_y]} continue
        set arrival [clock_pin_arrival [lindex $registers 0] slow]
        set best ""
        foreach sibling [net_loads [[[$parent getInst] findITerm A] getNet]] {
            set other [$sibling getInst]
            if {$other eq [$parent getInst] || ![string match sg13g2_buf_* [[$other getMaster] getName]]} continue
            set candidate [[$other findITerm X] getNet]
            if {$candidate eq "NULL" || [$candidate isDoNotTouch] || [llength [net_loads $candidate]] >= $fanout} continue
            lassign [$other getLocation] other_x other_y
            if {[across_macros $boxes $x $y $other_x $other_y]} continue
            set others {}
            foreach iterm [net_loads $candidate] { dict set others $iterm [clock_pin_arrival $iterm slow] }
            $input disconnect
            $input connect $candidate
            estimate_parasitics -placement
            set shift 0.0
            dict for {iterm before} $others {
                set shift [expr {max($shift, [clock_pin_arrival $iterm slow] - $before)}]
            }
            set change [expr {[clock_pin_arrival [lindex $registers 0] slow] - $arrival}]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            puts [format "clock leaves: %s on %s, other loads %.3f ns later, registers %+.3f ns" [$inst getName] \
                [$candidate getName] $shift $change]
            if {$shift > $limit || abs($change) > $limit} continue
            if {$best eq "" || $shift < [lindex $best 0]} { set best [list $shift $candidate] }
        }
        if {$best eq ""} {
            puts "clock leaves: [$inst getName] stays across a macro from [[$parent getInst] getName]"
            continue
        }
        $input disconnect
        $input connect [lindex $best 1]
        incr moved
        puts "clock leaves: [$inst getName] from [$net getName] across a macro to [[lindex $best 1] getName]"
    }
    estimate_parasitics -placement
    puts "clock leaves: $moved leaf buffers moved to their side of a macro"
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

# leaves across a macro from their driver
if {[info exists clock_leaf_shift]} {
    move_leaves_off_macros $clock_leaf_fanout $clock_leaf_shift
}

# macro clocks
if {[info exists macro_clock_lead]} {
    if {[info exists branch_delay_buffers]} {
        set macro_root_count 0
        delay_branches $macro_clocks
        detailed_placement
    }
    estimate_parasitics -placement
    puts "registers alone, before the macros hang"
    write_branch_latencies stdout $timing_corners 0
    dict for {name pin_names} $macro_clocks {
        hang_macro_clock [$block findInst $name] $pin_names
    }
    detailed_placement
    estimate_parasitics -placement
    write_macro_leads stdout $timing_corners
}

# registers that clustering hung on a leaf further away than the reach (um) move to the nearest leaf net
# of their branch, on the same edge, that drives fewer registers than the fanout limit: a read register
# kept at its macro's pins had been clustered with pipeline flops 367 um away, where its clock edge was
# slow, and the copy of the leaf driver that mended it came 0.045 ns late
proc rehang_far_registers {reach fanout} {
    set leaves {}
    set sinks [all_registers -clock_pins]
    foreach pin $sinks {
        set iterm [$::block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        if {[catch {clock_pin_arrival $driver slow}] || [$net isDoNotTouch]} continue
        dict set leaves [$net getName] [list $net [$driver getInst] [clock_branch $driver]]
    }
    set moved 0
    foreach pin $sinks {
        set iterm [$::block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        if {[[[$iterm getInst] getMaster] isBlock] || [$net isDoNotTouch]} continue
        if {![dict exists $leaves [$net getName]]} continue
        lassign [dict get $leaves [$net getName]] - driver branch
        lassign [[$iterm getInst] getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $::units} continue
        set best ""
        set nearest ""
        dict for {name leaf} $leaves {
            lassign $leaf other other_driver other_branch
            if {$other_branch ne $branch || $other eq $net} continue
            lassign [$other_driver getLocation] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $other $other_driver] }
            if {[llength [$other getITerms]] - 1 >= $fanout} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
        }
        if {$best ne "" && [lindex $best 0] <= $reach * $::units} {
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr moved
            puts [format "clock leaves: %s from %s to %s, %.0f um from its driver" [get_full_name $pin] [$net getName] \
                [[lindex $best 1] getName] [expr {double([lindex $best 0]) / $::units}]]
            continue
        }
        # every leaf within reach is full: a copy of the nearest leaf's driver, on the same parent net,
        # drives the register alone
        if {$nearest eq "" || [lindex $nearest 0] > $reach * $::units} continue
        lassign $nearest distance other other_driver
        set input [$other_driver findITerm A]
        set parent [$input getNet]
        if {[llength [$parent getITerms]] - 1 >= $fanout} continue
        set copy [odb::dbInst_create $::block [$other_driver getMaster] clock_leaf_[incr ::clock_leaf_copies]]
        set copy_net [odb::dbNet_create $::block clock_leaf_net_$::clock_leaf_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        set output [$other_driver findITerm [expr {[$other_driver findITerm X] ne "NULL" ? "X" : "Y"}]]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        lassign [$other_driver getLocation] other_x other_y
        $copy setLocation [expr {($x + $other_x) / 2}] [expr {($y + $other_y) / 2}]
        $copy setPlacementStatus PLACED
        incr moved
        puts [format "clock leaves: %s from %s to a copy of %s on %s, %.0f um from it" [get_full_name $pin] \
            [$net getName] [$other_driver getName] [$parent getName] [expr {double($distance) / $::units}]]
    }
    puts "clock leaves: $moved registers moved to a nearer leaf"
}
set clock_leaf_copies 0
if {[info exists clock_leaf_reach]} {
    estimate_parasitics -placement
    rehang_far_registers $clock_leaf_reach $clock_leaf_fanout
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
