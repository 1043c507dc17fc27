source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set in_dir $::env(INPUT_DIR)
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $in_dir/$::env(ROUTED_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# plain fill cells in the sites that decap left
filler_placement -prefix FILL_ $fill_cells
connect_supplies
check_placement
check_supplies

# hand-off: the netlist holds logic cells alone
write_db $out_dir/atyrau_fdeq.odb
write_def $out_dir/atyrau_fdeq.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $out_dir/atyrau_fdeq.v
