.. ----------------------------------------------------------------------
.. r31_b0_frozen_tree.rst: B0's own checks, hand-off period, frozen clock wires
.. ----------------------------------------------------------------------

====================================================================
R31: B0 measured as A0, its clock wires kept, and its timing models
====================================================================

1 Own checks of B0 and the period of the hand-off models
========================================================

Commit 8a3ee08 makes ``make own-checks-b0`` run on B0's final DEF every
own check of A0's layout whose result the ECO can change: the clock-tree
slew at every pin, in the three modes and at the three corners, with
B0's constraint files read after each mode's own; B0's limits (10 ps of
hold uncertainty, 75 ps on data nets) at SS and FF with no instance
allowed to fail; the floorplan of the final layout; the scan chains of
B0's netlist; the reserved M7 stripes, the hold-cell area and the SLVT
share. The reset check reads the RTL and stays A0's. The new check
``make handoff-period`` fails where a corner's timing model of either
revision needs a longer period than constraints/func.sdc gives a clock;
``make signoff`` runs it after the build.

Each new check was seen to fail on a bad input:

.. code-block:: text

   own-b0-clock-slew-case (tests/cases/clock_slew_weak.def, B0's constraints)
   FAIL clock_slew clock_slew_weak SS: 49 of 52 pins over 60 ps, worst 763.4 ps at clock_weak/Y

   handoff-period-case (tests/cases/handoff_period_slow)
   FAIL handoff report: SS model: clk needs 840.0 ps, over its period of 833 ps

On the B0 of R30 (ECO of 9d44e09) both fail, in functional mode at SS:

.. code-block:: text

   FAIL clock_slew func SS: 2 of 27942 pins over 60 ps, worst 61.8 ps at clkbuf_leaf_1__028339__region2/A
   b0: FAIL handoff report: SS model: clk needs 836.5 ps, over its period of 833 ps

and A0's models pass (clk 832.7 ps at SS).

2 Why R30's B0 missed
=====================

Read with the ECO's own extraction, A0 against R30's B0:

- **The clock tree's wires moved.** 206 of the 2,518 clock nets came out
  of the ECO with other wires than A0's. The router moves wires already in
  the design to make way for new ones, clock nets' too, whatever their
  don't-touch. The sign-off command's frozen check keeps the tree's cells,
  places and connections, not its wires.
- **The gate net ``_028339__region2``** (bank 2's input gate, region 2,
  99 um to four leaf buffers) kept its length, 99.037 um, but its wire
  capacitance rose from 20.66 to 21.76 fF with the ECO's wires beside it,
  and its two western leaf buffers' inputs from 58.3 to 60.4 ps.
- **Setup.** The worst endpoints are bank 2's ``line_valid`` registers,
  behind a path from ``snoop_compare_la`` through 33 cells, all but the
  first SLVT, with a 26-load net at its end; A0 has 0.3 to 1.6 ps on them.
  In B0 the launch clock came 1.2 ps later (two tree nets with other
  wires) and five data nets of the path took 0.5 to 1.3 fF more, to
  -3.46 ps.

3 Trials
========

Each trial is the ECO on R30's A0 (the repair database of 16abab3), in a
build folder of its own, on cores 0 to 7 with eight threads unless marked.
The figures are the ECO's own (its extraction, functional mode at SS);
"own check" is ``make own-b0-clock-slew`` in functional mode at SS on the
trial's DEF; "model" is the SS timing model written by flow/views.tcl from
the trial's database.

.. table:: Table 1. B0 trials of R31

   ===== ================================================ ======== ============== ============ =============== ========
   trial change                                           setup    pins over      worst hot    own check,      model
                                                          (ps)     their limit    clock pin    worst clock     clk (ps)
                                                                   (data, clock)  (ps)         pin (ps)
   ===== ================================================ ======== ============== ============ =============== ========
   R30   9d44e09: the router free to move clock wires     -3.46    0, 2           60.48        61.8, fail      836.5
   v5    clock nets made special wiring while the router  -29.61   24 in all      60.49        n/a             n/a
         runs (their wires kept, seen as no clock)
   v6    control of v5, as R30, seven threads, with the   -4.83    17 in all      77.58        n/a             n/a
         clock pass (ECO nets beside a hot clock net
         routed again at twice the spacing)
   v7    clock nets' wires of the fixed type throughout;  -7.35    12 (124.1 ps), none over     59.0, pass      n/a
         clock pass at the end (guard 59 ps, gap 0.08 um)          0              the guard
   v8    v7 with clock passes after every routed repair,  stopped  n/a            n/a          n/a             n/a
         guard 57 ps: 3,329 router markers in round 3
   v9    v8 with the free tracks beside 26 clock nets of  -23.4    n/a            n/a          n/a             n/a
         50 ps and more blocked: stopped after the
         first routed repair
   v10   passes only at the end, then routed repair, in   -22.5    n/a            62.30        n/a             n/a
         three turns: stopped
   v12   wire type fixed only while the router runs:      -11.4    n/a            n/a          n/a             n/a
         stopped after the first routed repair
   v13   v10 with a guard of 58.5 ps and a gap of         -22.45   n/a            61.59        n/a             n/a
         0.04 um: stopped
   v14   fixed wires, no clock pass, three more routed    -3.89    0, 7           64.92        66.1, fail      836.9
         repairs at the end (none gained)
   v15   the router free, then A0's wires put back on     -5.80    0, 3           61.23        63.0, fail      n/a
         the 237 clock nets it had moved, seven threads
   v16   v14 with the clock pass, nets under 5 ps of      -4.48    11 (98.2 ps),  61.09        60.5, fail      n/a
         slack left in place                                       2
   v17   v15 with v16's pass and a slew repair after it   -5.73    10 data        2 nets       n/a             n/a
   v18   v17 with every net beside a hot clock net a      -9.18    n/a            62.95        n/a             n/a
         candidate, seven threads: stopped
   v19   v7 with halfway repeaters for the data nets that stopped  n/a            n/a          n/a             n/a
         the clock pass slowed: a load was a register of
         the frozen tree, which refused the new net
   v20   v19 with that register's data pin let go to its  -8.78    0, 0           none over    59.4, pass      841.8
         repeater (commit 2f0ce1d)                                                the guard
   ===== ================================================ ======== ============== ============ =============== ========

v6, v15, v17 and v18 ran on seven threads, the others on eight. Runs with
the same script, threads and start gave the same figures (v7, v19 and v20
agree up to the clock pass).

The trials show three things:

- **Fixed wires keep the tree.** With the clock nets' wires of the fixed
  type for the whole ECO, every trial ended with each clock net's wire
  shape for shape A0's; the ECO now checks this and stops otherwise.
  Fixed only while the router ran (v12), the routed repair planned on
  moving clock wires and undid its rounds. Kept as special wiring (v5),
  the clock nets lost their extraction in between and the router no
  longer saw them as clocks.
- **Kept wires gather the ECO's wires.** A wire that cannot step aside
  gets the ECO's new wires beside it: the same three gate nets
  (``_028345_``, ``_028347_``, ``_028339__region2``, two of them the
  crossbar's request gates of banks 0 and 2) read 63.6 to 64.9 ps in the
  ECO's extraction in every trial with fixed wires, against 54.9 to
  59.5 ps in A0. Spacing the ECO's nets beside them mends them within two
  passes in v7, but each net routed again at twice the spacing costs
  setup and slews elsewhere, and repeated or earlier passes diverge (v8,
  v10, v13, v18). Blocking the tracks beside the clock wires from the
  start cost 20 ps of setup (v9).
- **Setup stays short of the period.** No trial ended at or above zero in
  the ECO's own timing, which the hand-off models share. The routed
  repair stops 2 to 6 ps short on bank 2's ``line_valid`` and the pool's
  ``candidate`` registers, and more rounds gain nothing (v14).

The two extractions disagree on the clock pins by up to 2 ps either way:
``clkbuf_leaf_1__028339__region2/A`` read 60.48 ps in the ECO's and
61.8 ps in the own check's (R30's B0), ``clkbuf_1_1__f__028347_/A``
61.1 and 60.5 ps (v16).

4 The B0 of 2f0ce1d (v20)
========================

The ECO of commit 2f0ce1d, run on R30's A0 in a build folder of its own
(``FLOW_BUILD_DIR``, cores 0 to 7, eight threads, 19 minutes):

.. code-block:: text

   b0 eco: clock pass last 1, _028345_ at 64.92 ps (A0 54.91), 31 ECO nets beside it
   b0 eco: clock pass last 1, _028347_ at 63.60 ps (A0 59.46), 15 ECO nets beside it
   b0 eco: clock pass last 1, _028339__region2 at 64.08 ps (A0 58.35), 15 ECO nets beside it
   b0 eco: clock pass last 1, 61 nets routed again with twice the spacing
   b0 eco: clock pass last 2, _028345_ at 59.31 ps (A0 54.91), 32 ECO nets beside it
   b0 eco: clock pass last 2, 32 nets routed again with twice the spacing
   b0 eco: after the repeaters of last, 0 data pins over the limit
   b0 eco: routed repair, router DRC violations 0
   b0 eco: every clock net has A0's wire
   b0 eco: after, 0 hold endpoints and 0 slew pins failing in functional mode
   b0 eco: after, 0 hold endpoints and 0 slew pins failing with the test ports free
   b0 eco: 2676 added, 1370 resized, 247 moved of 168794 cells, largest move 2.391 um

The ECO's own figures: setup -8.78 ps at SS (TNS -62.5 ps), hold +2.72 ps
at FF with 10 ps of uncertainty and 15 ps into the macros, no pin over
its limit in either set of modes, no router marker. The own checks run on
its DEF, piece by piece through the targets that ``make own-checks-b0``
calls (the shift and capture sessions of the clock-slew check as its
recipe writes them, side by side), in the working build beside CI:

.. code-block:: text

   PASS clock_slew func SS: 27942 pins, worst 59.4 ps at clkbuf_1_0__f__028347_/A, limit 60 ps
   PASS clock_slew func TT: 27942 pins, worst 50.1 ps at u_pool.g_lane[3].g_entry[7].u_entry_gate.u_cell_region3/CLK, limit 60 ps
   PASS clock_slew func FF: 27942 pins, worst 47.5 ps at u_pool.g_lane[3].g_entry[7].u_entry_gate.u_cell_region3/CLK, limit 60 ps
   (shift and capture: the same figures at each corner)
   PASS b0_share: 0 instances fail under B0 limits, 0% of 171470 instances is 0
   PASS chains       16 chains of 1429 to 1430 registers, 22872 in all
   PASS scan shift: 16 chains, 22872 registers, 1630 cycles
   PASS eco_disturbance: 4224 cells disturbed, 2.50% of 168794, largest move 2.391 um; macros, pins and special wiring unchanged
   PASS hold_area: 7569 hold cells, 510.8 um2, 2.23% of cell area, limit 7%
   PASS vt_mix: SLVT share 23.61%, limit 25%
   PASS reserved_m7: no shape of any net on a reserved stripe

B0 is proved equal to A0's routed netlist and to the RTL (tools/eqcheck.sh
as ``make b0-equivalence`` calls it, on the trial's netlist). Its timing models, written by flow/views.tcl from the ECO's
database, give ``clk`` a minimum period of 841.8 ps at SS, 664.2 ps at TT
and 595.2 ps at FF; ``make handoff-period`` fails on them. The insertion
delays of ``clk`` lie 3.0 to 5.8 ps above A0's: the tree's wires are
A0's, and the ECO's wires beside them add load.

5 Not run
=========

- **The sign-off command on R31's B0**, whole or in parts. Its setup in
  the ECO's own timing misses by 8.78 ps; R30's B0 read 7.9 ps better in
  the sign-off command than in the ECO's timing, which would leave this
  one near zero.
- **make signoff from a clean checkout.** A whole run takes about two and a
  half hours a configuration after a build of about an hour; it was not
  started in this session.
- **make own-checks-b0 as one target.** Its checks ran piece by piece
  (section 4), each passing.
- **A rebuild of this B0 by make** in the working build: build/b0 still
  holds R30's B0.
