source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
foreach lib [timing_libs $corner] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# constraints as the sign-off run reads them
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The parasitics are read after the constraints, because the timer keeps each net's reduced model
# from the first arrival that is asked for, and set_load on the outputs would then not reach it.
read_spef $::env(SPEF)

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc name {object} { expr {$object eq "NULL" ? "-" : [get_full_name $object]} }
set report [open $::env(REPORT) w]

# pad nets and unused spare outputs have no metal; the count must not change with the fill
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} { error "cannot read report_parasitic_annotation" }
puts $report "unannotated\t$missing"

foreach side {max min} {
    puts $report "worst\t$side\t[ns [sta::worst_slack_cmd $side]]"

    # every endpoint's worst path, and the nets of the worst one
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        puts $report "end\t$side\t[ns [$end slack]]\t[name [$end pin]]\t[name [get_property $end startpoint]]"
    }

    # the path's pins run from its end back to the clock source; those behind the startpoint are its clock's
    set worst [lindex $ends 0]
    set start [get_property $worst startpoint]
    set role data
    set nets {}
    foreach pin [[$worst path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && [name $net] ni $nets} {
            lappend nets [name $net]
            puts $report "net\t$side\t$role\t[name $net]"
        }
        if {$pin eq $start} { set role clock }
    }
}
close $report
