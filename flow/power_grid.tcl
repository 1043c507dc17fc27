source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $out_dir/scan.odb
set block [ord::get_db_block]

# supply pins, new scan flops included
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring joined to the supply pads, mesh of TopMetal1 up and TopMetal2 across, rails on Metal1
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
    -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the macros' supply pins run upright on Metal4: Metal5 straps cross them and reach the mesh
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_supplies

write_db $out_dir/power.odb
