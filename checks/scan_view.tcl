# scan chain order of a finished layout, traced pin by pin from each scan_in port to its scan_out port
source [file dirname [info script]]/../flow/settings.tcl

set layout $::env(SCAN_DB)
set view_path $::env(SCAN_VIEW)
set spare_pattern $::env(SCAN_SPARES)
if {![file exists $layout]} { error "no layout at $layout" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $layout
set block [ord::get_db_block]

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "scan view: $text"
}

# cells that pass a scan or clock signal on unchanged, and those that invert it
set passing {sg13g2_buf_* sg13g2_dlygate*}
set inverting {sg13g2_inv_*}
proc master_kind {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::passing { if {[string match $pattern $master]} { return pass } }
    foreach pattern $::inverting { if {[string match $pattern $master]} { return invert } }
    if {[[$inst getMaster] isPad]} { return pad }
    return other
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    return ""
}

# scan loads of a net through buffers and inverters: SCD pins and scan-out gate inputs, each as
# the instance, its pin and the inversions on the way
proc scan_targets {net inversions depth} {
    set found {}
    if {$depth > 64} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst]} {
            if {$pin eq "SCD"} { lappend found [list $inst $iterm $inversions] }
            continue
        }
        if {[string match $::scan_out_gate_pattern [$inst getName]]} {
            lappend found [list $inst $iterm $inversions]
            continue
        }
        set kind [master_kind $inst]
        if {$kind ni {pass invert}} continue
        set out [output_iterm $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        set step [expr {$kind eq "invert"}]
        lappend found {*}[scan_targets [$out getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
    }
    return $found
}

proc buffered_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set kind [master_kind [$driver getInst]]
        if {$kind ni {pass invert}} break
        if {$kind eq "invert"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $inversions
}

# a mux select that test_mode drives through buffers or pairs of inverters
proc test_select {net} {
    lassign [buffered_source $net] source inversions
    expr {$source eq $::test_net && $inversions % 2 == 0}
}

# the edge that clocks a flop in test mode: back from CLK through the tree, the clock gates and the
# test side of the clock muxes to the clk pad, counting inversions
set test_pad [pad_of_port test_mode]
if {$test_pad eq ""} { error "no pad behind test_mode" }
set test_net [[$test_pad findITerm p2c] getNet]
proc clock_edge {inst} {
    set iterm [$inst findITerm CLK]
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list open ""] }
        set driver [driver_iterm $net]
        if {$driver eq ""} { return [list open [$net getName]] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob -- [master_kind $cell] {
            pass { set iterm [$cell findITerm A] }
            invert {
                incr inversions
                set iterm [$cell findITerm A]
            }
            pad {
                set ports [lmap bterm [[[$cell findITerm pad] getNet] getBTerms] { $bterm getName }]
                if {$ports ne "clk"} { return [list unknown "from $ports"] }
                return [list [expr {$inversions % 2 ? "fall" : "rise"}] ""]
            }
            default {
                if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
                    set iterm [$cell findITerm CLK]
                } elseif {[string match sg13g2_mux2_* $master] && [test_select [[$cell findITerm S] getNet]]} {
                    set iterm [$cell findITerm A1]
                } else {
                    return [list unknown "through $master [$cell getName]"]
                }
            }
        }
    }
    return [list unknown "more than 200 cells deep"]
}

# chains
set gates {}
foreach inst [$block getInsts] {
    if {[string match $scan_out_gate_pattern [$inst getName]]} { lappend gates [$inst getName] }
}
if {[llength $gates] != $scan_chain_count} {
    fault "[llength $gates] scan-out gates for $scan_chain_count chains"
}

set chains {}
set seen {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port "$scan_in_port\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set pad [pad_of_port $in_port]
    if {$pad eq ""} {
        fault "chain $chain: no pad behind $in_port"
        lappend chains [list {} 0]
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set flops {}
    set polarity 0
    set end ""
    while {1} {
        set targets [scan_targets $net 0 0]
        if {[llength $targets] != 1} {
            set from [expr {[llength $flops] ? [[lindex $flops end 0] getName] : $in_port}]
            fault "chain $chain: [llength $targets] scan loads after $from, at position [llength $flops]"
            break
        }
        lassign [lindex $targets 0] inst end_pin inversions
        set polarity [expr {($polarity + $inversions) % 2}]
        if {![is_scan_flop $inst]} {
            set end $inst
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            fault "chain $chain: [$inst getName] is reached twice"
            break
        }
        dict set seen [$inst getName] 1
        lappend flops [list $inst $polarity]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain: [$inst getName] has no Q net"
            break
        }
    }

    # the gate at the end passes the chain to its own port when test_mode is high
    if {$end ne ""} {
        foreach iterm [$end getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $end_pin} continue
            lassign [buffered_source [$iterm getNet]] source inversions
            if {$source ne $::test_net || $inversions % 2} {
                set driver [expr {$source eq "NULL" ? "" : [driver_iterm $source]}]
                if {$driver ne ""} {
                    set what "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
                } else {
                    set what "net [expr {$source eq "NULL" ? "none" : [$source getName]}]"
                }
                fault "chain $chain: input [[$iterm getMTerm] getName] of [$end getName] comes from $what, not from test_mode"
            }
        }
        set reached {}
        foreach iterm [[[output_iterm $end] getNet] getITerms] {
            set cell [$iterm getInst]
            if {[[$cell getMaster] isPad] && [$iterm isInputSignal]} {
                foreach bterm [[[$cell findITerm pad] getNet] getBTerms] { lappend reached [$bterm getName] }
            }
        }
        if {$reached ne [list $out_port]} {
            fault "chain $chain ends on [$end getName], which drives [expr {[llength $reached] ? $reached : "no port"}], not $out_port"
        }
    }
    lappend chains [list $flops $polarity]
}

# spare flops stay off the chains while their scan input is tied off; one whose scan input has
# another driver has been stitched in, and must be on a chain like any other flop
proc stitched {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} { return 0 }
    set source [lindex [buffered_source $net] 0]
    if {$source eq "NULL"} { return 0 }
    set driver [driver_iterm $source]
    expr {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[string match $spare_pattern [$inst getName]] && ![stitched $inst]} continue
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} { fault "[$inst getName] is on no chain" }
}

# one line a flop from scan_in, position 0, to scan_out
set lines {}
set chain 0
foreach entry $chains {
    set position 0
    foreach pair [lindex $entry 0] {
        lassign $pair inst polarity
        lassign [clock_edge $inst] edge why
        if {$edge ni {rise fall}} { fault "chain $chain: [$inst getName] is clocked $edge $why" }
        lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $edge $polarity"
        incr position
    }
    incr chain
}

# written whole or not at all, so that a stopped run leaves no view behind
set partial $view_path.partial
set view [open $partial w]
puts $view "# scan chains of [$block getName] from [file tail $layout], from scan_in (position 0) to scan_out"
set chain 0
foreach entry $chains {
    lassign $entry flops polarity
    puts $view "# chain $chain: $scan_in_port\[$chain\] to scan_out\[$chain\], [llength $flops] flops, [expr {$polarity ? "inverted" : "not inverted"}] at scan_out"
    incr chain
}
foreach text $faults { puts $view "# fault: $text" }
puts $view "# chain position instance edge inverted: edge is that of clk at the flop with test_mode high, inverted the polarity from scan_in"
foreach line $lines { puts $view $line }
puts $view "# end"
close $view
file rename -force $partial $view_path

puts "scan view: $scan_flops scan flops, chains [lmap entry $chains { llength [lindex $entry 0] }], [llength $faults] faults, written to $view_path"
if {[llength $faults]} { error "scan view: [llength $faults] faults, the first: [lindex $faults 0]" }
