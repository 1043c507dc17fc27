# memory test: functional clocks, with the controller's active bit held
set scan_mode 0
set_case_analysis 0 [get_ports test_mode] ;# pad clocks and synchronized resets
set_case_analysis 0 [get_ports scan_en] ;# flops take functional data

# the controller's active bit, bit 0 of the MBIST bus, hands every macro to its collar
set_case_analysis 1 [get_pins -of_objects [get_cells {*.u_mbist.bus_active*}] -filter "direction == output"]

source [file join [file dirname [info script]] atyrau_fdeq.sdc]
