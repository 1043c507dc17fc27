source [file dirname [info script]]/settings.tcl

# the sign-off run's own layout database and extracted parasitics of this corner
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set database $run/layout/final.odb
set spef [glob -nocomplain $run/parasitics/${corner}_*.spef]
if {![file exists $database] || [llength $spef] != 1} {
    error "worst paths: no $corner layout or no single $corner parasitics file in $run"
}

foreach lib [timing_libs $corner] { read_liberty $lib }
read_db $database
set_thread_count $::env(THREADS)

# read here, not through read_mode_constraints: openroad's with_output_to_variable runs its body in a frame
# of its own and swallows the error, so the constraints would silently not be read at all
read_sdc $::env(SDC)
if {![llength [all_clocks]]} { error "worst paths: $::env(SDC) defines no clock" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $spef
report_parasitic_annotation

# the paths as the timer reports them, with the worst slack of the corner beside them
set side $::env(PATH_DELAY)
set output $::env(REPORT_DIR)/${corner}_${side}
report_checks -path_delay $side -group_path_count $::env(PATH_COUNT) -sort_by_slack -format json > $output.report
set channel [open $output.report]
set paths [read $channel]
close $channel
file delete $output.report

set worst [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
set channel [open $output.json w]
puts $channel "\{\"corner\": \"[file rootname [file tail $spef]]\", \"worst_slack\": $worst,"
puts $channel "\"paths\": $paths\}"
close $channel
