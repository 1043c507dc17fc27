# power of a finished layout in each activity window at one corner, for the idle power check to judge
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/checks.tcl
source [file dirname [info script]]/../flow/timing.tcl

set corner $::env(CORNER)
set layout $::env(POWER_DB)
set scope $::env(POWER_SCOPE)
set report_path $::env(REPORT)
if {![file exists $layout]} { error "no layout at $layout" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_corner_libs [list $corner]
read_db $layout
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
constrain_after_tree $::env(MODE) $::env(SDC)

define_process_corner -ext_model_index 0 $corner
set options [expr {[info exists ::env(CLOCK_EXTRACT_OPTIONS)] ? $::env(CLOCK_EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$options

# power sees the extracted wires only once they are read back
set spef [file rootname $report_path].spef
write_spef $spef
read_spef $spef

# each window's file annotates every pin of the netlist, so a later read replaces the one before
set report [open $report_path w]
puts $report "corner $corner"
foreach {window saif} $::env(POWER_WINDOWS) {
    if {![file exists $saif]} { error "no activity file for window $window at $saif" }
    read_saif -scope $scope $saif
    with_output_to_variable annotation { report_activity_annotation -report_unannotated }
    with_output_to_variable power { report_power -digits 6 }

    # pins left to the default activity, by the kind of cell they belong to
    set unannotated {core 0 block 0 pad 0 other 0}
    set core_pins {}
    set listed 0
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {$line eq "Unannotated pins:"} {
            set listed 1
            continue
        }
        if {!$listed || $line eq ""} continue
        set kind other
        if {[regexp {^(.*)/[^/]+$} $line -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                switch -glob -- [[$inst getMaster] getType] {
                    CORE* { set kind core }
                    BLOCK* { set kind block }
                    PAD* { set kind pad }
                }
            }
        }
        dict incr unannotated $kind
        if {$kind eq "core" && [llength $core_pins] < 5} { lappend core_pins $line }
    }
    puts $report "window $window $saif"
    puts $report "unannotated $unannotated"
    puts $report "unannotated_core_pins $core_pins"
    puts $report "power"
    puts $report $power
    puts $report "end"
}
close $report
