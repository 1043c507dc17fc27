source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $out_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable: the net behind the scan_en pad
set enable_net ""
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { set enable_net [[$pad findITerm p2c] getNet] }
}
if {$enable_net eq "" || $enable_net eq "NULL"} { error "no core net behind $scan_enable_port" }

# every flop takes its scan twin; falling-edge flops are rising ones behind an inverted clock
set swapped 0
set scan_masters [lmap {plain scan} $scan_swap { set scan }]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $name] >= 0} {
        [$inst findITerm SCE] connect $enable_net
        continue
    }
    if {![dict exists $scan_swap $name]} continue
    # the twin has more pins than swapMaster allows, so it replaces the flop under its name
    set twin [$db findMaster [dict get $scan_swap $name]]
    set flop [$inst getName]
    $inst rename "$flop.plain"
    set scan [odb::dbInst_create $block $twin $flop]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}

# a flop type that has no twin stops the flow
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} { lappend plain "[$inst getName] ([$master getName])" }
}
if {[llength $plain]} { error "[llength $plain] flops without a scan twin, such as [lindex $plain 0]" }
puts "scan flops: $swapped swapped, scan enable on [$enable_net getName]"

write_db $out_dir/scan.odb
