# timing setup and figures shared by the stages from the clock tree on

proc read_corner_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [timing_libs $corner] { read_liberty -corner $corner $lib }
    }
}

# port budgets follow the tree, so the constraints are read once it is built
proc constrain_after_tree {mode sdc} {
    set ::clock_tree_built 1
    read_mode_constraints $mode $sdc
    set_propagated_clock [all_clocks]

    # the macros' inputs get their hold margin as uncertainty at their clock pins
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match *CLK $name] && [$iterm getNet] ne "NULL"} { lappend pins [$inst getName]/$name }
        }
    }
    set_clock_uncertainty -hold $::macro_hold_margin [get_pins $pins]
}

# setup and hold WNS and TNS of one corner, in ns
proc corner_slacks {corner} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check side} {setup max hold min} {
        dict set figures ${check}_wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return $figures
}

proc write_slacks {channel corners} {
    puts $channel [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        set f [corner_slacks $corner]
        puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            [dict get $f setup_wns] [dict get $f setup_tns] [dict get $f hold_wns] [dict get $f hold_tns]]
    }
}

# the gate, clock mux or pad whose branch a clock pin hangs on
proc clock_branch {iterm} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
            continue
        }
        if {[string match *slgcp* $master] || [string match *mux* $master] || [[$inst getMaster] isPad]} {
            return [$inst getName]
        }
        return "$master [$inst getName]"
    }
    return "too deep"
}

# late rising-edge latency of every register and macro clock pin at each corner, by branch; macros 0
# leaves the macros out
proc write_branch_latencies {channel corners {macros 1}} {
    set sinks [all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set found {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set iterm [$::block findITerm $name]
        if {!$macros && [[[$iterm getInst] getMaster] isBlock]} continue
        set branch [clock_branch $iterm]
        foreach corner $corners {
            with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
                    dict lappend found [list $clock $branch $corner] $late
                }
            }
        }
    }
    puts $channel [format "%-8s %-28s %-6s %6s %8s %8s %8s" clock branch corner sinks "min ns" "max ns" "skew ns"]
    foreach key [lsort [dict keys $found]] {
        lassign $key clock branch corner
        set times [dict get $found $key]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $channel [format "%-8s %-28s %-6s %6d %8.3f %8.3f %8.3f" $clock $branch $corner [llength $times] $low $high [expr {$high - $low}]]
    }
}

# clock pins of a macro that are on a net
proc macro_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# flops that load a macro's read data, from its *_DOUT* pins through buffers and inverters
proc macro_read_registers {inst} {
    set front {}
    foreach iterm [$inst getITerms] {
        if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    set registers {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[$load findITerm CLK] ne "NULL"} {
                    dict set registers [$load getName] [$load findITerm CLK]
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $registers]
}

# late rising-edge arrival of the clock at a pin, as the branch table reads it
proc clock_pin_arrival {iterm corner} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $name] }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} { return $late }
    }
    error "no rising clock arrival at $name at $corner"
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# each macro's read registers against its clock pins: their mean arrival, the pins' first and last, and the lead
proc write_macro_leads {channel corners} {
    puts $channel [format "%-36s %-6s %9s %8s %8s %8s %8s" macro corner registers "mean ns" "first ns" "last ns" "lead ns"]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers [macro_read_registers $inst]
        set pins [macro_clock_pins $inst]
        if {![llength $registers] || ![llength $pins]} {
            error "[$inst getName]: [llength $registers] read registers, [llength $pins] clock pins on a net"
        }
        foreach corner $corners {
            set mean [mean [lmap iterm $registers { clock_pin_arrival $iterm $corner }]]
            set times [lmap iterm $pins { clock_pin_arrival $iterm $corner }]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            puts $channel [format "%-36s %-6s %9d %8.3f %8.3f %8.3f %8.3f" [$inst getName] $corner [llength $registers] \
                $mean $first $last [expr {$mean - $last}]]
        }
    }
}

# summary with the branch latencies, worst paths and limits of the stage
proc write_timing_reports {report_dir corners} {
    file mkdir $report_dir
    set report [open $report_dir/summary.txt w]
    write_slacks $report $corners
    puts $report ""
    write_branch_latencies $report $corners
    close $report
    foreach corner $corners {
        report_clock_skew -scenes $corner > $report_dir/skew_$corner.txt
        report_clock_latency -scenes $corner > $report_dir/latency_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap input_pins nets fanout} > $report_dir/hold_paths_$corner.txt
    }
    report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins nets fanout} > $report_dir/setup_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
    report_design_area > $report_dir/area.txt
}

# design of the stage before, both corners, with the constraints as they stand behind the tree
proc read_stage {odb} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_corner_libs $::timing_corners
    read_db $odb
    set ::block [ord::get_db_block]
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
    set_thread_count $::env(THREADS)
}

# load on each macro data output against the 64 fF of the kit's view
proc write_macro_loads {channel} {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            incr pins
            with_output_to_variable text { report_net -digits 4 [get_nets [[$iterm getNet] getName]] }
            if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> load]} { error "no load read for [$inst getName]/[[$iterm getMTerm] getName]" }
            if {$load > $worst} {
                set worst $load
                set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
            }
            if {$load > 0.064} { lappend over [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    puts $channel [format "macro data outputs: %d pins, %d over 64 fF, largest load %.1f fF at %s" $pins [llength $over] [expr {$worst * 1000}] $worst_pin]
}

# the buffer tree behind the scan_en pad: levels, buffers, and loads that are no scan enable or test enable
proc write_scan_enable_tree {channel} {
    set net ""
    foreach iterm [[[$::block findBTerm $::scan_enable_port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set net [[[$iterm getInst] findITerm p2c] getNet] }
    }
    if {$net eq ""} { error "no pad behind $::scan_enable_port" }
    set level 0
    set buffers 0
    set sinks 0
    set others {}
    set widest 0
    set front [list $net]
    while {[llength $front]} {
        incr level
        set next {}
        foreach net $front {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set master [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                    incr buffers
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {$pin eq "SCE"} {
                    incr sinks
                } else {
                    lappend others "[[$iterm getInst] getName]/$pin"
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set front $next
    }
    puts $channel "scan_en tree: $level levels, $buffers buffers and inverters, $sinks enable pins, largest fanout $widest, [llength $others] other loads [lrange $others 0 9]"
}
