# the 150 MHz grade's layout settings, read over flow/settings.tcl when GRADE is 150

# floorplan
# band C under the capture macros is nearly empty in release 1.0 while bands A and B are dense, so it
# gives up half its height to them; the outline, rows and utilization target stay
set band_shares {0.45 0.45 0.10}
