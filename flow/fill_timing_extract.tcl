source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The fill squares go onto a ground net of their own, whose wires the extractor takes as grounded
# neighbours. The squares really float, so grounding them bounds their load from above.
if {$::env(FILL_SHAPES) ne ""} {
    set fill_net [odb::dbNet_create $block FILL_GROUND]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    set shapes [open $::env(FILL_SHAPES)]
    set count 0
    while {[gets $shapes line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} { error "fill on $name, which the LEF lacks" }
        }
        odb::dbSBox_create $fill_wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
        incr count
    }
    close $shapes
    if {$count == 0} { error "no fill shapes in $::env(FILL_SHAPES)" }
    puts "fill: $count shapes on [lsort [array names layers]]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
