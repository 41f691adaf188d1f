.. ----------------------------------------------------------------------
.. r17_release.rst: make signoff from a clean checkout, release bars
.. ----------------------------------------------------------------------

==========================================================================
R17: make signoff from a clean checkout, both revisions at the release bars
==========================================================================

1 How the run was made
======================

A clone of main at commit f060749 in a folder of its own, with build/ a
link to an empty folder, ran ``make signoff SIGNOFF_RELEASE=1`` (started
03:43 UTC). checks/signoff.sh then runs ``signoff run CONFIG --release -j
10`` on A0 (signoff/pwc.toml) and then on B0 (signoff/pwc_b0.toml), and
the own checks of both beside them on three cores of their own. The
release bars count every pending row as a failure; the run compares its
figures with runs/signoff.csv (R16's record) and writes no record.

A first try of the same target in a clone outside the project's parent
folder was stopped after 35 minutes, because its lock check had nothing
to compare (N/A); the run below is the second, in which the lock check
passed.

.. table:: Table 1. The steps of make signoff (checks/signoff.sh summary)

   ============== ======= =========
   step           result  seconds
   ============== ======= =========
   build          PASS    833
   b0-checks      PASS    40
   signoff pwc    FAIL    5,494
   signoff pwc_b0 FAIL    5,012
   own-checks     FAIL    10,506
   ============== ======= =========

The own checks ended at 04:48, about 50 minutes after they started; the
figure of Table 1 counts until both sign-off runs ended, when the script
waits for them. make signoff exited 1, for the two release verdicts and
the own clock-slew check.

2 What was rebuilt
==================

The build (synthesis to the routed repair, GDS, B0's ECO and GDS, and the
hand-off views of both) took 14 minutes with eight threads. Its A0 repair
DEF, A0 GDS, B0 DEF and B0 GDS equal byte for byte those of the working
build from which R12, R15 and R16 were judged (sha256 compared). B0 is
proved equal to A0's routed netlist (5 s) and to the RTL (21 s), and
disturbs 1,248 cells, 0.71% of 174,705, largest move 3.24 um.

3 A0 at the release bars
========================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size, placement, structure, design, bench, grid, coverage,
         crossings, equiv                               (51 to 439 s)
   PASS  lvs          7 of 7 items passed, 787 s
   PASS  rtl          7 of 7 items passed, 885 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  electrical   19 of 19 items passed, 1495 s
   PASS  parasitics, slack (54 of 54), corners, macros, power, mutants
                                                        (1506 to 1578 s)
   FAIL  ir           0 of 2 items passed, 1868 s
     fail drop/VDD: 8.2416 % (at most 3), 51.9 mV at u_invq.u_queue_lo.u_ram (6.28, 116.52)
     fail drop/VSS: 9.8994 % (at most 3), 62.4 mV at u_invq.u_queue_lo.u_ram (6.28, 117.288)
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  exceptions, clocks, constrained, sdc           (5182 to 5184 s)
   PASS  routing      5 of 5 items passed, 5482 s
   PASS  goals        5 of 5 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF FAIL pwc (not signed off): 28 passed; failed: ir; not applicable:
     frozen, antenna, rebuilt, levels, faults

Figures (report.json): setup +11.4 ps at SS in func, +252 ps in capture,
+4,556 ps in shift; hold +4.6 ps at FF; power 197.1 mW; drop 62.4 mV; the
same as R16's.

4 B0 at the release bars
========================

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size, placement, design, bench, structure, grid, coverage,
         crossings, mutants                             (80 to 431 s)
   PASS  frozen       6 of 6 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 793 s
   PASS  rtl, gatesim, macros, power, parasitics        (974 to 1479 s)
   FAIL  electrical   16 of 19 items passed, 1479 s
     fail slew/func/SS: 8 pins over; worst input246748/A 0.0818 ns (at most 0.075),
          axi_rdata[328] 0.08131 ns (at most 0.075)   (the same in shift and capture)
   PASS  slack        54 of 54 items passed, 1488 s
   PASS  corners      14 of 14 items passed, 1488 s
   FAIL  ir           0 of 2 items passed, 1726 s
     fail drop/VDD: 8.2416 % (at most 3), 51.9 mV at u_invq.u_queue_lo.u_ram (6.28, 116.52)
     fail drop/VSS: 9.8994 % (at most 3), 62.4 mV at u_invq.u_queue_lo.u_ram (6.28, 117.288)
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  exceptions, clocks, constrained, sdc           (4794 to 4796 s)
   PASS  routing      5 of 5 items passed, 4993 s
   PASS  goals        5 of 5 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF FAIL pwc_b0 (not signed off): 28 passed; failed: ir, electrical;
     not applicable: antenna, rebuilt, levels, faults

Figures: setup +10.0 ps at SS in func, +252 ps in capture, +4,556 ps in
shift; hold +1.5 ps at FF with 10 ps of hold uncertainty; power 197.1 mW;
the same as R16's.

5 Own checks
============

A0 (``make own-checks``): reserved stripes, hold area (5.01%, 18,220
cells), A0 under B0's limits (341 instances against 1,747), floorplan
(utilization, pins, orientation, rows beside 11,244 macro pins, chains),
scan shift (16 chains, 22,807 registers), four-state reset and Vt mix
(19.24% SLVT) pass. Clock slew fails in every mode: 52 of 27,659 pins over
60 ps at SS, worst 71.4 ps at clkbuf_leaf_0__028278_/A; 1 pin at TT
(65.4 ps) and FF (63.3 ps).

B0 (``make own-checks-b0``): reserved stripes, hold area (5.00%, 18,232
cells) and Vt mix (19.13% SLVT) pass.

6 Beside the run
================

The trials of R19 ran beside this run on cores 9 to 14 (those of R18
beside its first try), and sign-off's power and ir checks on R19's trial
f7 ran beside the B0 run, with two jobs; none of them reads or writes this
run's folders. Memory stayed above 13 GB free while they ran.
