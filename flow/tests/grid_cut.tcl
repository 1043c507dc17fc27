# the cuts from u_chan's Metal4 supply pins up to the Metal5 straps are lost
set box [[$block findInst u_core.u_bin.u_chan.u_macro] getBBox]
set cuts {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "Metal4"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            lappend cuts $wire
        }
    }
}
foreach wire $cuts { odb::dbSBox_destroy $wire }
puts "[llength $cuts] cuts removed"
