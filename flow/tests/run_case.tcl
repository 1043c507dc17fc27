source [file dirname [info script]]/../settings.tcl
source [file dirname [info script]]/../checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(DESIGN)
set block [ord::get_db_block]

if {$::env(CASE) ne ""} { source $::env(CASE) }
switch -- $::env(CHECK) {
    supplies { check_supplies }
    macros { check_macros }
    default { error "no check called $::env(CHECK)" }
}
