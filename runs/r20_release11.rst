.. ----------------------------------------------------------------------
.. r20_release11.rst: gated macro clocks and the layout of release 1.1
.. ----------------------------------------------------------------------

=======================================================
R20 to R25: gated macro clocks and a new A0 layout
=======================================================

1 Macro clock power (R20)
=========================

Release 1.0 clocked every macro port in every cycle, and the kit's macro
Liberty charges its clock energy on each edge whatever the enable. The
SRAM wrappers now gate each port's clock with that port's enable (commit
ca1642f). Table 1 gives the sign-off command's power check by macro kind,
before on release 1.0's layout (the flow of commit 0c493d7, rebuilt byte
for byte as R12's repair DEF up to its hash) and after on the first
routed layout with the gates (A1 below, release 1.0's floorplan, pins and
grid). Both ran as ``signoff run signoff/pwc.toml --only power`` (and
``power,ir`` for A1), and the table is made from the check's instance
report by checks/power_by_kind.py.

.. table:: Table 1. Power at SS by kind (mW)

   ============================ ===== ================ ================ =========
   item                         count Liberty, each    Liberty, each    specified
                                      before / after   total before /   each
                                                       after
   ============================ ===== ================ ================ =========
   data macros                  16    3.36 / 0.37      85.7 / 37.9      2.0
   tag macros                   12    3.36 / 0.76      58.3 / 27.2      1.5
   intake queue macros          2     6.58 / 1.67      14.2 / 4.3       0.5
   invalidation queue macros    2     6.58 / 0.13      14.2 / 1.3       0.5
   clock tree and gates                                7.5 / 6.4
   registers                                           7.3 / 7.3
   other cells                                         10.0 / 9.9
   total                                               197.1 / 94.2
   ============================ ===== ================ ================ =========

The totals include the specified power that the limits add to each macro
(52 mW in all). The report lines:

.. code-block:: text

   before  PASS  power  4 of 4 items passed, 1270 s   figures: power_mw=197.13
   after   PASS  power  4 of 4 items passed, 1291 s   figures: power_mw=94.244

The same run's drop check on A1, with release 1.0's grid and the bumps of
the specification's section 7.5 unchanged, failed only because the drop
had closed under its pending row:

.. code-block:: text

   FAIL  ir  2 of 3 items passed, 1895 s
         fail pending/*: nothing fails under the pending row pwc:ir: remove the row
   VDD   Worstcase IR drop: 1.03e-02 V   Percentage drop: 1.63 %
   VSS   Worstcase IR drop: 8.91e-03 V   Percentage drop: 1.41 %

Both worst points are u_intake.u_queue_lo (1.67 mW of Liberty power, which
is now the largest queue figure). 10.3 mV leaves 46% of the 18.9 mV limit,
well over the 10% that the ECO needs, so the grid and the bump map stay as
they are, and the queue macro grid, the queue pairs moved under both M7
straps and the west VSS bump column of R19 are not built. Each of those
had cost setup: the queue shift alone took placement slack from 24.3 to
11.5 ps and global route to -54.4 ps in trial A3 below.

2 Layout trials (R21)
=====================

Each trial ran the whole flow in a build folder of its own on seven
threads (the flow's results do not depend on the thread count; the
chosen one was rebuilt in the working tree on eight, and its repair DEF
came out byte for byte the same). Figures are the flow's own at SS, with
hold at FF and clock slew by the flow's extraction.

.. table:: Table 2. Layout trials

   ====== ======================================== ======== ======== ======== ======== ======== ========
   trial  change                                   place    global   global   routed   clock    hold FF
                                                   WNS      route,   route    repaired slew     (ps)
                                                   (ps)     first    repaired WNS (ps) (ps)
   ====== ======================================== ======== ======== ======== ======== ======== ========
   R12    release 1.0                              n/a      n/a      -34.4    +1.00    72.5     +5.09
   A1     gated macros, chains by clock gate,      +26.1    -96.6    -7.56    +0.66    80.8     +5.70
          no hold repair at the tree stage
   A2     A1 with pins in reach and the queue      +26.7    placement only
          grid of R19
   A3     A2 with walker data-path enables,        +11.5    -175.4   -54.4    stopped
          clock gates by region, port buffers
          fixed before placement
   A4     A3 without the queue grid and shift      +24.3    -46.8    -15.9    +2.21    59.2     +8.09
   A5     A4 without the walker data-path          +24.9    -89.4    -8.85    +1.02    56.7     +11.14
          enables
   A7     A5 with the scan fix of section 3 and a      +28.8    -90.5    -14.5    +1.02    71.9     +5.01
          delay cell on each reset port
   A8     A7 with regions of 70 um                     +28.8    -85.0    -34.2    -8.27    77.0     +7.93
   A9     A7 with regions of 85 um                     +28.8    -79.1    -39.4    -12.61   71.4     +5.19
   ====== ======================================== ======== ======== ======== ======== ======== ========

A1 already took the scan chains by clock gate: 1,061 links between gates
where R12 had 13,068, 6,569 hold cells (417 um2) on the global routes and
none at the tree stage, against 10,916 and 7,002 in R12. Its clock slew
got worse, because the tree keeps the long first nets under the gates.

A3 added three things at once. The walker's lookup, request and slot
registers took a load enable on the free-running clock in place of their
gates, the tree stage copied every other gate whose registers span more
than 100 um, and each port buffer was fixed at the free site nearest its
pin before placement. Its global route missed by 54.4 ps, with the worst
paths at u_bank2.line_valid as in R19: the queue shift was still in. A4,
the same without the shift, routed with +2.21 ps and no clock pin over
60 ps. A5 kept the walker gates too, and copied them like the others.
It routed with +1.02 ps, the lowest clock slew and 725 um2 less cell area
than A4, and left no new mutant survivor, where the walker data-path
enables had left one (a slot load stuck at 0 in one walker, which the
locked testbench does not reach). A5 is the new A0, and the walker RTL
keeps its gates.

The tree copies 157 gates into 337 copies in A5. The crossbar request
gates and the MSR gates stay single, because their enables have 14 to
65 ps to spare and every copy takes the gate's early clock (trial B of
R11 copied every gate and failed on those enables).

3 Whole sign-off run on the new A0 (R22)
=======================================

A5 was rebuilt in the working tree at commit 96c5f19 (repair DEF byte for
byte A5's) and signed off whole with ``signoff run signoff/pwc.toml -j 10
--record``, with the own checks beside it. It took 3 h 12 min, the
constraint audits (sdc, clocks, constrained, exceptions) most of it, with
the B0 ECO, a CI run and layout trials on the same cores, and ended:

.. code-block:: text

   SIGNOFF FAIL pwc (not signed off): 26 passed; failed: crossings, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its 25 figures (A0 rows only; the B0 rows are
still those of R16). Two checks failed:

.. code-block:: text

   FAIL  crossings  9 of 10 items passed, 570 s
         fail reset/ring_rst_n: ring_rst_n to u_ring_reset.stage[0]: stage 1 of 2
         (u_ring_reset.stage[0]) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_lockup_11_1, u_ring_reset.stage[1]
   FAIL  slack      52 of 54 items passed, 3109 s
         fail hold/shift/FF: -0.001198 ns (at least 0), ring_rst_n to
         u_ring_reset.stage[0]$_DFF_P_/D; 1 of 50603 endpoints miss
         fail hold/capture/FF: the same path

The first comes from the scan stitching by clock gate: chain 11 now passes
from its ring_clk segment to clk right after the ring reset synchronizer's
first stage, and the lockup latch takes that stage's output. The second is
a reset path that only the test modes time: the reset port's buffer now
stands at its pin, so the path is 1.2 ps short of the stage's hold at FF.
Both fixes are in trial A7 (a first stage trades places with the register
before it on its clock, and each reset port's buffer is a delay cell), but
they move the placement. A7 came out with 25 clock pins over 60 ps, and
smaller regions for the gate copies (A8, A9) cost 8 to 13 ps of setup and
did not bring the slew down. With no time left for a whole run on another
layout, the scan fix was reverted (commit 8164491) and A0 stays A5, with
both misses on pending rows.

Every other check passed: setup at SS +9.5 ps in func, hold at FF +10.8 ps
in func and +7.5 ps at SS in the test modes, electrical, drc, lvs, grid,
routing, the constraint audits, gatesim, equiv, rtl and the drop (10.3 mV
on VDD, 9.0 mV on VSS, 96.0 mW). Every own check passed beside it: clock
slew worst 57.5 ps at SS in every mode, hold cells 2.21% of cell area,
SLVT 19.55%, the floorplan check with every port within 17 um. Table 3
gives the power by kind from this run.

.. table:: Table 3. Power at SS of the new A0 (R22, mW)

   ============================ ===== ============= =========
   item                         count Liberty, each total
   ============================ ===== ============= =========
   data macros                  16    0.37          37.9
   tag macros                   12    0.76          27.2
   intake queue macros          2     1.67          4.3
   invalidation queue macros    2     0.13          1.3
   clock tree and gates                             8.3
   registers                                        7.3
   other cells                                      9.7
   total                                            96.0
   ============================ ===== ============= =========

4 B0 on the new A0 (R23)
========================

``make b0`` ran the ECO unchanged on the new A0's repair database. Timed
under B0's constraints before any edit, A0 fails no hold endpoint at 10 ps
and 32 slew pins at 75 ps (0.02% of cells), none of them on a port net.
After the ECO the flow reads setup +1.12 ps and 2 pins at 75.03 and
75.01 ps:

.. code-block:: text

   b0 eco: 229 added, 243 resized, 2 moved of 166898 cells, largest move 0.886 um
   PASS eco_disturbance: 472 cells disturbed, 0.28% of 166898, largest move 0.886 um;
        macros, pins and special wiring unchanged

B0 is proved equal to A0's routed netlist (24 s) and to the RTL (83 s).
The sign-off command's crossings check fails on B0 as on A0, since B0 keeps
the scan order. A first run of its electrical and slack checks was stopped
when memory ran short beside the whole run on A0; a second one
(``--only frozen,electrical,slack -j 3``) gave:

.. code-block:: text

   PASS  frozen      6 of 6 items passed, 440 s
   FAIL  electrical  16 of 19 items passed, 2409 s
         fail slew/func/SS: 3 pins over; worst _142669_/A3 0.07633 ns (at most 0.075)
   slack open: hold/shift/FF -0.006198 ns and hold/shift/TT -0.002111 ns,
         ring_rst_n to u_ring_reset.stage[0]$_DFF_P_/D (and the same in capture)

No port net is over 75 ps. The three pins are on one internal net that the
ECO's own extraction read at 75.03 ps, so the ECO stopped 1.3 ps short of
what sign-off reads. B0 had no whole sign-off run.

5 Not run
=========

The walker data-path enables of A3 and A4 were not taken to sign-off. No
layout of A2 to A4 ran the sign-off command.

6 Scan order and reset hold mended on the routed layout (R24)
=============================================================

Both misses of R22 were mended in the repair stage, on the routed
database, so that placement, clock tree and every other net stay as in
R21's A5 (commit 30239fc):

* **Scan order.** Before its repair rounds the stage looks for a lockup
  latch or scan output whose chain source is a synchronizer's first stage
  (data straight from a port or from a register of another clock, as the
  scan stage defines it). Such a stage trades places in its chain with the
  register before it, which must be on the same clock net and no first
  stage itself. Three pins change nets (the stage's and that register's
  scan inputs and the latch's D), and only those three nets are routed
  again. The stage then checks that no first stage is left behind a latch,
  and exits with an error if one is.
* **Reset hold.** The functional constraints take both reset ports off
  hold, since they are asynchronous there; the test modes time each reset
  port to its first stage with the same input delay, clock and uncertainty.
  Round 2 lifts that exception (``unset_path_exceptions -hold -from``), so
  the routed hold repair sees the path. The flow's extraction read the
  path at -1.32 ps at FF before the repair, where sign-off had read -1.2 ps.
  The B0 ECO lifts the same exception.
* **B0 slew.** The ECO repairs slew 3% inside B0's 75 ps: repaired to the
  limit itself, it had left one net at 75.03 ps in its own extraction,
  which sign-off read at 76.3 ps (R23).

.. code-block:: text

   repair: before repair, hold from the reset ports at FF -0.94 ps
   repair: 1 first stages behind lockup latches
   repair: u_ring_reset.stage\[0\]$_DFF_P_ trades places with u_ring_reset.stage\[1\]$_DFF_P_ before scan_lockup_11_1
   repair: scan_order, 3 nets routed again, router DRC violations 0
   repair: after repair, 0 clock pins over 60 ps
   repair: after repair, hold from the reset ports at FF 12.33 ps
   repair: after repair, 0 first stages behind lockup latches

The hold repair put one HB1xp67 delay cell before
u_ring_reset.stage[0]/D. Setup stays +1.02 ps at SS, hold +11.14 ps at FF
and the worst clock slew 56.7 ps (the flow's figures, as R21's A5). The
repair stage took 194 s. The sign-off crossings check on this layout
(``--only crossings``) passed 10 of 10 items in 411 s.

The B0 ECO on it:

.. code-block:: text

   b0 eco: after, 0 hold endpoints and 0 slew pins failing in functional mode
   b0 eco: after, 0 hold endpoints and 0 slew pins failing with the test ports free
   b0 eco: 784 added, 560 resized, 5 moved of 166893 cells, largest move 4.595 um

with setup +1.12 ps at SS and hold +7.57 ps at FF under B0's 10 ps of
uncertainty. The slew margin costs cells: 1,344 added or resized against
472 in R23, 0.81% of the cells against 0.28%, and the largest move is
4.6 um against 0.9 um, all within the bounds (5%, 5 um).
The own check counts 1,344 distinct disturbed cells (``make
own-eco-disturbance``), where the ECO's own counts add up to 1,349; the
difference was not traced. A0
has 7,711 hold cells, 2.21% of cell area, and B0 7,958, 2.29% (own
checks in R25).

7 make signoff from a clean clone (R25)
=======================================

``SIGNOFF_RECORD=1 make signoff`` ran in a clean clone of commit 5f0ecec
beside the project's other work folder, with an empty build folder. Its
build rebuilt A0's repair DEF byte for byte as R24's (sha256 08cf7150...)
in 21 minutes; B0 was proved equal to A0's routed netlist (14 s) and to
the RTL (63 s). The whole run on A0 took 2 h 56 min (10,549 s), the
constraint audits of func, shift and capture at SS 2 h 13 min of it, on
one core each after the extraction; a CI run in another clean clone ran
beside the audits for 30 minutes.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 539 s
   PASS  slack        54 of 54 items passed, 2910 s
   PASS  electrical   19 of 19 items passed, 2900 s
   PASS  ir           2 of 2 items passed, 3275 s
         drop/VDD 1.6413 % (at most 3), 10.3 mV at u_intake.u_queue_lo.u_ram
         drop/VSS 1.4265 % (at most 3), 8.99 mV at u_intake.u_queue_lo.u_ram
   PASS  power        4 of 4 items passed, 2653 s  (96 mW, workload, func, SS)
   PASS  sdc          33 of 33 items passed, 9988 s
   PASS  routing      5 of 5 items passed, 10549 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Setup at SS is +9.5 ps in func, +4,595 ps in shift and +176 ps in capture;
hold is +10.8 ps at FF in every mode (u_pool.g_walker[10].u_walker.next_q
[73]), +27.0 ps at SS and +16.8 ps at TT. The reset path that R22 failed
no longer limits hold in any mode. The record check wrote A0's 25 figures
to runs/signoff.csv: against R22 only hold (from -0.001198 to +0.010805
ns), power (96.0064 to 96.0041 mW), cell area and wire length moved.

Every own check passed beside the run: reserved stripes, clock slew in
three modes at three corners (worst 57.5 ps at SS), hold area, B0's share
before the ECO (132 instances against 1,669), floorplan with port reach
(worst 14.1 um), scan shift through all 16 chains of the final netlist,
four-state reset and Vt mix (SLVT 19.55%); on B0's DEF reserved stripes,
hold area (2.29%) and Vt mix (19.44%).

The whole run on B0 (the ECO of R24, 3% slew margin) started at once
after A0's. It was stopped at 3,981 s, during its constraint audits, so
that the session could land with a B0 of more slew margin judged; by then
21 checks had passed and one had failed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 522 s
   PASS  frozen       6 of 6 items passed, 1073 s
   PASS  lvs          7 of 7 items passed, 1484 s
   PASS  gatesim      24 of 24 items passed, 2181 s
   PASS  power        4 of 4 items passed, 2672 s
   FAIL  electrical   16 of 19 items passed, 2935 s
         fail slew/func/SS: 3 pins over; worst _142669_/A3 0.07633 ns (at most 0.075),
         _142669_/A2 0.07633 ns (at most 0.075)
   PASS  slack        54 of 54 items passed, 2948 s
   PASS  ir           2 of 2 items passed, 3320 s

(and lock, placement, size, bench, design, structure, grid, coverage,
mutants, equiv, rtl, macros, parasitics and corners). Its slew report
gives ``load_slew265974/Y`` at 75.28 ps and the two input pins of
_142669_ at 76.33 ps, the same pins as in R23. The ECO's own extraction of
that B0 reads 70.27 ps at those pins and 69.60 ps at the driver's output:
sign-off's extraction loads the driver, a BUFx2 whose load stands about
53 um away, 8% more, beyond the ECO's 3% margin. The record check wrote
A0's figures only; B0's rows in runs/signoff.csv are still R16's.

``make signoff`` ended with its summary:

.. code-block:: text

   build          PASS   1273 s
   b0-checks      PASS     98 s
   signoff pwc    PASS  10568 s
   signoff pwc_b0 FAIL   3981 s
   own-checks     PASS  14549 s

8 B0 with 10% slew margin (R26)
===============================

Commit 653152c sets the ECO's slew margin to 10%. ``make b0`` on R24's A0:

.. code-block:: text

   b0 eco: after, 0 hold endpoints and 0 slew pins failing in functional mode
   b0 eco: 1811 added, 1570 resized, 37 moved of 166893 cells, largest move 4.595 um
   PASS eco_disturbance: 3392 cells disturbed, 2.03% of 166893, largest move 4.595 um;
        macros, pins and special wiring unchanged

Setup is +0.77 ps at SS and hold +7.50 ps at FF by the ECO's figures. B0
is proved equal to A0's routed netlist and to the RTL (``make
b0-equivalence``), and its own checks pass: reserved stripes, 8,045 hold
cells (2.31% of cell area), SLVT 19.25%. The sign-off command ran in parts
on it (``signoff run signoff/pwc_b0.toml --only
frozen,electrical,slack,lvs,drc -j 12``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 743 s
   PASS  lvs          7 of 7 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 2781 s
   PASS  electrical   19 of 19 items passed, 2787 s
         slew/func/SS 0 pins over; worst hold383076/A 0.06901 ns (at most 0.075)
   PASS  slack        54 of 54 items passed, 2794 s
         setup/func/SS 0.009178 ns; hold/func/FF 0.007391 ns (the same in
         shift and capture); setup/shift/SS 4.5949 ns; setup/capture/SS 0.17563 ns
   SIGNOFF PARTIAL pwc_b0 (not signed off): 5 passed

The pins of R25 are no longer over the limit, and no other pin is: the
worst data-net slew is 69.0 ps at SS. The other checks were not run on
this B0, and it had no whole run: crossings, power, ir, gatesim, equiv and
the rest passed in R25 on the ECO with 3% margin, which differs from this
one only in the ECO's buffers and sizes. A whole run with ``--record`` on
this B0, and the ``--release`` runs of both configurations, are still to
be made; release 1.1 is not declared.



