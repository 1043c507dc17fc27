# memory test held at the controller's active bit, which the collars register before the macros
set scan_mode 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells {*.u_mbist.bus_active*}] -filter "direction == output"]
source [file join [file dirname [info script]] ../../constraints/atyrau_fdeq.sdc]
