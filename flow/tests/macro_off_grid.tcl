# u_bank1 moves west by one database unit, off the manufacturing grid
set bank [$block findInst u_core.u_engine.u_bank1.u_macro]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {$x - 1}] $y
