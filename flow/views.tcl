source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/timing.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set mode $::env(MODE)

# one corner a session: with several loaded, a fast model takes the slow clock-to-output
set corner [expr {$view in {abstract sdc} ? [lindex $timing_corners 0] : $view}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_corner_libs [list $corner]
read_db $in_dir/atyrau_fdeq.odb
set_thread_count $::env(THREADS)

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.partial $path
}

# commands of a file from write_sdc, each with its continuation lines
proc sdc_commands {path} {
    set commands {}
    set command ""
    foreach line [split [read_text $path] \n] {
        if {$command eq "" && ([string trim $line] eq "" || [string match #* $line])} continue
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        lappend commands $command
        set command ""
    }
    return $commands
}

# the model holds the false paths that name only a start; it carries no generated clock, no max or min
# delay and nothing that names -to or -through (a model written without these is the same file)
proc left_out_of_model {command} {
    regexp {^\s*(\w+)} $command -> name
    if {$name in {create_generated_clock set_max_delay set_min_delay}} { return 1 }
    if {$name ni {set_false_path set_multicycle_path}} { return 0 }
    regexp {\s-(rise_|fall_)?(to|through)\s} " [string map {\\ " "} $command] "
}

if {$view eq "abstract"} {
    write_abstract_lef $out_dir/atyrau_fdeq.lef

    # what the timing models leave out, for the top's constraints
    read_mode_constraints $mode $::env(SDC)
    file mkdir $out_dir/constraints
    write_sdc $out_dir/constraints/${mode}_model.sdc
    set left_out [lmap command [sdc_commands $out_dir/constraints/${mode}_model.sdc] {
        if {![left_out_of_model $command]} continue
        set command
    }]
    set text "# constraints of the $mode mode ([file tail $::env(SDC)]) that the timing models leave out, written by flow/views.tcl\n#\n"
    append text "# The Liberty model of each corner times the $mode mode alone. It keeps the false paths that name only a\n"
    append text "# start, and carries no generated clock, no max or min delay and no exception with -to or -through.\n"
    append text "# The top's constraints must apply each command below to the pins of the chip's instance: a port of the\n"
    append text "# chip stands for the instance pin of that name, and -to such a pin becomes -through it where the top\n"
    append text "# times the path on to a receiver.\n"
    append text "[join $left_out \n]\n"
    write_text $out_dir/atyrau_fdeq_model_exceptions.sdc $text
    puts "views: [llength $left_out] commands of the $mode constraints left out of the models"
} elseif {$view eq "sdc"} {
    read_mode_constraints $mode $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out_dir/atyrau_fdeq_$mode.sdc
} else {
    # the model is timed without driving cells at the ports, since write_timing_model counts a port's
    # driving cell into every arc, and one that names the slow library is wrong at the other corners
    # the copy keeps the folders under the constraints, since a grade's mode files read the shared ones
    # above them
    set sdc_root [expr {[string match constraints/* $::env(SDC)] ? "constraints" : [file dirname $::env(SDC)]}]
    set sdc_dir $out_dir/constraints
    foreach path [concat [glob $sdc_root/*.sdc] [glob -nocomplain $sdc_root/*/*.sdc]] {
        set copy $sdc_dir/[string range $path [string length $sdc_root/] end]
        file mkdir [file dirname $copy]
        set text [read_text $path]
        regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*} $text {} text
        write_text $copy $text
    }
    read_mode_constraints $mode $sdc_dir/[string range $::env(SDC) [string length $sdc_root/] end]
    set_propagated_clock [all_clocks]

    # parasitics: the kit's rules hold a single model, which every corner takes
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/atyrau_fdeq_$corner.spef
    read_spef $out_dir/atyrau_fdeq_$corner.spef

    # timing model
    report_worst_slack -max
    report_worst_slack -min
    set model $out_dir/atyrau_fdeq_$corner.lib
    write_timing_model -corner $corner -library_name atyrau_fdeq_$corner -cell_name atyrau_fdeq $model.partial

    # the writer gives every supply the core voltage; IOVDD takes the pad ring's own supply at this corner
    set pad_lib [lsearch -inline -all [timing_libs $corner] */sg13g2_io_*]
    if {[llength $pad_lib] != 1 || ![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read_text $pad_lib] -> pad_supply]} {
        error "views: no iovdd voltage in the pad Liberty of $corner ($pad_lib)"
    }
    set text [read_text $model.partial]
    if {[regsub {voltage_map\("IOVDD", [0-9.]+\);} $text [format {voltage_map("IOVDD", %.2f);} $pad_supply] text] != 1} {
        error "views: the $corner model has no IOVDD voltage to set"
    }
    write_text $model $text
    file delete $model.partial
    puts "views: IOVDD at $pad_supply V from [file tail $pad_lib]"
}
