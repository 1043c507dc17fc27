source [file dirname [info script]]/settings.tcl

# every macro's worst read (setup from its data outputs) or worst input (hold at its other pins), timed
# on a whole sign-off run's layout and extracted parasitics of one corner
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set database $run/layout/final.odb
set spef [glob -nocomplain $run/parasitics/${corner}_*.spef]
if {![file exists $database] || [llength $spef] != 1} {
    error "macro reads: no $corner layout or no single $corner parasitics file in $run"
}

foreach lib [timing_libs $corner] { read_liberty $lib }
read_db $database
set_thread_count $::env(THREADS)
read_sdc $::env(SDC)
if {![llength [all_clocks]]} { error "macro reads: $::env(SDC) defines no clock" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef [lindex $spef 0]

set side $::env(PATH_DELAY)
set channel [open $::env(OUTPUT) w]
puts $channel "# macro worst_slack_ns paths; $corner, [expr {$side eq "max" ? "setup from the data outputs" : "hold at the inputs"}]"
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$side eq "max"} {
        set paths [find_timing_paths -path_delay max -from [get_pins $name/*_DOUT*] -group_path_count 1]
    } else {
        set inputs {}
        foreach pin [get_pins $name/*] {
            if {[get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]]} { lappend inputs $pin }
        }
        set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
    }
    if {![llength $paths]} { error "macro reads: no timed path at $name" }
    puts $channel [format "%s %.4f %d" $name [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] [llength $paths]]
    incr macros
}
close $channel
if {$macros != 11} { error "macro reads: $macros macros timed, 11 expected" }
