source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_stage $in_dir/atyrau_fdeq.odb
constrain_after_tree $::env(MODE) $::env(SDC)
set units [$block getDbUnitsPerMicron]
set report [open $report_dir/eco.txt w]

# truth tables
# a net's function is a bit mask over every assignment of the leaf nets, so two nets are equal
# exactly when their masks are
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc cell_function {master pin} {
    global cell_functions
    if {![info exists cell_functions($master/$pin)]} {
        set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        if {$text eq ""} { error "no function for $master/$pin" }
        set cell_functions($master/$pin) [string map {! ~ * & + |} $text]
    }
    return $cell_functions($master/$pin)
}

# the function of a net over the leaves, or "" where it also depends on another register or port
proc net_function {net} {
    global leaf_value full memo
    set name [$net getName]
    if {[info exists leaf_value($name)]} { return $leaf_value($name) }
    if {[info exists memo($name)]} { return $memo($name) }
    set memo($name) ""
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch [$master getName] {
        sg13g2_tielo { return [set memo($name) 0] }
        sg13g2_tiehi { return [set memo($name) $full] }
    }
    if {[$master isSequential] || [$master isBlock] || [$master isPad]} { return "" }
    set text [cell_function [$master getName] [[$driver getMTerm] getName]]
    set values {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set value [net_function [$iterm getNet]]
        if {$value eq ""} { return "" }
        dict set values [[$iterm getMTerm] getName] $value
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {[dict get $values \1]}]
    return [set memo($name) [expr "([subst $expression]) & $full"]]
}

proc set_leaves {nets} {
    global leaf_value full memo
    array unset leaf_value
    array unset memo
    set count [llength $nets]
    set full [expr {(1 << (1 << $count)) - 1}]
    set index 0
    foreach net $nets {
        set mask 0
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {($row >> $index) & 1} { set mask [expr {$mask | (1 << $row)}] }
        }
        set leaf_value([$net getName]) $mask
        incr index
    }
}

proc leaf {net} {
    global leaf_value
    return $leaf_value([$net getName])
}

# nets of the logic cone behind a net, up to the registers
proc cone_nets {start} {
    set seen [dict create]
    set front [list $start]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] $net
            set driver [driver_of $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set front $next
    }
    return [dict values $seen]
}

# the net of the cone behind start whose function is target; complement picks the inverse
proc net_with_function {start target complement} {
    global full
    if {$complement} { set target [expr {$full ^ $target}] }
    set found {}
    foreach net [cone_nets $start] {
        if {[net_function $net] eq $target} { lappend found $net }
    }
    if {![llength $found]} { error "no net with the function sought behind [$start getName]" }
    # the least loaded one, so that the new load costs least
    return [lindex [lsort -command {apply {{a b} { expr {[loads_of $a] - [loads_of $b]} }}} $found] 0]
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no register $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# register file and its nearest spare group
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_core.u_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set regs_x [expr {$sum_x / $count}]
set regs_y [expr {$sum_y / $count}]

# a group whose every input is still tied low
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
set best ""
dict for {group insts} $groups {
    set free 1
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match spare_* [[$iterm getNet] getName]]} { set free 0 }
        }
    }
    if {!$free} continue
    set gap ""
    foreach inst $insts {
        if {[string match *_flop_* [$inst getName]]} { set gap [distance $inst $regs_x $regs_y] }
    }
    if {$gap eq ""} continue
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $group] }
}
lassign $best gap group
set spare [dict create]
foreach inst [dict get $groups $group] {
    regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict lappend spare $kind $inst
}
puts $report [format "register file: %d registers around (%.1f, %.1f) um; spare group %s, %.1f um away" \
    $count [expr {double($regs_x) / $units}] [expr {double($regs_y) / $units}] $group [expr {double($gap) / $units}]]

proc take {kind} {
    global spare
    set insts [dict get $spare $kind]
    if {![llength $insts]} { error "spare group has no $kind left" }
    dict set spare $kind [lrange $insts 1 end]
    set inst [lindex $insts 0]
    $inst setDoNotTouch 0
    return $inst
}

# registers of revision A beside the new bit
set cap_reset [register {u_core.u_regs.cap_soft_reset$_DFFE_PN0P_}]
set irq_reg [register {u_core.u_regs.irq$_DFF_PN0_}]
set read_data_0 [register {u_core.u_regs.read_data[0]$_DFFE_PN0P_}]
set read_data_2 [register {u_core.u_regs.read_data[2]$_DFFE_PN0P_}]
set write_data_2 [pin_net [register {u_core.u_regs.u_slave.write_data[2]$_DFFE_PN0P_}] Q]
proc q_net {name} { return [pin_net [register $name] Q] }

# CTRL write strobe, from the cone of CAP_RST's hold logic
set write_leaves [list [q_net {u_core.u_regs.u_request_sync.q[0]$_DFF_PN0_}] [q_net {u_core.u_regs.write_seen$_DFF_PN0_}]]
for {set bit 0} {$bit < 7} {incr bit} { lappend write_leaves [q_net "u_core.u_regs.u_slave.write_addr\[$bit\]\$_DFFE_PN0P_"] }
set_leaves $write_leaves
set target [expr {[leaf [lindex $write_leaves 0]] ^ [leaf [lindex $write_leaves 1]]}]
set target [expr {$target & [leaf [lindex $write_leaves 2]]}]
foreach net [lrange $write_leaves 3 end] { set target [expr {$target & ~[leaf $net] & $full}] }
set write_ctrl [net_with_function [pin_net $cap_reset D] $target 0]

# read strobe, and the ID and CTRL address decodes, from the read word's load logic
set read_leaves [list [q_net {u_core.u_regs.u_request_sync.q[1]$_DFF_PN0_}] [q_net {u_core.u_regs.read_seen$_DFF_PN0_}]]
set_leaves $read_leaves
set target [expr {[leaf [lindex $read_leaves 0]] ^ [leaf [lindex $read_leaves 1]]}]
set read_strobe [net_with_function [pin_net $read_data_0 D] $target 0]
set read_strobe_n [net_with_function [pin_net $read_data_0 D] $target 1]

set address {}
for {set bit 0} {$bit < 7} {incr bit} { lappend address [q_net "u_core.u_regs.u_slave.read_addr\[$bit\]\$_DFFE_PN0P_"] }
set_leaves $address
set upper $full
foreach net [lrange $address 1 end] { set upper [expr {$upper & ~[leaf $net] & $full}] }
set id_target [expr {$upper & ~[leaf [lindex $address 0]] & $full}]
set ctrl_target [expr {$upper & [leaf [lindex $address 0]]}]
set decodes {}
foreach bit {0 1 2 5 6 7 8} { lappend decodes [pin_net [register "u_core.u_regs.read_data\[$bit\]\$_DFFE_PN0P_"] D] }
proc decode_net {target} {
    foreach start $::decodes {
        if {![catch {net_with_function $start $target 0} net]} { return $net }
    }
    error "no read decode found"
}
set read_id [decode_net $id_target]
set read_ctrl [decode_net $ctrl_target]

# nets that the new logic takes over
set irq_next_old [pin_net $irq_reg D]
set read_next_0_old [pin_net $read_data_0 D]
set read_next_2_old [pin_net $read_data_2 D]
foreach {label net} [list "CTRL write strobe" $write_ctrl "read strobe" $read_strobe "read strobe, inverted" $read_strobe_n \
        "ID read decode" $read_id "CTRL read decode" $read_ctrl "write data bit 2" $write_data_2 "irq next state" $irq_next_old \
        "read word bit 0 next state" $read_next_0_old "read word bit 2 next state" $read_next_2_old] {
    puts $report [format "%-28s %s (%d loads)" $label [$net getName] [loads_of $net]]
}

# clock, reset and scan enable
# each joins the nearest net of its kind that has a load to spare under the library's fanout limit of 8
set max_fanout 8
set flop [take flop]
lassign [$flop getLocation] flop_x flop_y
proc nearest_net {nets} {
    global flop_x flop_y max_fanout
    set best ""
    foreach net [lsort -unique $nets] {
        if {[loads_of $net] >= $max_fanout} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set gap [distance [$driver getInst] $flop_x $flop_y]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {$best eq ""} { error "no net with a load to spare" }
    return [lindex $best 1]
}

# clock leaves of the register file's branch
set branch [clock_branch [$cap_reset findITerm CLK]]
set leaves {}
set resets {}
foreach inst [$block getInsts] {
    if {![string match u_core.u_regs.* [$inst getName]] || [string match u_core.u_regs.u_slave.* [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    if {[clock_branch [$inst findITerm CLK]] ne $branch} continue
    lappend leaves [pin_net $inst CLK]
    lappend resets [pin_net $inst RESET_B]
}
set clock_net [nearest_net $leaves]
set reset_net [nearest_net $resets]

# scan: the new flop goes ahead of a register on the same clock leaf
set next_in_chain ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![[$inst getMaster] isSequential]} continue
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || [string match spare_* [$scan_in getName]]} continue
    set driver [driver_of $scan_in]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} continue
    if {$next_in_chain eq "" || [distance $inst $flop_x $flop_y] < [distance $next_in_chain $flop_x $flop_y]} { set next_in_chain $inst }
}
if {$next_in_chain eq ""} { error "no register of [$clock_net getName] takes its scan input from a register" }
set scan_in [pin_net $next_in_chain SCD]
set enables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend enables [$iterm getNet] }
}
set scan_enable [nearest_net $enables]
foreach {label net} [list "clock leaf" $clock_net "chip reset" $reset_net "scan input" $scan_in "scan enable" $scan_enable] {
    puts $report [format "%-28s %s (%d loads)" $label [$net getName] [loads_of $net]]
}
puts $report "scan: [$flop getName] goes ahead of [$next_in_chain getName]"

# the edits
set touched [dict create]
proc wire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

set irq_low [new_net u_core.u_regs.irq_low]
set irq_low_next [new_net u_core.u_regs.irq_low_next]
set irq_next [new_net u_core.u_regs.irq_next]
set read_next_0 [new_net u_core.u_regs.read_next_0]
set read_next_0_n [new_net u_core.u_regs.read_next_0_n]
set read_next_2 [new_net u_core.u_regs.read_next_2]
set read_next_2_n [new_net u_core.u_regs.read_next_2_n]
set ctrl_low_n [new_net u_core.u_regs.read_ctrl_low_n]
set ctrl_low_read [new_net u_core.u_regs.read_ctrl_low]

# IRQ_LOW register, written with CTRL
wire $flop CLK $clock_net
wire $flop RESET_B $reset_net
wire $flop D $irq_low_next
wire $flop Q $irq_low
set select [take mux2]
wire $select S $write_ctrl
wire $select A0 $irq_low
wire $select A1 $write_data_2
wire $select X $irq_low_next

# irq inverted while IRQ_LOW is set
set invert [take xor2]
wire $invert A $irq_next_old
wire $invert B $irq_low
wire $invert X $irq_next
wire $irq_reg D $irq_next

# ID bit 0 reads 1
set gate [take a21oi]
wire $gate A1 $read_strobe
wire $gate A2 $read_id
wire $gate B1 $read_next_0_old
wire $gate Y $read_next_0_n
set gate [take inv]
wire $gate A $read_next_0_n
wire $gate Y $read_next_0
wire $read_data_0 D $read_next_0

# CTRL bit 2 reads IRQ_LOW
set gate [take nand2]
wire $gate A $read_ctrl
wire $gate B $irq_low
wire $gate Y $ctrl_low_n
set gate [take nor2]
wire $gate A $read_strobe_n
wire $gate B $ctrl_low_n
wire $gate Y $ctrl_low_read
set gate [take nor2]
wire $gate A $read_next_2_old
wire $gate B $ctrl_low_read
wire $gate Y $read_next_2_n
set gate [take inv]
wire $gate A $read_next_2_n
wire $gate Y $read_next_2
wire $read_data_2 D $read_next_2

# scan chain through the new register
wire $flop SCD $scan_in
wire $flop SCE $scan_enable
wire $next_in_chain SCD $irq_low

# the next-state functions, over the nets they were built from
set_leaves [list $irq_next_old $irq_low]
if {[net_function $irq_next] != ([leaf $irq_next_old] ^ [leaf $irq_low])} { error "irq next state is wrong" }
set_leaves [list $write_ctrl $write_data_2 $irq_low]
set expected [expr {([leaf $write_ctrl] & [leaf $write_data_2]) | (~[leaf $write_ctrl] & [leaf $irq_low] & $full)}]
if {[net_function $irq_low_next] != $expected} { error "IRQ_LOW next state is wrong" }
set_leaves [list $read_next_0_old $read_strobe $read_id]
if {[net_function $read_next_0] != ([leaf $read_next_0_old] | ([leaf $read_strobe] & [leaf $read_id]))} { error "read bit 0 is wrong" }
set_leaves [list $read_next_2_old $read_strobe_n $read_ctrl $irq_low]
set expected [expr {[leaf $read_next_2_old] | (~[leaf $read_strobe_n] & [leaf $read_ctrl] & [leaf $irq_low] & $full)}]
if {[net_function $read_next_2] != $expected} { error "read bit 2 is wrong" }

# spare inputs left on the tie nets; a tie net with no load left loses its wire
set used {}
foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]]} continue
    set tied 0
    set connected 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        incr connected
        if {[string match spare_* [[$iterm getNet] getName]]} { incr tied }
    }
    if {$connected && !$tied} {
        lappend used $inst
        lassign [$inst getLocation] x y
        puts $report [format "spare used: %-24s %-18s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}

# rerouting
# every net whose pins changed loses its wire and is routed again, the rest keep theirs
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental

# the tie nets stay untouchable for later repairs
dict for {name net} $touched {
    if {[string match spare_* $name]} { $net setDoNotTouch 1 }
}
puts $report "nets with new pins: $rerouted"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }

file delete $out_dir/stop
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -droute_stop_file $out_dir/stop -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/antenna.txt]
puts $report "antenna violations $antenna_nets"
close $report

# the database and DEF first, since extraction drops the router's patches
write_db $out_dir/atyrau_fdeq.odb
write_def $out_dir/atyrau_fdeq.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $out_dir/atyrau_fdeq.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_reports $report_dir $timing_corners

# the new logic's own paths
set endpoints [list [$flop getName]/D [$flop getName]/SCD [$irq_reg getName]/D [$read_data_0 getName]/D \
    [$read_data_2 getName]/D [$next_in_chain getName]/SCD]
set paths [open $report_dir/eco_paths.txt w]
foreach corner $timing_corners {
    foreach side {max min} {
        foreach pin $endpoints {
            with_output_to_variable text { report_checks -path_delay $side -scenes $corner -to [get_pins $pin] -format end -digits 3 }
            puts $paths "$corner $side $pin"
            puts $paths $text
        }
    }
}
close $paths
