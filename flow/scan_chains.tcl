# scan stitching by location, for place.tcl

proc scan_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

# a flop behind an odd number of inverters on its clock takes the falling edge
proc scan_falling_edge {inst} {
    set inverted 0
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [scan_driver $iterm]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set iterm [$cell findITerm A]
    }
    return $inverted
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the flop whose D reads this flop's Q and nothing else does
proc scan_next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} { return "" }
    return [$load getInst]
}

# units of one or more flops that stay together in a chain, in shift order
proc scan_units {block sync_pattern} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    set taken {}
    set units {}
    # a synchronizer's first stage shifts straight into its second, so no chain ends on it
    foreach inst $flops {
        if {![string match $sync_pattern [$inst getName]]} continue
        set next [scan_next_stage $inst]
        if {$next eq ""} { error "synchronizer stage [$inst getName] feeds no single flop" }
        lappend units [list $inst $next]
        dict set taken [$inst getName] 1
        dict set taken [$next getName] 1
    }
    foreach inst $flops {
        if {![dict exists $taken [$inst getName]]} { lappend units [list $inst] }
    }
    return $units
}

# a serpentine through rows of the given height, from south to north
proc scan_order {units row_height} {
    set keyed {}
    foreach unit $units {
        lassign [scan_center [lindex $unit 0]] x y
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# cut the serpentine into chains of equal length; falling-edge units go to the head of their chain
proc scan_chains {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set length 0
    set done 0
    foreach unit $units {
        lappend chain $unit
        incr length [llength $unit]
        if {[llength $chains] < $count - 1 && $done + $length >= round(double($total) * ([llength $chains] + 1) / $count)} {
            lappend chains $chain
            incr done $length
            set chain {}
            set length 0
        }
    }
    lappend chains $chain
    lmap chain $chains {
        set falling {}
        set rising {}
        foreach unit $chain {
            if {[scan_falling_edge [lindex $unit 0]]} { lappend falling $unit } else { lappend rising $unit }
        }
        concat {*}$falling {*}$rising
    }
}

# the scan-out gate's input that synthesis tied off, found behind any buffers or inverters; the
# other input carries test_mode, which synthesis may have buffered
proc scan_tied_input {gate} {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver $pin }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return $iterm }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend inputs $pin }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    error "[$gate getName] has no tied input for the chain"
}

# wire one chain from its scan-in net through every flop to the scan-out gate
proc scan_stitch {block flops head_net gate} {
    set previous $head_net
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set iterm [scan_tied_input $gate]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $previous

    # the tie and the buffers or inverters behind it go once they drive nothing
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin } else { incr loads }
        }
        if {$loads || $driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set next [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}
