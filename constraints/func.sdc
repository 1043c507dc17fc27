# functional mode
set scan_mode 0
set_case_analysis 0 [get_ports test_mode] ;# pad clocks and synchronized resets
set_case_analysis 0 [get_ports scan_en] ;# flops take functional data
source [file join [file dirname [info script]] atyrau_fdeq.sdc]
