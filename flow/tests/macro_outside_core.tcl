# u_cap0 moves 5 um past the core's south edge
set cap [$block findInst u_core.u_capture.u_cap0.u_macro]
$cap setPlacementStatus PLACED
$cap setLocation [[$cap getBBox] xMin] [expr {[[$block getCoreArea] yMin] - 5 * [$block getDbUnitsPerMicron]}]
