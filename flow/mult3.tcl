# the three-multiplier derivative's layout settings, read over flow/settings.tcl when DERIVATIVE is mult3.
# Its floorplan, placement and clock tree are release 1.0's: its first placement left no endpoint below
# the placed target of +0.3 ns (run 24).

# capacitance kept in hand by the repairs ahead of routing
# in run 24 three sg13g2_buf_1 drivers of the capture macros' write data read 306 to 316 fF in the sign-off
# extraction against their limit of 300 fF, after the repairs had kept 10 % in hand
set cap_margin 20

# test modes
# the functional repairs after the tree speed up the pad reset's net, which the scan modes' bypass takes
# straight to the flops: removal at the fast corner was -0.056 ns into u_core.u_regs in run 24, where the
# tree had left +0.150 ns, and -0.048 ns into u_core.u_bin in run 28, where it had left +0.30 ns, so the
# delay cells before the reset pins are placed against 0.50 ns
set removal_margin 0.50
# the scan inputs' hold into their chain heads lost 0.2 to 0.25 ns from the tree to sign-off in run 28
# (scan_in[2] at -0.108 ns, fast corner), so they take delay cells against the same margin
set port_hold_starts {scan_in*}
set port_hold_margin 0.50

# timing ECO on the routed database, as the 150 MHz grade's: flops further than the clock reach (um) from
# their leaf driver whose clock slew at the slow corner is over the limit (ns) get a copy of that driver
# where its parent net has fewer loads than the library's fanout limit; setup is repaired by cell sizes to
# the margin, and each changed cell takes the nearest spot within the reach (um) where only decap cells
# stand. In run 24 the sign-off run timed the z_out paths 0.20 ns below the stage's nominal wires, so the
# margin is 0.40 ns.
set eco_clock_reach 150.0
set eco_clock_slew 0.20
set eco_clock_fanout 8
set eco_setup_margin 0.40
set eco_reach 20.0

# metal fill
# the fill keeps clear of the nets of the 16 worst setup paths to each endpoint within the fill margin, as
# the grade's: in run 24 the flow ranked the path from gain_im[1] first into u_core.u_bin.u_pipeline's
# unbiased_im, while sign-off timed the one from gain_im[2] worst, whose 305 fF net took 60 fF of fill and
# cost that path 0.32 ns
set fill_net_paths 16
