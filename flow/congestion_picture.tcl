source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# the placer's wire estimate over the cells, without the supply grid that would hide it
save_image -width 1600 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
