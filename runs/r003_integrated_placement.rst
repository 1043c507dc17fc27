=======================================================
Run 3: placement of the integrated RTL, two multipliers
=======================================================

The RTL after the integration fixes, with ``NUM_MULT`` = 2, through the
flow of ``make ci`` from a clean clone with an empty home folder: synthesis,
floorplan, scan flop swap, power grid, placement with scan stitching and
repair, the floorplan, constraint, supply and macro checks, the equivalence
check of the placed netlist against the RTL and the early sign-off run. The
flow part took 307 s at four threads, and the whole test command 11 minutes.

==========================================  =====================================
figure                                      value
==========================================  =====================================
synthesized cells                           81,633 (3,525 buffers, 10,780
                                            inverters, 64 pads, 11 macros)
placed instances                            92,534
cell area, start of placement               1.435 mm2
macro area                                  0.950 mm2
core, die                                   2,116.8 um, 2,837 um
utilization, start of placement and after   51.4 %, 53.2 %
repair
setup WNS, TNS (slow corner, ideal clocks)  +0.364 ns, 0 ns
scan chains                                 2,732, 2,733, 2,732, 2,732
equivalence, placed netlist to RTL          equivalent
early sign-off                              partial: sdc 40 of 40, constrained 33
                                            of 33, exceptions 3 of 3
==========================================  =====================================

Worst paths, one per endpoint (slack in ns, cells on the path, start to end):

======  =====  ===================================================================
slack   cells  path
======  =====  ===================================================================
0.36    2      ``u_bin.u_spec1.u_macro`` to ``u_bin.u_spec1.rdata[56]``, macro access
0.39    39     ``u_bin.u_pipeline.error_pipe[8]`` to ``z_out[12]``, G times E and Z
0.40    44     ``u_engine.step_inverse`` to the twiddle multiplier's ``imag_part``
0.40    39     ``u_bin.lms_step_copy[3]`` to ``u_bin.u_pipeline.chan_out[1]``
======  =====  ===================================================================

Diagnosis
=========

Setup meets with 0.36 ns to spare at placement. The logic paths are deep (39
to 44 cells) in the per-bin unit's last products and in the engine's twiddle
multiplier, whose select of the inverse twiddle sits at the head of the
multiplier. The closing notes for this kit say that setup reads about 0.6 ns
worse at global route than after the tree, so these paths are the first to
watch.

Not checked here: hold (ideal clocks; 20 endpoints into the ``u_chan`` data
pins missed by up to 0.57 ns in the previous placement), the SRAM outputs'
64 fF capacitance limit (their read-data flops were placed away from the
macro pins), routing, and every check that needs the clock tree.
