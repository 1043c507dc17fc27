# the three-multiplier derivative's layout settings, read over flow/settings.tcl when DERIVATIVE is mult3.
# Its floorplan, placement and clock tree start from release 1.0's settings; what differs follows from the
# endpoint count of its first placement (runs table, run 24).

# timing ECO on the routed database, as the 150 MHz grade's: flops further than the clock reach (um) from
# their leaf driver whose clock slew at the slow corner is over the limit (ns) get a copy of that driver
# where its parent net has fewer loads than the library's fanout limit; setup is repaired by cell sizes to
# the margin, and each changed cell takes the nearest spot within the reach (um) where only decap cells stand
set eco_clock_reach 150.0
set eco_clock_slew 0.20
set eco_clock_fanout 8
set eco_setup_margin 0.30
set eco_reach 20.0
