# scan shift
set scan_mode 1
set_case_analysis 1 [get_ports test_mode] ;# test clock everywhere, resets from the pad
set_case_analysis 1 [get_ports scan_en] ;# flops shift their scan data
source [file join [file dirname [info script]] atyrau_fdeq.sdc]
