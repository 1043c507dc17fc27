# memory test: functional clocks, with every macro handed to its collar
set scan_mode 0
set_case_analysis 0 [get_ports test_mode] ;# pad clocks and synchronized resets
set_case_analysis 0 [get_ports scan_en] ;# flops take functional data

# the collars register the MBIST bus, so each macro's A_BIST_EN (and B_BIST_EN on the banks) is
# driven by its collar's enable flop, not by the controller's active bit. The case is set on those flops.
set_case_analysis 1 [get_pins {*.u_collar.bist_enable*/Q}]

source [file join [file dirname [info script]] atyrau_fdeq.sdc]
