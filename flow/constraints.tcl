source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $out_dir/power.odb
set block [ord::get_db_block]

# one mode a session, on the design as placement starts
set mode $::env(MODE)
read_mode_constraints $mode $::env(SDC)
check_mode_endpoints $mode
check_mode_macro_pins $mode
