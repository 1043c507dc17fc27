# 150 MHz grade: the core clock at 6.666 ns, every other constraint as in release 1.0
set core_period 6.666
source [file join [file dirname [info script]] .. scan_shift.sdc]
