==========================================================
Run 4: clock tree, routing and GDS, two multipliers
==========================================================

The placed design of run 3 taken through the clock tree (``make cts``),
spare, antenna and decap cells with global routing and repair (``make
groute``), detailed routing (``make droute``), fill cells and the hand-off
writes (``make final``) and the GDS merge with seal ring and density fill
(``make gds``), at eight threads, from commit de2bca8 with the stage scripts
that commit 8d6e1d4 holds (before its change to the port pins). The whole
sign-off run on this GDS is run 5.

==========================  ======================================================
stage                       wall time
==========================  ======================================================
clock tree                  57 s, with floorplan to placement redone before it
global route                95 s, with the clock tree redone before it
detailed route              20 s (the router itself 10 s)
fill and hand-off           4 s
GDS                         76 s
routed picture              10 s
==========================  ======================================================

Clock tree
==========

The first tree was built with a buffer distance of 160 um. The tree builder
could not keep it (cells stood up to 226 um apart) and answered with a tree of
42 levels, 2,987 buffers and 3.2 to 4.3 ns of insertion at the slow corner,
with up to 0.62 ns of skew inside the large gated branches. Without the
distance the tree has 12 levels and 1,814 buffers:

==============================  ================  ================
figure (slow corner)            distance 160 um   no distance
==============================  ================  ================
levels                          42                12
clock buffers                   2,987             1,814
insertion, ``clk`` registers    3.50 to 4.21 ns   2.31 to 2.45 ns
largest skew inside a branch    0.621 ns          0.137 ns
setup WNS after repair          +0.193 ns         +0.178 ns
hold WNS after repair, fast     +0.035 ns         +0.053 ns
==============================  ================  ================

Every branch after the tree, at the slow and fast corners (late rising
arrival at the register and macro clock pins, in ns)::

    clock    branch                       corner  sinks   min ns   max ns  skew ns
    clk      u_core.u_cg_bin.u_cell       slow     2505    2.332    2.446    0.114
    clk      u_core.u_cg_eng.u_cell       slow     2864    2.312    2.446    0.134
    clk      u_core.u_cg_soft.u_cell      slow     4050    2.324    2.439    0.115
    clk      u_core.u_cg_cap.u_cell       slow      259    2.337    2.436    0.099
    clk      u_core.u_cg_fmt.u_cell       slow      130    2.357    2.372    0.015
    clk      u_core.u_cg_bist.u_cell      slow       38    2.397    2.404    0.006
    clk      u_pad_n03                    slow      620    2.353    2.433    0.080
    sym_clk  u_sym_clk_mux.u_cell         slow      417    1.228    1.365    0.137
    spi_sck  u_spi_clk_mux.u_cell         slow       79    1.041    1.100    0.059
    clk      u_core.u_cg_soft.u_cell      fast     4050    1.079    1.178    0.100
    sym_clk  u_sym_clk_mux.u_cell         fast      417    0.535    0.589    0.054

Hold repair keeps 0.05 ns in hand everywhere and 0.10 ns at the macros'
inputs, the latter as hold uncertainty on the macro clock pins.

The limit report after the tree lists 28 items, all at the output pads'
``pad`` pins (14 slew, 14 capacitance), which drive the 10 pF board load that
the sign-off configuration lists as a macro pin. None is at a macro.

Macro data outputs
------------------

The 320 capacitance misses at ``A_DOUT`` seen at placement were all the
outputs of the five 1P 256x64 macros. Their cause is the platform's copy of
that macro's Liberty, which gives ``max_capacitance : "6.4e-14"`` under a
capacitance unit of 1 pF, so every pin reads a limit of 0.064 fF. The kit's
SRAM folder gives ``0.064`` (64 fF) for the same pin, and the other two
macros' views agree with it. The flow reads every macro's Liberty from the
kit's SRAM folder from the tree on, and the sign-off configuration names the
same views for this macro. Measured against 64 fF, no data output is over:
placement's repair had put a buffer at each pin, and the largest load is
37.3 fF (``u_engine.u_bank2`` ``A_DOUT[14]``) after the tree and 37.7 fF after
routing.

``scan_en``
-----------

``scan_en`` reaches the 10,929 scan flops and the six clock gates' test
enables through its own tree of 2,026 buffers and inverters in 35 levels,
with a fanout of at most 8 and no other load.

Global route
============

74 spare groups (one in each 250 um square with a free row, 7 squares lie
under macros) and 3,560 antenna cells beside the macros' inputs and the gates
that the macros drive went in first. With the adjustments 0.65 on Metal2, 0.5
on Metal3 and 0.15 on Metal4 and Metal5, the router ended with::

    [INFO GRT-9010] 133 gcell edges exceed the adjusted capacity by 150 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1036.8, 1929.6) (1065.6, 1958.4) um: 102% of what detailed routing can fill

The crowded edges lie at the core's east edge in band A, over the SISO's
forward-cost registers. A run with 0.4 on Metal3 made it worse (269 edges,
370 tracks), so 0.5 stayed. Repair on global routes took setup from -0.888
to +0.121 ns at the slow corner and hold from -0.121 to +0.054 ns at the fast
one. Nine diodes cured the antenna violations on the global routes.

Detailed route
==============

==========================================  =====================================
figure                                      value
==========================================  =====================================
router markers                              0 (898 in the first pass)
antenna violations (check_antennas)         0
signal wire                                 5,756,557 um: Metal2 23 %, Metal3 29 %,
                                            Metal4 23 %, Metal5 23 %
setup WNS, TNS (slow, extracted)            +0.208 ns, 0 ns
hold WNS (slow, fast)                       +0.189 ns, +0.038 ns
==========================================  =====================================

GDS
===

``build/flow/mult2/gds/atyrau_fdeq.gds``, 2,837 um square, with the kit's seal
ring and fill tiles on Activ with GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2, all in the top cell ``atyrau_fdeq``.
