.. ----------------------------------------------------------------------
.. r27_defect_repairs.rst: RTL repairs, scan guard and the layouts after them
.. ----------------------------------------------------------------------

===================================================================
R27 to R29: RTL repairs, the scan guard and their layouts
===================================================================

1 Faults and tests
==================

Five faults of the frozen RTL and one of the flow were repaired together,
each with a testbench test that failed before its repair (commits f092226,
41b40d5, 7ea3e4b, fa63fda and e6b1360). Table 1 lists them with the
bench's result on the RTL before the repair. The tests are scenarios in
the existing runs, so the bench keeps its twelve runs.

.. table:: Table 1. Faults, their tests and the result before the repair

   ============================= ================= ===============================================
   fault                         run               result before the repair
   ============================= ================= ===============================================
   failing reads hang walks      ``fills``         8 of 8 walks without completion after 4,000
                                                   cycles, 525 reads of the failing lines
   oldest walk starves           ``replacement``   97 accepted walks without a completion for
                                                   5,000 cycles after the input stopped
   cancelled reads issued        ``config``        3 lines read twice after a bank change, 1 read
                                                   with every bank disabled
   PERR over resets              ``core_reset``,   PERR 0000 after a core reset with b710 logged;
                                 ``ring_reset``    be80 read back after a ring reset
   ARVALID in reset              every run         axi_arvalid 1 in 21 of 40 core resets, at 44
                                                   edges with rst_n low
   scan guard                    make              the first stages of the ring node's two
                                 check-first-...   handshake synchronizers not recognised
   ============================= ================= ===============================================

The sign-off command's function checks on the repaired RTL (run on the
commit of fa63fda):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 99.229 %, branches 99.105 %
   PASS  mutants      2 of 2 items passed      28 of 30, 19 of 20 in control

The first mutant run on 7ea3e4b caught 27 of 30 and 18 of 20. Two
survivors lay in the new bank logic (the status of a wait answer that
loses its race with a failing fill, and the domain compare of the oldest
walk's match), and fa63fda added the scenarios that catch them. The
survivors that remain (bank 3 install_set, ring change, arbiter
priority_mask) lie in logic that the repairs did not touch.

2 Constraint of the ARVALID gate
================================

axi_arvalid is now the fill unit's valid anded with the raw rst_n. The
functional constraints bounded every path from rst_n to one period with
the clock latency ignored, and that bound took the new path too. The input
delay of rst_n carries the clock's mean arrival, so the path of 214 ps
read:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: axi_arvalid (output port clocked by clk)
                          0.00  414.73 v input external delay
                                629.03   data arrival time
                        833.00  833.00   max_delay
                       -458.00  375.00   output external delay
                               -254.03   slack (VIOLATED)

and global route stopped at -289 ps. The bound now names register data
pins only (commit 0fa11ff), so rst_n to axi_arvalid is timed as an
ordinary clk path against the AXI output budget.

3 Clock slew on the new layout
==============================

With the repaired RTL and constraints the flow met setup, but the worst
clock pin read 65.6 ps after routing, 9 pins over 60 ps. The pin is the
input of a leaf buffer behind u_xbar.g_bank[3].u_request_gate, a gate that
stays single because its enable is tight: its trunk runs 80 um each way
from one BUFx24 to seven BUFx12 on M4 and M5. In R24 the tree builder had
given the same gate two levels, with no net over 67 um.

.. table:: Table 2. Trials on the clock slew, each from the floorplan on

   ========================================== ============== ============ =========================
   trial                                      setup, global  clock slew   result
                                              route (ps)     (ps)
   ========================================== ============== ============ =========================
   none (layout of 0fa11ff)                   -11.5          65.6         9 pins over 60
   at most 60 um between tree cells           -56.6          77.6 (GR)    stopped at global route
   tree slew aim 35 ps instead of 40          -34.0          68.3         15 pins over 60
   crossbar gates copied by region            -63.9          73.4 (GR)    stopped at global route
   tree trunks over 100 um on wide wires      -55.9          84.2 (GR)    stopped at global route
   slow nets rerouted on wide wires (repair)  (routed)       103.1        19 pins over 60
   repeaters on slow trunks (repair)          (routed)       58.6         0 pins over 60
   ========================================== ============== ============ =========================

Each change to the tree stage moved the placement of the tree and lost
setup at global route. Wide wires on the routed nets read worse. The
repair of the routed layout now gives each clock net that feeds only tree
cells and gates, and has a load over the limit, a BUFx24 on each side for
its loads further than 50 um from the driver, halfway to their centre
(commit f7f38b6):

.. code-block:: text

   repair: 5 tree trunks over 60 ps: _028299_ _028301_ clknet_2_1_0_clk clknet_leaf_80_clk clknet_0__028327_
   repair: clock_slew, 11 nets routed again, router DRC violations 0
   repair: after the repeaters, 0 tree trunks over 60 ps
   repair: after repair, 0 clock pins over 60 ps

4 A0 on a die sized from the new area (R27)
===========================================

Table 3 compares the stages of R27 (the flow of f7f38b6) with R24, the A0
of 30239fc before the repairs. The floorplan stage then still sized the
core from the synthesized area at 56%, and the repaired RTL's 94,685
cells drew a die of 401.490 x 267.570 um: 0.7 um wider and 0.27 um taller
than the outline fixed at RTL freeze. The bump check of CI found the
floorplan's bumps 0.35 um from the sign-off configuration's, and the
whole sign-off run on R27 was stopped after 38 minutes, with lock, size,
design, structure, bench, placement, coverage, grid, crossings, equiv,
rtl, lvs, gatesim, slack, corners, mutants and ir passed (the own check of
clock slew passed in six of its nine modes and corners, worst 58.2 ps,
when it was stopped too). Figures are the flow's, at SS for setup and FF
for hold.

.. table:: Table 3. R24, R27 and R28 by stage

   ============================= ============ ============ ============
   figure                        R24          R27          R28
   ============================= ============ ============ ============
   die (um)                      400.788 x    401.490 x    400.788 x
                                 267.300      267.570      267.300
   synthesized cells             92,516       94,685       94,685
   setup after the tree (ps)     +1.66        +7.73        -0.30
   setup at global route (ps)    -8.85        -11.53       -35.54
   setup after routing (ps)      -0.42        +4.75        -21.92
   setup after repair (ps)       +1.02        +4.77        -17.31
   hold at FF after repair (ps)  +11.14       +5.47        +5.49
   worst clock slew (ps)         56.7         58.6         67.0
   standard cells                155,298      157,903      158,110
   instances with taps           166,893      169,508      169,705
   router DRC violations         0            0            0
   ============================= ============ ============ ============

The scan guard finds four first stages in each (the two reset
synchronizers and the two handshake synchronizers of the ring node), none
behind a lockup latch or at a scan output.

5 A0 within the frozen outline (R28)
====================================

The floorplan stage now draws the frozen core, 394.308 x 260.820 um,
at 56.18% (commit 4022737). The first run stopped at global route:

.. code-block:: text

   route: hold repair on global routes added 6902 cells, 432.3 um2
   Error: route.tcl, 62 route: setup at global route is -83.51 ps, beyond the window of 40 ps

The setup repair on global routes had reached -23.9 ps. Legalizing the
hold cells moved cells and their nets were routed again, and the worst
path then ended on a kill net from bank 2 to the invalidation queue with
94 ps of wire:

.. code-block:: text

   Startpoint: u_bank2.kill_count[2]$_SDFF_PP0_
   Endpoint: u_invq.kill[21]$_SDFF_PP0_
        1   35.49   97.21   38.94 1143.30 v rebuffer303670/Y (BUFx3_ASAP7_75t_SL)
                   286.03   93.77 1237.07 v u_invq.kill[21]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
                                  -99.06   slack (VIOLATED)

A second setup repair on the new routes (commit 79ec6aa) brought global
route to -35.5 ps, and the layout routed, but it does not close (Table
3): setup -17.3 ps after the repair of the routed layout, on bank 2 and 3
line_valid registers, and 4 clock pins over 60 ps:

.. code-block:: text

   repair: 3 tree trunks over 60 ps: _028199__region1 clknet_5_17__f_clk clknet_0__028321_
   repair: after repair, 4 clock pins over 60 ps {u_pool.g_lane[0].g_entry[0].u_entry_gate.u_cell_region1/GCLK 64.8} {clkbuf_leaf_0__028199__region1/A 65.3} {clkbuf_leaf_1__028199__region1/A 67.0} {clkbuf_leaf_71_clk/A 60.4}
   u_bank3.line_valid[209]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1120.40 1137.70  -17.31 (VIOLATED)

The repeaters of section 3 mend a trunk only where far loads lie on
either side of a tree buffer; a gate copy's own output (GCLK) and a
root-tree net with one far load are left over. The same layout without
the second setup repair, with the route window widened to 100 ps in a
build folder of its own, read -83.5 ps at global route, -13.7 ps routed
and -2.5 ps after the repair, with clock slew 64.2 ps; the window is a
guard against routing what does not converge, and was not widened in the
flow.

6 B0
====

The ECO of 653152c on R27 left 11 pins over 75 ps, up to 125 ps:

.. code-block:: text

   b0 eco: after, 0 hold endpoints and 11 slew pins failing in functional mode
   load_slew409196/A                      75.00  125.35  -50.35 (VIOLATED)
   load_slew416516/A                      75.00  123.88  -48.88 (VIOLATED)

All lie in one spot of 35 x 32 um beside bank 2 (x 117 to 135 um, y 86
to 94 um), where the slew repair put 273 buffers, against about 80 ECO
cells in an average spot of that size: the buffers serve bank 2's
row_dup, compare_req and rsp registers, the west fill data and the
walker pool's protect bus, which now reaches every bank. Their own nets
are short (net394702 has two pins 7 um apart) but were routed round the
crowded spot, about 60 um with many vias. The slew pass on the routed
wires ran once; it now repeats, with setup and hold repaired after each
pass, until no pin is over the limit with the test ports free or in
functional mode, or six passes have run (commit afcd68f). On R27 it ended
after three passes:

.. code-block:: text

   b0 eco: slew pass 3, 0 pins over the limit, 0 with the test ports free
   b0 eco: 2226 added, 1880 resized, 184 moved of 169508 cells, largest move 3.309 um

On R28 the ECO of afcd68f was stopped in its first round, after its
first detailed route left 87 router markers and its legalizer moved 50
cells over 5 um, which it put back to their A0 places:

.. code-block:: text

   b0 eco: round 1, 5384 nets to route again
   b0 eco: round 1, router DRC violations 87
   b0 eco: 50 cells moved over 5 um, back to A0: _115649_ _115699_ _115734_ _142587_ _142589_

No B0 is derived from an A0 that misses setup.

7 A0 closed within the frozen outline (R29)
==========================================

R28's worst paths ran from a bank's snoop_compare_la and g_msr la
registers through 32 gates of SLVT logic to its line_valid registers. The
launch clock passed the bank's snoop-compare gate and one more leaf
buffer (420 ps at SS), the capture clock only the free tree (323 ps):
97 ps of skew against a path that the repair of the routed layout could
no longer size. A read of R28's repair database with a script of its own
(not committed) found 282 endpoints under 5 ps on 97 leaf nets; on most
of them the registers' own output paths had 30 to 70 ps to spare, and
hold into them 9 to 21 ps at FF.

The flow of commit 019e869 changes three things:

- **Global route.** The second setup repair after the hold cells (commit
  79ec6aa) is dropped. The route window now judges setup after the
  setup repair on global routes, before the hold cells (-14.93 ps in
  R29). Legalizing the hold cells read -83.5 ps on the incremental global
  routes, and the same database routed to -13.65 ps.
- **Useful skew on the routed layout.** A register whose D misses setup
  and whose own output paths keep at least 45 ps takes a BUFx12 of its
  own behind its leaf buffer, placed at the centre of the registers that
  it takes: 66 registers on 21 leaf nets, setup from -13.59 to -11.11 ps
  before the repair rounds. Hold into them is repaired with every other
  hold path.
- **Drivers and limits.** A slow tree net with no load beyond the
  repeaters' reach gets the strongest driver of its kind: two gate copies
  from ICGx4DC to ICGx8DC, one tree buffer from BUFx12 to BUFx24. The
  limit round runs four times instead of two. After the last repair, the
  driver of each net still over its limit steps up a ladder of sizes
  (one BUFx2 to BUFx3). Every edit's legalization moves neighbours, and
  their nets are routed again with the edited ones.

The route stage rebuilt the trial database of section 5 exactly (-83.51
ps at global route, -13.65 ps routed). The repair stage's log:

.. code-block:: text

   repair: 3 tree trunks over 60 ps: _028199__region1 _028204__region1 clknet_5_17__f_clk
   repair: u_pool.g_lane\[0\].g_entry\[0\].u_entry_gate.u_cell_region1 from ICGx4DC_ASAP7_75t_L to ICGx8DC_ASAP7_75t_L
   repair: useful skew, 66 registers on 21 leaf nets, setup before -13.59 ps
   repair: useful skew, setup after -11.11 ps
   repair: round 1, 2 slew violations with the test ports free
   repair: load_slew244371 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL
   repair: slew pass 2, 0 pins over their limit with the test ports free, 0 on clock nets
   repair: after repair, 0 clock pins over 60 ps
   figures: repair setup_wns_ss     0.62
   figures: repair hold_wns_ff      5.72
   figures: repair clock_slew_max   58.8

.. table:: Table 4. R28 and R29 after the repair of the routed layout (flow figures)

   ================================ ============= =============
   figure                           R28           R29
   ================================ ============= =============
   setup at global route (ps)       -35.54        -83.51
   setup after routing (ps)         -21.92        -13.65
   setup after repair (ps)          -17.31        +0.62
   setup TNS after repair (ps)      -889          0
   hold at FF after repair (ps)     +5.49         +5.72
   worst clock slew (ps)            67.0          58.8
   slew violations, test ports free 16            0
   router DRC violations            0             0
   standard cells                   158,110       157,663
   instances with taps              169,705       169,258
   ================================ ============= =============

Two repair trials on copies of the routed databases came first. On R28's
routed database (with the second setup repair), useful skew took 172
registers and gave -4.55 ps. On the trial database of section 5, it
gave +1.02 ps, with one clock pin at 60.1 ps and two data pins over 100
ps with the test ports free: a BUFx2 drove a net of 48 um that routed to
112 um. A further trial took tree nets from 57 ps instead of 60; a
repeater then took a single far load of a bank's input gate and put a
BUFx24's input in place of a BUFx12's, and the clock slew rose to 63.6
ps. So the aim stays at 60 ps, and clock pins over the limit after the
repairs step up the same ladder as data drivers do.

8 Sign-off of R28 (in part)
===========================

The sign-off command's slack, electrical, placement and goals checks ran
on R28 (``--only``, 32 minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 72 s
   FAIL  electrical   16 of 19 items passed, 1913 s
         fail slew/func/SS: 12 pins over; worst load_slew478103/A 0.1229 ns (at most 0.1), u_pool.g_lane[2].g_entry[0].u_entry_gate.u_cell/SE 0.1117 ns (at most 0.1)
   FAIL  slack        53 of 54 items passed, 1918 s
         fail setup/func/SS: -0.009897 ns (at least 0), u_bank2.g_msr[3].la[0]$_DFF_P_/QN to u_bank2.line_valid[127]$_SDFF_PP0_/D; 39 of 50726 endpoints miss, by 0.1205 ns in all

goals failed only for want of the bench's figures, which a run without
the bench does not make. No whole sign-off run was made on R28, and no
B0 is derived from it. The whole run on R27 was stopped after 38 minutes
(section 4), when its die was found outside the frozen outline.

9 Whole sign-off of R29's A0
============================

``signoff run signoff/pwc.toml -j 7 --record`` on the A0 of R29 (flow of
019e869) took 2 h 7 min and wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2409 s
   PASS  electrical   19 of 19 items passed, 2376 s
   PASS  clocks       24 of 24 items passed, 7212 s
   FAIL  constrained  25 of 26 items passed, 7212 s
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_n
   FAIL  sdc          32 of 33 items passed, 7214 s
         fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
   SIGNOFF FAIL pwc (not signed off): 26 passed; failed: sdc, constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +6.92 ps at SS (u_bank2.g_msr[0].la[8] to
u_bank2.line_valid[116]) and hold +5.06 ps; rst_n to axi_arvalid has
+98.3 ps as an output path at SS. Every data pin is under 100 ps (worst
89.8 ps), and the register clock pins under 60 ps at TT (worst 33.4 ps).
The other passed checks are lock, size, design, structure, bench,
placement, grid, coverage, equiv, rtl, lvs, crossings, power, macros,
parasitics, corners, ir, gatesim, mutants, drc, exceptions, routing and
goals; coverage and mutants read 99.229% lines, 99.105% branches, 28 of
30 and 19 of 20.

The two failures share one cause. Since the ARVALID repair rst_n also
gates axi_arvalid, and commit 0fa11ff left that path to the ordinary clk
timing, with the bound on rst_n naming only register data pins (section
2). rst_n then has a clocked path without a port budget, and its hold is
cut. R25, whose bound took every rst_n path, passed both checks. A bound
on every rst_n path is the repair: one period from the pin, which needs
an input delay for rst_n without the mean clock arrival that the port
budgets carry (about 400 ps; with it, a trial of 0fa11ff read -289 ps on
the ARVALID path). The path is 255 ps from pin to pin at SS in R29, so
it would meet one period less the AXI output budget (375 ps). The
constraints are read by every stage, from synthesis on, so the change
needs a new A0 and a new whole run; neither was made. The failures stand
as pending rows pwc:sdc and pwc:constrained.

10 B0 on R29
============

The B0 ECO ran on the repair database of R29 (``make b0``). Before it,
A0 under B0's constraints failed no hold endpoint at 10 ps and read 991
pins over 75 ps in functional mode and 3,670 with the test ports free.

**ECO of afcd68f.** The slew repair of the first round resized 1,628
cells and put 1,711 buffers; setup repair then found 1,483 endpoints
under A0's reading. The first round routed with 69 router markers and
the second with 2,381, nearly all at two spots 30 x 20 um at the mouth
of the macro channel between bank 2's data macros (x 160 to 190 um, y
85 to 105 um, and its mirror at y 165 to 190 um), where A0's cells
already fill 79% and 72% of the area and the router found more nets than
tracks. The slew pass that followed stopped in the legalizer:

.. code-block:: text

   b0 eco: round 2, router DRC violations 2381
   b0 eco: 3 cells moved over 5 um, back to A0: load_slew234289 rebuffer292544 rebuffer427181
   [ERROR DPL-0033] detailed placement checks failed during check placement.

**Driver steps, SLVT to LVT.** Each buffer or inverter that drove a pin
over the repair's aim (67.5 ps) first took the next size up the repair
stage's ladder, an SLVT one in LVT, four passes in each mode, before the
slew repair buffered the rest. The first round then put 686 buffers
(against 1,711) and both rounds routed without a marker, but setup read
-89.8 ps once routed, and -317 ps after the first slew pass, whose count
of pins over the limit rose from 59 to 101 in the second. The run was
stopped there:

.. code-block:: text

   b0 eco: round 1, test ports free, driver pass 1, 7389 pins over 67.5 ps, 1238 drivers one size up
   b0 eco: round 1, router DRC violations 0
   [INFO RCX-0910] Routed: setup slack -89.792, total -6811.923, hold slack 3.118, pins at or over limits 80.
   b0 eco: slew pass 1, 59 pins over the limit, 59 with the test ports free
   [INFO RCX-0910] Routed: setup slack -316.847, total -21286.270, hold slack 3.077, pins at or over limits 122.

**Driver steps in their own flavour.** The same steps with each driver
kept in its threshold flavour gave 676 buffers in the first round, 44
and 41 router markers in the two rounds, and setup -111.7 ps once
routed; the run was stopped there:

.. code-block:: text

   b0 eco: round 2, router DRC violations 41
   [INFO RCX-0910] Routed: setup slack -111.729, total -20558.072, hold slack 3.105, pins at or over limits 65.

Neither variant is committed: the ECO stays as of afcd68f, and no B0 is
derived from R29. The ECO meets B0's slew limit by adding or enlarging
drivers on about 5,000 nets, and A0 keeps +0.62 ps of setup in the
flow's reading, so each such change on a near-critical path lands below
the floor that the ECO repairs to (A0's own reading, here 0). R27's A0
had +4.77 ps, and the ECO of afcd68f met every bound on it. The three
logs were read for their round figures; the endpoints that failed in
the routed B0 readings were not listed.

Two trials of the repair stage on copies of R29's routed database, in
build folders of their own, looked for more setup in A0 before the ECO;
neither is committed:

.. table:: Table 5. Repair-stage trials on R29's routed database (flow figures)

   ============================================== ========== ========== ===========
   trial                                          setup (ps) hold FF    clock slew
   ============================================== ========== ========== ===========
   R29 as built                                   +0.62      +5.72      58.8
   limit rounds against 75 ps with a 10% margin,  -13.61     +5.72      59.3
   and setup repaired to a 5 ps margin
   setup repaired to a 5 ps margin alone          +0.21      +5.73      60.0
   ============================================== ========== ========== ===========

Repairing A0's data nets to B0's limit on the routed wires costs 14 ps of
setup, and the routed setup repair finds no more than R29 has. More
setup in A0 would have to come before routing.

11 Not run
==========

- **Whole sign-off of B0**, and any sign-off check of B0 on R29: there
  is no B0 of R29. runs/signoff.csv keeps R16's B0 figures.
- **A new A0 with every rst_n path bounded** (section 9). A trial flow
  in a build folder of its own gave rst_n an input delay on the clock
  alone and bounded every rst_n path to one period. Synthesis then gave
  94,155 cells (against 94,653) and another placement, and the route
  stage stopped at its window:

  .. code-block:: text

     figures: cts setup_wns_ss     1.00
     Error: route.tcl, 71 route: setup after the repair on global routes is -54.92 ps, beyond the window of 40 ps

  The constraint is therefore not committed. The sign-off command's
  sdc, constrained, exceptions and slack checks on R29's layout with
  that constraint ran in a checkout of their own: slack passed apart
  from that checkout's stale pending row pwc:slack, and the run was
  stopped after 2 h 36 min, before the audits of sdc, constrained and
  exceptions had ended.
- **Whole sign-off with the own checks** (``make signoff``): the sign-off
  command's whole run on A0 and ``make own-checks`` ran apart. The own
  checks of A0 all passed on R29: reserved M7 stripes, clock slew (59.9
  ps worst at SS in each mode, limit 60 ps), hold-cell area (2.01%),
  B0 share (466 instances fail under B0's limits, 1% allowed is 1,693),
  floorplan (62.65% after repair, ceiling 66%), scan shift, four-state
  reset and Vt mix (SLVT 20.32%). A clean clone of 3500b65 with an empty
  HOME passed CI's 31 steps in 1,651 s and rebuilt R29's repair DEF byte
  for byte.
- **Hand-off views** of R29 (``make handoff``): the tables of doc/handoff
  and the integration notes still describe R24 and R26.
- **Protocol models**: they hold neither bus errors nor the register
  hold (protocol document, decisions 8 and 9), and were not run again.
