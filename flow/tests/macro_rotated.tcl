# u_spec1 turned by 90 degrees
set spec [$block findInst u_core.u_bin.u_spec1.u_macro]
$spec setPlacementStatus PLACED
$spec setOrient R90
