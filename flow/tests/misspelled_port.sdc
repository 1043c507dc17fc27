# functional mode with one port misspelled
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_max_delay 20.0 -from [get_ports {scan_inn[*]}]
