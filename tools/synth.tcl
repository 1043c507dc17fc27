# settings come from tools.mk through the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP atyrau_fdeq]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir $out_dir/reports

# libraries, macros last since the first sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# pads and the cells that the scan swap and clock tree own stay out of mapping
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [setting SYNTH_THREADS 4]

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] { lappend rtl_options -parameter $parameter }
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

link_design
# a speed grade's mode files read the shared constraints from the folder above them
read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] -read_dir constraints [setting SYNTH_SDC]

# instantiated clock gates stay as written
set kept {}
foreach pattern [setting SYNTH_KEEP_CELLS] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $pattern"] { lappend kept $cell }
}
if {[llength $kept]} { set_dont_touch $kept }
puts "kept cells: [llength $kept]"

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_results

# instance counts: buffers and inverters that synthesis added, pads and macros apart
set counts {cells 0 buffers 0 inverters 0 pads 0 macros 0}
foreach cell [get_cells *] {
    dict incr counts cells
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} {
        dict incr counts pads
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}
set file [open $out_dir/reports/counts.txt w]
dict for {name value} $counts { puts $file "$name $value" }
close $file
