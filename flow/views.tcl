source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set view $::env(VIEW)

# one corner a session: with several loaded, a fast model takes the slow clock-to-output
set corner [expr {$view eq "abstract" ? [lindex $timing_corners 0] : $view}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_corner_libs [list $corner]
read_db $in_dir/atyrau_fdeq.odb
set_thread_count $::env(THREADS)

# abstract and constraints
if {$view eq "abstract"} {
    write_abstract_lef $out_dir/atyrau_fdeq.lef
    read_mode_constraints $::env(MODE) $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out_dir/atyrau_fdeq.sdc
} else {
    # the model is timed without driving cells at the ports, since write_timing_model counts a port's
    # driving cell into every arc, and one that names the slow library is wrong at the other corners
    set sdc_dir $out_dir/constraints
    file mkdir $sdc_dir
    foreach path [glob [file dirname $::env(SDC)]/*.sdc] {
        set channel [open $path]
        set text [read $channel]
        close $channel
        regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*} $text {} text
        set channel [open $sdc_dir/[file tail $path] w]
        puts -nonewline $channel $text
        close $channel
    }
    read_mode_constraints $::env(MODE) $sdc_dir/[file tail $::env(SDC)]
    set_propagated_clock [all_clocks]

    # parasitics: the kit's rules hold a single model, which every corner takes
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/atyrau_fdeq_$corner.spef
    read_spef $out_dir/atyrau_fdeq_$corner.spef

    # timing model
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -corner $corner -library_name atyrau_fdeq_$corner -cell_name atyrau_fdeq $out_dir/atyrau_fdeq_$corner.lib
}
