========
Releases
========

Each release is a tag of the repository with the designs that it signs off
and the runs whose figures it carries. The run records in ``runs/`` give the
reports behind each.

Release 1.0
===========

Release 1.0 (tag ``v1.0``) is revision A, ``atyrau_fdeq``, with ``ID``
0xFDE0. Its layout, views and figures are those of run 9, one call of
``make signoff`` on a fresh clone of commit 1c6f89e with an empty build
folder. Its routed layout is run 8's, and only the fill of the GDS differs.
The tagged commit adds the README, the run record, the hand-off documents
with run 9's figures and the checklist's default run number, and no change
that the flow or a check reads. The whole run inside ``make signoff`` and
the release run on the same build ended::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules found no violation of their 863 rules on run 9's
GDS in a run of their own (10,643 s).

Release 1.1
===========

Release 1.1 (tag ``v1.1``) adds revision B, ``atyrau_fdeq_eco1``:
``CTRL[2]`` ``IRQ_LOW`` and ``ID`` 0xFDE1, made as a metal-only ECO on
release 1.0's routed database (specification, section Revision B). Its RTL
and testbench changes are patches in ``eco/``, the ECO stage uses 9 placed
spare cells, and its GDS changes 8 masks, Via1 and Metal2 to Metal5 with
the vias between them. Revision B was first signed off in run 10, on a
fresh clone of commit 3db469e in which release 1.0 was rebuilt to the same
DEF and GDS. Run 10's call stopped once, in revision B's idle-power check
(fixed in commit 88a9d02), and revision B's steps then ran apart.

Run 11, one uninterrupted call of ``make signoff`` on a fresh clone of
commit 1908e38, built and signed off both revisions to the same DEF and GDS
of each in 2 hours 1 minute, with every own check passing::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's run judges the ECO's netlist, DEF and GDS with the patched RTL
and testbench, and its frozen check holds the base layers, pins, pin order,
outline and TopMetal1 and TopMetal2 to release 1.0's routed DEF. The release
runs on run 11's build ended::

    SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS atyrau_fdeq_eco1: 31 passed; not applicable: rebuilt, levels, faults

The tagged commit adds, after commit 1908e38, the tapeout checklist's
generator and its test, the generated checklists and the documents, and no
change that ``make signoff`` runs. The kit's extra DRC rules, run alone on
revision B's released GDS, found no violation of their 863 rules (record of
run 11).

Release 1.2
===========

Release 1.2 (tag ``v1.2``) adds the 150 MHz grade, ``atyrau_fdeq_150``, with
revision B's function and ``ID`` on a layout of its own (grade
specification). It was first signed off in run 19. Run 23, one
uninterrupted call of ``make signoff`` on a fresh clone of commit c22babe
with an empty build folder, built and signed off all three designs in 218
minutes, release 1.0 and revision B to their released DEF and GDS and the
grade to run 22's, with every own check, view check and fill timing
passing::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-release`` then ran the release run of each on the same
build::

    SIGNOFF PASS atyrau_fdeq_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS atyrau_fdeq_eco1: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules found no violation of their 863 rules on the
grade's final GDS (b24f7d067fdd), and its tapeout checklist
(``doc/checklist_150.rst``, run 23) has 10 items met. The tagged commit
adds to commit c22babe the documents, the grade's generated checklist and
the ``make signoff-release`` target, and nothing that ``make signoff`` runs.

Released sums
=============

The final DEF and GDS of each released design, first 12 digits of their
SHA-256, to which a build from the tagged checkout must come again. From
commit 9f2f50e on, release 1.0 and revision B are laid out again with the
capture mend (specification, section RTL freeze), and from commit 1defdba
on the grade is, so a build of a later commit comes to other sums (README,
section Sign-off):

===========================  ============  ============
design                       DEF           GDS
===========================  ============  ============
release 1.0 (revision A)     a57fe417b229  2a5a5b0e3acc
revision B                   98ffba21541d  9e66ac214623
150 MHz grade                2fee0d0710f0  b24f7d067fdd
===========================  ============  ============
