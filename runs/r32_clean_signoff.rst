.. ----------------------------------------------------------------------
.. r32_clean_signoff.rst: make signoff from a clean checkout of e950a86
.. ----------------------------------------------------------------------

====================================================================
R32: make signoff from a clean checkout of e950a86
====================================================================

1 The run
=========

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=10`` ran in a clean clone of
commit e950a86 beside the project's working tree, with ``build`` a link
to an empty folder. The target (checks/signoff.sh) built every level
from the RTL, proved B0, checked the hand-off models' periods, ran the
whole sign-off command on A0 and then on B0, and beside them, on cores
12 to 14 with three threads, ``make own-checks``, ``make own-checks-b0``
and the early run on the placed DEF. It started at 14:05 and ended at
17:33 (3 h 28 min), with exit status 1.

.. code-block:: text

   build          PASS   1875 s
   b0-checks      PASS     52 s
   handoff-period FAIL      5 s
   signoff pwc    PASS   5579 s
   signoff pwc_b0 PASS   4982 s
   own-checks     PASS  10561 s
   early          PASS      0 s

The sign-off command gave SIGNOFF PASS for both configurations and every
own check passed; the one failure is the period of B0's hand-off models
(section 3), which the target counts, so the design is not signed off by
this run.

2 Build
=======

The build (``make repair gds b0 handoff``, cores 0 to 7, eight threads)
took 31 minutes: synthesis to A0's routed repair in 12 minutes, A0's GDS,
the B0 ECO in 16 minutes, and both revisions' hand-off views.

- **A0** is R30's A0 byte for byte: ``build/flow/repair.def`` and
  ``build/flow/pwc.gds`` have the sha256 of the working build's, from
  which R30 was signed off by hand. The flow's figures are R30's: setup
  +0.31 ps at SS, hold +5.98 ps at FF, worst clock pin 59.5 ps, no
  router marker.
- **B0** is R31's B0 (trial v20) byte for byte: ``build/b0/b0.def`` and
  ``build/b0/b0.v`` have the sha256 of v20's, made in a build folder of
  its own with the same script, start and threads. Its ECO log ends as
  R31's:

.. code-block:: text

   b0 eco: every clock net has A0's wire
   b0 eco: after, 0 hold endpoints and 0 slew pins failing in functional mode
   b0 eco: after, 0 hold endpoints and 0 slew pins failing with the test ports free
   b0 eco: 2676 added, 1370 resized, 247 moved of 168794 cells, largest move 2.391 um
   figures: b0 setup_wns_ss     -8.78
   figures: b0 setup_tns        -62.453

B0's proofs and disturbance count (52 s):

.. code-block:: text

   b0-equivalence-a0: equivalence: proved (7 s)
   b0-equivalence-rtl: equivalence: proved (35 s)
   PASS eco_disturbance: 4224 cells disturbed, 2.50% of 168794, largest move 2.391 um; macros, pins and special wiring unchanged

3 Hand-off models
=================

``make handoff-period`` on the views that the build wrote:

.. code-block:: text

   a0: PASS handoff period: every corner's model meets clk 833 ps, ring_clk 4998 ps
   b0: FAIL handoff report: SS model: clk needs 841.8 ps, over its period of 833 ps

Read by ``flow/handoff_report.py``, A0's tables from these views are
those of R30 and B0's those of R31, figure for figure. The tables of
doc/handoff now come from the views of section 8.

4 Sign-off command on A0
========================

``signoff run signoff/pwc.toml -j 10 --record`` took 1 h 33 min
(5,579 s), against 2 h 29 min at ``-j 7`` in R30:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1473 s
   PASS  electrical   19 of 19 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2051 s
   PASS  sdc          33 of 33 items passed, 5316 s
   PASS  routing      5 of 5 items passed, 5564 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 25 figures equal R30's, value for value, so runs/signoff.csv did not
change: setup +2.72 ps at SS, hold +1.91 ps, 98.4 mW at SS, 22,682 um2 of
cells, 2.08 m of wire, 153,460 timed endpoints.

5 Sign-off command on B0
========================

``signoff run signoff/pwc_b0.toml -j 10 --record``, started when the run
on A0 ended, took 1 h 23 min (4,982 s):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 497 s
   PASS  electrical   19 of 19 items passed, 1428 s
   PASS  slack        54 of 54 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 2095 s
   PASS  sdc          33 of 33 items passed, 4814 s
   PASS  routing      5 of 5 items passed, 4968 s
   SIGNOFF PASS pwc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the first sign-off run on this B0. Its figures replace those of
R30's B0 in runs/signoff.csv: setup +2.85 ps at SS (R30's B0: +4.47),
hold +3.68 ps at FF with 10 ps of hold uncertainty (+2.63), 98.5 mW at SS,
22,856 um2 of cells. The sign-off command reads setup 11.6 ps better
than the ECO's own timing (-8.78 ps); its worst setup path runs from the
input ``snp_req_data[18]`` to ``u_fill.blocked[0]``, and bank 2's
``line_valid`` registers are not among the five worst paths of ``clk``
that its setup report lists. Its clock
check reads the worst clock pin at 46.6 ps at TT, its electrical check
the worst data pin at 72.2 ps at SS against 75 ps, and the drop is
10.3 mV (1.64%), as on A0. The frozen check finds no change to ports,
logic, clock tree, pins, pin order or outline.

6 Own checks
============

Every own check passed on both layouts (``build/signoff_logs/own_checks.log``
and ``own_checks_b0.log``), in three modes at three corners for the clock
slew:

.. code-block:: text

   A0: PASS clock_slew func SS: 27942 pins, worst 59.3 ps at clkbuf_leaf_1__028339__region2/A, limit 60 ps
   A0: PASS hold_area: 6291 hold cells, 416.6 um2, 1.84% of cell area, limit 7%
   A0: PASS b0_share: 353 instances fail under B0 limits, 1% of 168794 instances is 1688
   A0: PASS vt_mix: SLVT share 23.74%, limit 25%
   B0: PASS clock_slew func SS: 27942 pins, worst 59.4 ps at clkbuf_1_0__f__028347_/A, limit 60 ps
   B0: PASS vt_mix: SLVT share 23.61%, limit 25%
   B0: PASS scan shift: 16 chains, 22872 registers, 1630 cycles
   B0: PASS hold_area: 7569 hold cells, 510.8 um2, 2.23% of cell area, limit 7%
   B0: PASS b0_share: 0 instances fail under B0 limits, 0% of 171470 instances is 0

The other lines of each log (the clock slew at TT and FF and in the shift
and capture modes, reserved stripes, floorplan, scan chains, and A0's
reset check) pass as well: 21 lines on A0 and 20 on B0, none failing.

The early run of the sign-off command on the placed DEF ended SIGNOFF
PARTIAL with 5 checks passed and none failed.

7 What the run leaves open
==========================

- **The hand-off models of B0** missed the period in this run, timed as
  the views then were, with the router's own extraction: 841.8 ps for
  ``clk`` at SS, and the target exited 1. Section 8 gives the cause and
  the change that followed.
- **No make signoff has run at the commit that changes the views**
  (64d9874). The change touches no layout and no input of the sign-off
  command, whose configurations read the DEFs, GDS and netlists of the
  build and not the hand-off folder, so its verdicts of this run stand
  for that commit's layouts; the requirements still ask for one run of
  the whole target, which has not been made.
- CI was not run in a clean clone of e950a86 during this run; the
  landing of e950a86 had run it and passed (1,613 s).

8 Hand-off views and the sign-off's extraction
==============================================

The sign-off command reads B0 at +2.85 ps, the ECO's own timing and the
models of section 3 at -8.78 ps and 841.8 ps. Both the ECO and the views
timed the layout with the router's own extraction; the sign-off command
extracts with OpenRCX, the platform's rules and its via resistances, as
the project's own layout checks do (``checks/final_extract.tcl``). Two
probes on R32's B0, each with B0's SPEF of ``make own-checks-b0`` (that
extraction) and the func constraints with B0's limits, in a scratch
folder:

.. code-block:: text

   OpenROAD's timer:           worst clk endpoint +3.90 ps (a walker slot gate's ENA);
                               bank 2's line_valid[178] +5.95 ps
   the router's timer,         worst clk endpoint +3.35 ps;
   same SPEF, model written    model: clk 829.7 ps at SS, make handoff-period's
                               report passes

So the miss of B0's models is the router's extraction, which puts B0's
worst register paths about 12 ps later than the sign-off's, and A0's about
6 ps later. OpenROAD's own timing model could not serve: it writes no
minimum period, and flow/handoff_report.py refuses its file.

Commit 64d9874 extracts the hand-off SPEF from the hand-off DEF with
``checks/final_extract.tcl`` and times the constraints and models with
it. ``make handoff handoff-period`` at that commit, in R32's build (the
views only; the layouts stayed R32's), took 4 minutes:

.. code-block:: text

   a0: PASS handoff period: every corner's model meets clk 833 ps, ring_clk 4998 ps
   b0: PASS handoff period: every corner's model meets clk 833 ps, ring_clk 4998 ps

.. table:: Table 1. Minimum period of the models, ps

   ========= ======= ======================= =============================
   revision  corner  router's extraction     sign-off's kind of extraction
                     (e950a86, R32's build)  (64d9874, R32's build)
   ========= ======= ======================= =============================
   A0        SS      832.7                   826.5
   A0        TT      665.5                   662.5
   A0        FF      596.1                   594.5
   B0        SS      841.8                   829.7
   B0        TT      664.2                   661.0
   B0        FF      595.2                   593.4
   ========= ======= ======================= =============================

``ring_clk`` needs 632.0 ps at SS in both revisions' new models (639.3
and 639.2 before). The tables of doc/handoff were written again from
these views (section 3 compares the earlier ones), and the integration
notes give their figures.
