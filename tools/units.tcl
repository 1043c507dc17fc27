# settings come from units.mk through the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP atyrau_fdeq]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# libraries and cell rules as in synth.tcl, so that the totals compare
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [setting SYNTH_THREADS 4]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the modules named keep their borders, and all below them is flattened into them
set_keep_hierarchy [setting SYNTH_KEEP_MODULES]

set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] { lappend rtl_options -parameter $parameter }
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

link_design
# a speed grade's mode files read the shared constraints from the folder above them
read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] -read_dir constraints [setting SYNTH_SDC]

# instantiated clock gates and muxes stay as written
set kept {}
foreach pattern [setting SYNTH_KEEP_CELLS] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $pattern"] { lappend kept $cell }
}
if {[llength $kept]} { set_dont_touch $kept }

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_results

# leaf cells by the kept instance that holds them, "." for the top
set counts [dict create]
set areas [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set slash [string last / $name]
    set owner [expr {$slash < 0 ? "." : [string range $name 0 [expr {$slash - 1}]]}]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} {
        set kind pad
    } elseif {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }
    set key [list $owner $kind]
    dict incr counts $key
    if {![dict exists $areas $key]} { dict set areas $key 0.0 }
    dict set areas $key [expr {[dict get $areas $key] + [get_property $cell area]}]
}

set file [open $out_dir/units.txt w]
puts $file "# instance kind cells area"
foreach key [lsort [dict keys $counts]] {
    puts $file [format "%s %s %d %.3f" {*}$key [dict get $counts $key] [dict get $areas $key]]
}
close $file
