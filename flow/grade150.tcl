# the 150 MHz grade's layout settings, read over flow/settings.tcl when GRADE is 150

# floorplan
# band C under the capture macros is nearly empty in release 1.0 while bands A and B are dense, so it
# gives up half its height to them; the outline, rows and utilization target stay
set band_shares {0.45 0.45 0.10}

# placement
# the flops on every macro's read data keep to a region of this many rows along its pin edge, past the
# halo, because a slow-corner read leaves little of the 6.666 ns for wire. The 64 scan flops of a
# 1P 256x64 or 2P 256x32 macro (4,064 um2) fill three rows of its width to 46 % and 51 %.
set read_register_rows 3
