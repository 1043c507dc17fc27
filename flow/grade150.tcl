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

# timing repair
# placement repairs setup up to the placed target of +0.3 ns, which covers what release 1.0 lost from
# placement to sign-off with the fill; the tree and global routing keep a margin of their own for
# detailed routing, the sign-off extraction and the fill
set place_setup_repair_options {-setup_margin 0.30}
set setup_repair_options {-setup_margin 0.10}

# clock tree
# the macros' clock pins leave the tree while it is built and hang on it afterwards, at the tap that
# clocks the macro this far ahead of the mean arrival of its read registers at the slow corner, behind
# a buffer at the tap and, from a tap further away than the reach (in um), a driver beside the macro.
# The read path gains the lead and the address path, from flops beside the macro, gives it up. A tap is
# taken only where its buffer delays the tap net's other loads by at most the shift.
set macro_clock_lead 0.50
set macro_clock_tolerance 0.05
set macro_clock_trials 4
set macro_clock_trims 3
set macro_clock_shift 0.02
set macro_clock_reach 400.0
set macro_clock_tap_buffer sg13g2_buf_16
set macro_clock_buffer sg13g2_buf_4

# every register of clk is delayed by a chain of these buffers below the node where the macros hang:
# between each clock gate and its tree, and above each subtree of the root branch that holds registers
# alone. A branch with macros gets a root buffer on its gate's output, above the chain, for them.
set branch_delay_buffers {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
set macro_root_buffer sg13g2_buf_8

# a register further than this reach (um) from its leaf driver moves to the nearest leaf of its branch that
# drives fewer registers than the fanout limit
set clock_leaf_reach 150.0
set clock_leaf_fanout 8

# a leaf buffer across a macro from its driver moves to another child of that driver's parent on its own
# side, where it delays the other loads there and its own registers by at most the shift (ns). The macros
# close the vertical layers, so such a net runs round the macro's end, which the estimate underrates: the
# leaf of seven u_spec1 read registers above u_spec1 hung on a buffer below u_bank1, by a net of 1,504 um
# for 478 um between its pins, came 0.13 ns later than the tree's estimate and set the skew over clk at
# 0.324 ns
set clock_leaf_shift 0.05

# timing ECO on the routed database
# flops further than the clock reach (um) from their leaf driver whose clock slew at the slow corner is
# over the limit (ns) get a copy of that driver, where its parent net has fewer loads than the library's
# fanout limit, and setup is
# repaired by cell sizes to the margin; each changed cell takes the nearest spot within the reach (um)
# where only decap cells stand, before the nets that changed are routed again. The stage times nominal
# wires, while sign-off takes the slow corner's maximum RC, about 11 % more, which cost a weak driver on
# a long wire 0.24 ns, so the margin is that of placement.
set eco_clock_reach 150.0
set eco_clock_slew 0.20
set eco_clock_fanout 8
set eco_setup_margin 0.30
set eco_reach 20.0
# sizing stops at the library's largest cell, so a driver on a late path whose edge at the slow corner is
# slower than the limit (ns) first gets a buffer beside it. With the leaf move the repair on global routes
# left four gain_scale registers below u_bank0 on their sg13g2_and3_2 drivers above u_spec0, by wires round
# both macros (2,220 um and 0.30 pF to gain_scale[10], edges of 0.83 to 0.95 ns); sizing took back every
# step, and sign-off timed gain_scale[10] at -0.020 ns
set eco_data_slew 0.50
set eco_data_buffer sg13g2_buf_8

# metal fill
# the fill keeps clear of the nets of the 16 worst setup paths to each endpoint within the fill margin:
# the flow's nominal wires rank the paths to an endpoint otherwise than sign-off's maximum RC, and in
# run 21 the fill cost 0.31 ns on the path to z_out[1] that sign-off timed worst (+0.305 ns) and the flow
# placed behind five others (+0.596 ns), so that the fill did not keep clear of all its nets
set fill_net_paths 16
