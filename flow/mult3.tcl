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

# hold ECO on the routed database (eco_hold.tcl, once for each mode of ECO_HOLD_MODES in the Makefile). In
# run 37 the test modes' hold from the tree (+0.150 ns at the fast corner) had fallen to -0.071 ns on the
# routed wires, and to -0.110 ns at sign-off, on scan paths from core-clock flops into the capture FIFO's
# symbol-clock flops; 14 endpoints lay under 0.10 ns. The functional mode's path from sym_data[8] to its
# falling-edge flop read +0.114 ns at the slow corner on the routed wires and -0.001 ns at sign-off, whose
# extraction gave the symbol clock's pad branch 0.09 ns more, so the paths from the symbol inputs take a
# buffer in front of their flop below 0.20 ns. The functional margin is that of the repair before routing.
# Other endpoints take a delay cell if they are scan data pins, whose delay no functional path takes; one
# whose setup slack is under the guard (ns) stops the stage, and rounds are repeated until no such
# endpoint is left under its margin, a few at most. The macros' inputs keep their own margin from the
# repairs before routing (macro_hold_margin) and are left alone.
set eco_hold_margins {func 0.05 scan_capture 0.08 scan_shift 0.08}
set eco_hold_pin_names {SCD}
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_setup_guard 1.0
set eco_hold_rounds 3
# a delay cell found no clear spot within the timing ECO's 20 um beside the capture FIFO (run 37)
set eco_hold_reach 50.0
set eco_port_hold_starts {sym_*}
set eco_port_hold_margin 0.20
set eco_port_hold_cell sg13g2_buf_1

# metal fill
# the fill keeps clear of the nets of the 16 worst setup paths to each endpoint within the fill margin, as
# the grade's: in run 24 the flow ranked the path from gain_im[1] first into u_core.u_bin.u_pipeline's
# unbiased_im, while sign-off timed the one from gain_im[2] worst, whose 305 fF net took 60 fF of fill and
# cost that path 0.32 ns
set fill_net_paths 16
