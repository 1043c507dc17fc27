# clock figures of a finished layout at one corner, for clock_limits.py to judge
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/checks.tcl
source [file dirname [info script]]/../flow/timing.tcl

set corner $::env(CORNER)
set layout $::env(LAYOUT_DB)
set report_path $::env(REPORT)
if {![file exists $layout]} { error "no layout at $layout" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_corner_libs [list $corner]
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
constrain_after_tree $::env(MODE) $::env(SDC)

# parasitics: the final stage's own file, else extraction of the routed wires, else the placement estimate
set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    set options [expr {[info exists ::env(CLOCK_EXTRACT_OPTIONS)] ? $::env(CLOCK_EXTRACT_OPTIONS) : ""}]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$options

    # the timer sees extracted wires only once they are read back from a file
    set spef_copy [file rootname $report_path].spef
    write_spef $spef_copy
    read_spef $spef_copy
    set parasitics "extracted from the routed wires, nominal rules"
} else {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open $report_path w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"

set gates {}
foreach inst [$block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
puts $report "clock_gates [llength $gates] [lsort $gates]"

# with CLOCK_LEADS set, the branches hold the registers alone, and each macro's clock pins are timed
# against its read registers
set leads [expr {[info exists ::env(CLOCK_LEADS)] && $::env(CLOCK_LEADS) eq "1"}]
puts $report "branch_latencies"
write_branch_latencies $report [list $corner] [expr {!$leads}]
puts $report "end"
if {$leads} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    puts $report "macros [llength $macros] [lsort $macros]"
    puts $report "macro_leads"
    write_macro_leads $report [list $corner]
    puts $report "end"
}

# early and late arrival of a clock edge at a pin, after the edge itself, from the timer's own report
proc edge_arrival {pin clock edge transition} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [expr {1e9 * [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]
    with_output_to_variable text { report_arrival -scene $::corner -digits 6 $pin }
    set pattern [format {^\(%s %s\).* %s (-?[0-9.]+):(-?[0-9.]+)} $clock [expr {$edge eq "rise" ? "\\^" : "v"}] \
        [expr {$transition eq "rise" ? "r" : "f"}]]
    foreach line [split $text \n] {
        if {[regexp $pattern $line -> early late]} { return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]] }
    }
    error "no $edge arrival of $clock at [get_full_name $pin]"
}

# forwarded clock at its pin, and the core clock at the registers that launch its data
set forwarded $forwarded_clock_port
set core_clock clk
set rise [edge_arrival [get_ports $forwarded] $forwarded rise rise]
set fall [edge_arrival [get_ports $forwarded] $forwarded fall fall]
puts $report [format "forwarded %s rise %.6f %.6f fall %.6f %.6f" $forwarded {*}$rise {*}$fall]

set data_ports {}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "" && [get_name $clock] eq $forwarded} { lappend data_ports $port }
    }
}

# the register behind an output port, through its pad and any buffers or delay cells
proc launching_register {port} {
    set net ""
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set pad_input [[$iterm getInst] findITerm c2p]
        if {$pad_input ne "NULL"} { set net [$pad_input getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { error "$port: no output pad" }
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "$port: nothing drives [$net getName]" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "$port: no register behind [$inst getName]" }
        set net [$input getNet]
    }
    error "$port: no register within 64 cells"
}

set launches {}
foreach port $data_ports {
    set register [launching_register [get_full_name $port]]
    lappend launches [lindex [edge_arrival [get_pins [$register getName]/CLK] $core_clock rise rise] 1]
}
if {![llength $launches]} { error "no register launches the data of $forwarded" }
puts $report [format "launch %s %d %d %.6f %.6f" $forwarded [llength $data_ports] [llength $launches] \
    [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]]

close $report
puts "clock figures at $corner written to $report_path, parasitics $parasitics"
