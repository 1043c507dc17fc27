# stage checks, shared with the flow tests. Each reads the design from ::block and the settings.

# print the faults and stop the stage
proc fail_on {check faults passed} {
    if {![llength $faults]} {
        puts "$check: $passed"
        return
    }
    foreach fault [lrange $faults 0 49] { puts "$check: $fault" }
    if {[llength $faults] > 50} { puts "$check: [expr {[llength $faults] - 50}] more" }
    set count [llength $faults]
    error "$check: $count [expr {$count == 1 ? "fault" : "faults"}], the first: [lindex $faults 0]"
}

# constraints

# a name or list that matches nothing, by the timer's codes in SDC_NO_MATCH or by its words
proc read_mode_constraints {mode sdc} {
    if {![info exists ::env(SDC_NO_MATCH)] || [string trim $::env(SDC_NO_MATCH)] eq ""} {
        error "constraints $mode: SDC_NO_MATCH names no message codes"
    }
    if {[catch { with_output_to_variable text { read_sdc $sdc } } message]} {
        error "constraints $mode: $sdc can't be read: $message"
    }
    puts -nonewline $text

    # openroad's output capture can swallow an error of read_sdc, so a mode without clocks counts as unread
    if {[llength [all_clocks]] == 0} {
        error "constraints $mode: $sdc defines no clock once read"
    }
    set faults {}
    foreach line [split $text \n] {
        set code ""
        regexp {^\[(?:WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> code
        if {$code in $::env(SDC_NO_MATCH) || [regexp -nocase {not found|matches nothing|names nothing|does nothing|is empty} $line]} {
            lappend faults "matches nothing: $line"
        }
    }
    fail_on "constraints $mode" $faults "every name matches"
}

# scan data pins wait for the chains, which are stitched after the first placement
proc unstitched_scan_pin {name} {
    if {![regexp {^(.*)/SCD$} $name -> inst_name]} { return 0 }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    expr {[[$inst findITerm SCD] getNet] eq "NULL"}
}

# every endpoint timed, every register clocked once, no loop and no lost generated clock.
# A port that carries a clock's source is no data endpoint.
proc check_mode_endpoints {mode} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set sources [get_full_name $source] 1 }
    }
    set faults {}
    set unstitched 0
    set sections {}
    set listed {}
    set heading ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count heading]} {
            lappend sections [list $heading $count]
            dict set listed $heading 0
            continue
        }
        if {$heading eq "" || ![regexp {^  +(\S.*)$} $line -> name]} {
            lappend faults "unread line: $line"
            continue
        }
        dict incr listed $heading
        if {[string match "unconstrained endpoint*" $heading]} {
            if {[dict exists $sources $name]} continue
            if {[unstitched_scan_pin $name]} {
                incr unstitched
                continue
            }
        }
        lappend faults "$heading: $name"
    }
    foreach section $sections {
        lassign $section heading count
        if {[dict get $listed $heading] != $count} {
            lappend faults "$heading: $count counted, [dict get $listed $heading] listed"
        }
    }
    fail_on "constraints $mode" $faults "every endpoint timed, $unstitched scan data pins wait for the chains"
}

# macro pins that the mode's case analysis must reach
proc check_mode_macro_pins {mode} {
    if {![dict exists $::mode_macro_pins $mode]} return
    set faults {}
    set held 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict for {pin value} [dict get $::mode_macro_pins $mode] {
            if {[$inst findITerm $pin] eq "NULL"} continue
            set name [$inst getName]/$pin
            set found [sta::pin_sim_logic_value [get_pins $name]]
            if {$found eq $value} {
                incr held
            } else {
                lappend faults "$name is $found, the mode holds it at $value"
            }
        }
    }
    if {!$held && ![llength $faults]} { lappend faults "no macro has a pin of [dict keys [dict get $::mode_macro_pins $mode]]" }
    fail_on "constraints $mode" $faults "$held macro pins held"
}

# supplies

# every supply pin on its net, both grids whole
proc check_supplies {} {
    set faults {}
    set pins 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && ![dict exists $::supply_pins $pin]} continue
            incr pins
            set name [$inst getName]/$pin
            set net [$iterm getNet]
            if {![dict exists $::supply_pins $pin]} {
                lappend faults "$name is a supply pin with no net planned"
            } elseif {$net eq "NULL"} {
                lappend faults "$name is on no net"
            } elseif {[$net getName] ne [dict get $::supply_pins $pin]} {
                lappend faults "$name is on [$net getName], not on [dict get $::supply_pins $pin]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { lappend faults "$net: the grid leaves shapes or pins unconnected ($message)" }
    }
    fail_on supplies $faults "$pins supply pins on their nets, VDD and VSS grids whole"
}

# macros

# every macro placed, unrotated, on the manufacturing grid, inside the core and clear of the others
proc check_macros {} {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set units [expr {double([$::block getDbUnitsPerMicron])}]
    set core [$::block getCoreArea]
    set planned 0
    foreach row $::macro_rows { incr planned [llength [concat [lindex $row 1] [lindex $row 2]]] }
    set faults {}
    set boxes {}
    set found 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr found
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED SUGGESTED}} {
            lappend faults "$name is not placed ($status)"
            continue
        }
        if {[$inst getOrient] ni $::macro_orientations} {
            lappend faults "$name is in [$inst getOrient], not in [join $::macro_orientations { or }]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults [format "%s at (%.3f, %.3f) is off the %.3f um grid" $name [expr {$x / $units}] [expr {$y / $units}] [expr {$grid / $units}]]
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        dict for {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        dict set boxes $name $corners
    }
    if {$found != $planned} { lappend faults "$found macros, $planned planned" }
    fail_on macros $faults "$found macros legal"
}
