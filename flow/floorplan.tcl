source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design atyrau_fdeq

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::db_units} }
proc dbu {value} { expr {round($value * $::db_units)} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# cell area at the start of placement, reported against the fixed outline
# flops count at the area of their scan twins, as they stand once the scan swap has run
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isPad] || [$master isCover]} continue
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# the fixed core side must be a whole number of sites and rows, so that the core is square and on the cell grid
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set a [dbu $site_width]
set b [dbu $row_height]
while {$b} { lassign [list $b [expr {$a % $b}]] a b }
set step [expr {$site_width * $row_height * $db_units / $a}]
if {abs([snap $core_side $step] - $core_side) > 1e-6} {
    error "core side $core_side um is not a multiple of the $step um cell grid step"
}
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]

# die: seal ring, bond pads, pad cells, then the core ring and the pad routes
set io_offset [expr {$bond_pad_size + $seal_ring_offset}]
set core_space [expr {$io_offset + $pad_depth + $core_ring_gap}]
if {$die_side < $core_side + 2 * $core_space} {
    error "die side $die_side um leaves less than $core_space um between the core and the die edge"
}
set core_x [snap [expr {($die_side - $core_side) / 2}] $site_width]
set core_y [snap [expr {($die_side - $core_side) / 2}] $row_height]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f um, die %.0f um, utilization %.1f %%" \
    $cell_area $macro_area $core_side $die_side [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $core_x -x_pitch $site_width -y_offset $core_y -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies, so that the pad ring abuts onto named nets
connect_supplies

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# every port has exactly one pad, found through its net
proc pad_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { lappend pads [$iterm getInst] }
    }
    if {[llength $pads] != 1} { error "port $name has [llength $pads] pads" }
    return [lindex $pads 0]
}

# supply pads of one kind are alike: slots in side and number order take them in name order
set placements {}
dict for {kind master} $supply_pads {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    set slots {}
    dict for {side entries} $pad_table {
        set slot 0
        foreach entry $entries {
            incr slot
            if {$entry eq $kind} { lappend slots [list [string index $side 0][format %02d $slot] $side $slot] }
        }
    }
    if {[llength $names] != [llength $slots]} { error "[llength $names] $kind pads for [llength $slots] slots" }
    foreach name [lsort $names] slot [lsort -index 0 $slots] {
        dict set placements [lindex $slot 1],[lindex $slot 2] $name
    }
}
dict for {side entries} $pad_table {
    if {[llength $entries] != $pad_slots} { error "$side side lists [llength $entries] pads" }
    set slot 0
    foreach entry $entries {
        incr slot
        if {![dict exists $supply_pads $entry]} { dict set placements $side,$slot [[pad_of_port $entry] getName] }
    }
}

set slot_pitch [expr {($die_side - 2 * ($io_offset + $pad_depth)) / $pad_slots}]
set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
dict for {key name} $placements {
    lassign [split $key ,] side slot
    set width [um [[[$block findInst $name] getMaster] getWidth]]
    set start [expr {round($io_offset + $pad_depth + ($slot - 0.5) * $slot_pitch - $width / 2)}]
    place_pad -row [dict get $rows $side] -location $start $name
}

place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} { place_io_fill -row $row {*}$pad_fillers }
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond $bond_pad $pad_cells -offset [list [expr {(80.0 - $bond_pad_size) / 2}] [expr {-$bond_pad_size}]]
place_io_terminals */pad

# one pin for each port, on Metal5 over its pad's own pin, which joins every metal up to the bond pad;
# the router takes one pin a port, and no signal may stand above Metal5
set port_layer [[ord::get_db_tech] findLayer $pad_pin_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[[pad_of_port [$bterm getName]] findITerm pad] getBBox]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}
remove_io_rows

# macros
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro $name matches [llength $found] instances" }
    return [lindex $found 0]
}
set core_top [expr {$core_y + $core_side}]
set core_right [expr {$core_x + $core_side}]

set row_heights {}
foreach row $macro_rows {
    lassign $row orientation west east
    set height 0.0
    foreach name [concat $west $east] {
        set height [expr {max($height, [um [[[find_macro $name] getMaster] getHeight]])}]
    }
    lappend row_heights $height
}
set free_height [expr {$core_side - [::tcl::mathop::+ {*}$row_heights] - [llength $back_to_back] * $back_to_back_gap}]
set bands [lmap share $band_shares { expr {$share * $free_height} }]

# from the north edge down: row 1, band A, rows 2 and 3, band B, rows 4 and 5, band C
set top $core_top
set index 0
set band 0
set spines {}
foreach row $macro_rows height $row_heights {
    lassign $row orientation west east
    set y [expr {floor(($top - $height - $core_y) / $row_height) * $row_height + $core_y}]
    set x $core_x
    foreach name $west {
        set inst [find_macro $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set x [expr {$x + [um [[$inst getMaster] getWidth]] + $macro_side_gap}]
    }
    set spine_left [expr {$x - $macro_side_gap}]
    set x $core_right
    foreach name [lreverse $east] {
        set inst [find_macro $name]
        set x [expr {$x - [um [[$inst getMaster] getWidth]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set x [expr {$x - $macro_side_gap}]
    }
    set spine_right [expr {$x + $macro_side_gap}]
    foreach name [concat $west $east] { [find_macro $name] setPlacementStatus FIRM }
    lappend spines [list $spine_left $y $spine_right [expr {$y + $height}]]

    if {[lsearch -exact [lmap pair $back_to_back { lindex $pair 0 }] $index] >= 0} {
        set top [expr {$y - $back_to_back_gap}]
    } else {
        set top [expr {$y - [lindex $bands $band]}]
        incr band
    }
    incr index
}

# the narrowest parts of the spine are kept for the buses between bands
set narrowest [tcl::mathfunc::min {*}[lmap box $spines { expr {[lindex $box 2] - [lindex $box 0]} }]]
foreach box $spines {
    if {[lindex $box 2] - [lindex $box 0] <= $spine_blockage_share * $narrowest} {
        create_blockage -soft -region $box
    }
}

# rows stay clear of the macros by the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
