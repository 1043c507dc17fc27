# u_soft0 slides west into the spine of row 1 and onto u_chan
set chan [[$block findInst u_core.u_bin.u_chan.u_macro] getBBox]
set soft [$block findInst u_core.u_siso.u_soft0.u_macro]
$soft setPlacementStatus PLACED
$soft setLocation [expr {[$chan xMax] - 20 * [$block getDbUnitsPerMicron]}] [[$soft getBBox] yMin]
