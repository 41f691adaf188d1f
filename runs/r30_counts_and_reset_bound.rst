.. ----------------------------------------------------------------------
.. r30_counts_and_reset_bound.rst: held transfers, rst_n bound, layouts
.. ----------------------------------------------------------------------

====================================================================
R30: released counts, the bound on every rst_n path, A0 and B0
====================================================================

1 Invalidations and responses held past 128 transfers
=====================================================

The invalidation queue recorded, for each entry, the count of completions
created before it, and read its head once ``cpl_accepted - head_cpl`` was
not negative in eight bits. The snoop unit did the same with the count of
accepted invalidations and each response's marker count. The sign of an
eight-bit difference is right only while the two counts lie within 127 of
each other, so an entry held at a port while 128 or more transfers went
by at the other read as not yet due, and waited for up to 128 more. When
the walks that would make them waited for it in turn, the block stopped.

Commit a1457ef judges each count once, in the cycle in which the accepted
count reaches it, and keeps the result:

- ``pwc_invq``: a release pointer walks the queue in order, one entry a
  cycle, and passes an entry when ``cpl_accepted`` reaches its count. The
  head is read while it lies behind the pointer, or when the pointer
  passes it in that cycle, so the latency of the old compare is kept.
- ``pwc_snoop``: each slot keeps a reached flag, set when the accepted
  invalidation count reaches the slot's count and cleared when the slot
  is taken, marked or freed.

A count is taken at most 33 completions (four lanes of eight and the port
register) or 35 invalidations (the queue and its three output words)
ahead of the accepted count, and the accepted counts step by at most one
a cycle, so each difference turns from negative to zero while its sign is
still right. The completion lanes' seven-bit numbers are the only other
counts compared by the sign of a difference. They order the heads of the
four lanes, which hold at most 37 numbers between them whatever the port
does, so they were left as they are.

Two scenarios were added to the bench's ``ordering`` run (tasks
``invalidations_past_completions`` and ``response_past_invalidations``),
following the cases of the fault:

.. table:: Table 1. The new scenarios before and after the repair

   ================================== ======================================= ==========================================
   scenario                           RTL before a1457ef                      RTL of a1457ef
   ================================== ======================================= ==========================================
   six snoop invalidations held with  3 of 6 invalidations and 3 of 6         all six and their responses within 9
   tlb_inv_ready 0 while 140 hits     responses never presented within        cycles of tlb_inv_ready
   complete                           20,000 cycles
   first response held with           second response never presented within  second response 3 cycles after
   snp_rsp_ready 0 while 152          20,000 cycles (42 walks, all 152        snp_rsp_ready returns
   replacement invalidations are      invalidations replacements)
   accepted
   ================================== ======================================= ==========================================

On the old RTL both scenarios pass at 127 completions and 124
invalidations and fail from 128, and with 60 and 40 as in the fault's
controls. A scenario that stops the block resets the core, so that the
rest of the run still checks. All twelve bench runs pass on a1457ef.
Only the cases of the fault were run; the random form at WALKERS 48 was
not.

2 A bound on every rst_n path
=============================

Since the ARVALID repair rst_n also gates axi_arvalid, and the functional
constraints had bounded rst_n only to register data pins, so the sign-off
audits of R29 took rst_n for a clocked input without a budget whose hold
was cut (r27_defect_repairs.rst, section 9). Commit 0754ed9 bounds every
rst_n path to one core period without clock latency and gives rst_n its
input delay at the clock's source, so that rst_n to axi_arvalid has the
period less the AXI output budget (375 ps). The bound no longer names
every register data pin, which had made the constraints as the sign-off
command reads them 78,474 lines long. The early run of the sign-off
command on R30's placement passed them:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  constrained  26 of 26 items passed, 842 s
   PASS  sdc          33 of 33 items passed, 844 s

The repair stage and the B0 ECO time the reset ports' hold under the
functional constraints with their hold exception lifted, as a stand-in for
the test modes (run R22). With rst_n's input delay at the source, that
stand-in read -174.9 ps at FF on rst_n to u_core_reset.stage[0], which no
test mode has, and the routed repair chased it: every round of the first
trials reported hold -113 ps. Both scripts now set rst_n's input delay at
the mean clock arrival while they time that hold, and leave setup from
rst_n out meanwhile, since the bound to axi_arvalid counts from the
source. The same path then reads +49.6 ps. A first try that set only the
least input delay at the mean arrival moved the reference to the largest
delay in the router's timer (-349 ps on axi_arvalid, hold unchanged), so
both delays are set.

3 A0 (R30)
==========

Synthesis of a1457ef with 0754ed9 gives 94,031 cells, 22,872 of them
registers (R29: 94,653 and 22,850; the release pointer and the sixteen
reached flags add 22). The floorplan, scan and placement stages are the
flow's as of 019e869, and the clock tree stage ends at -0.87 ps.

The route stage at the default price of setup repair ended its global
route repair at -10.86 ps and the routed repair at -14.22 ps. The router's
log reported room to spare (RSZ-9933: "Room was not short (32378 um^2
free, 144.8 % of the cells)"). With setup repair allowed 10% of cell area
for 1% of the period (a layout hook, tools/layout_hooks.tcl) in the route
stage, and the repair stage's reset hold stand-in mended, the routed
repair ends at +0.31 ps. Table 2 gives the trials, each from the same
clock tree database in a build folder of its own; the flow of commit
16abab3 then rebuilt the route stage of trial B and the repair of trial
B1 exactly.

.. table:: Table 2. Route and repair trials of R30 (flow figures, SS)

   ===== ================================================ ========== ========== ========== ===========
   trial change                                           global     routed     after      hold at FF
                                                          route (ps) (ps)       repair     after
   ===== ================================================ ========== ========== ========== ===========
   A     flow of 0754ed9                                  -10.86     -16.20     -14.22     +8.27
   B     price 10 at the global route repair              -24.64     -14.87     -2.08      +5.93
   B1    B, price 10 in the repair stage, hold stand-in   -24.64     -14.87     +0.31      +5.98
         mended
   B2    B1 and the routed repair's -all_gains            -24.64     -14.87     +0.31      +5.98
   B3    B1 and the routed repair's -level                -24.64     -14.87     -2.08      +6.01
   B4    B3 at price 20                                   -24.64     -14.87     stopped    n/a
   ===== ================================================ ========== ========== ========== ===========

Trials A and B ran with the faulty stand-in; their repairs spent each
round on the reset hold. -level asks the worst paths for 2% of the
period more once setup is met; here it never met setup and ended lower.
B4 was stopped after its third round, at -2.1 ps, once B1 had closed. The
repair stage's log of R30:

.. code-block:: text

   repair: 1 tree trunks over 60 ps: clknet_leaf_103_clk
   repair: useful skew, 129 registers on 15 leaf nets, setup before -14.64 ps
   repair: useful skew, setup after -10.03 ps
   [INFO RCX-0911] Round 3 kept: setup slack 0.341, total 0.000, hold slack 5.944, pins at or over limits 0.
   repair: after repair, 0 clock pins over 60 ps
   repair: after repair, hold from the reset ports at FF 12.80 ps
   setup_wns_ss     0.31
   hold_wns_ff      5.98
   clock_slew_max   59.5

The routed layout has no router marker, and rst_n to axi_arvalid reads
274 ps against its 375 ps at SS.

4 Whole sign-off of R30's A0
============================

``signoff run signoff/pwc.toml -j 7 --record`` on the A0 of R30 (commit
16abab3) took 2 h 29 min and wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3219 s
   PASS  electrical   19 of 19 items passed, 3206 s
   PASS  mutants      2 of 2 items passed, 4459 s
   PASS  routing      5 of 5 items passed, 8870 s
   PASS  exceptions   3 of 3 items passed, 8925 s
   PASS  clocks       24 of 24 items passed, 8926 s
   PASS  constrained  26 of 26 items passed, 8927 s
   PASS  sdc          33 of 33 items passed, 8930 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Table 3. A0 of R30 in the sign-off command and in the flow

   ============================== ================== ==================
   figure                         sign-off           flow
   ============================== ================== ==================
   setup at SS (ps)               +2.72              +0.31
   hold (ps)                      +1.91 at FF        +5.98 at FF
   clock slew (ps)                45.1 at TT         59.5 at SS
   clock skew (ps)                67.7               n/a
   power at SS (mW)               98.4               n/a
   static drop (mV)               10.35 (1.64%)      n/a
   router markers                 0                  0
   placed standard cells          157,199            157,199
   mutants                        29 of 30, 19 of 20 n/a
   coverage, lines and branches   99.24%, 99.12%     n/a
   ============================== ================== ==================

Mutant survivor 29 of R29 (ring change) is caught in this run; survivors
23 (bank 3 install_set) and 98 (arbiter priority_mask) remain. The own
checks of ``make own-checks`` all pass on this A0: clock slew 59.3 ps at
SS in each mode, hold cells 1.84% of cell area, SLVT 23.74%, 353
instances that fail under B0's limits (1,688 allowed), 63.03% of the core
after repair. CI's steps were run one by one on the same build, with the
bad cases of each own check, and passed; CI itself was not run in a
clean clone.

5 B0 on R30
===========

Before the ECO, A0 read no hold miss under B0's 10 ps and 465 pins over
75 ps in functional mode (3,238 with the test ports free). The ECO of
16abab3 met every bound (2.32% disturbed, largest move 3.1 um, no router
marker) with its own setup reading at -6.02 ps. The sign-off command's
slack and electrical checks on that B0, run with ``--only``, failed:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst rebuffer299586/A 0.07757 ns (at most 0.075), load_slew274416/A 0.07665 ns (at most 0.075)
   fail hold/func/FF: -0.002275 ns (at least 0), u_bank0.row_tag[137]$_DFF_P_/QN to u_bank0.u_lookup_tag.u_ram/wd_in[137]; 7 of 50850 endpoints miss, by 0.008254 ns in all
   figures: period_ns=0.833 setup_slack_ns=0.001408 hold_slack_ns=-0.002275

Setup passed there at +1.41 ps. The hold misses are inputs of the lookup
tag macros, which need 50 ps of hold; the sign-off command's clock reached
the macro 5.2 ps later than the ECO's own timing (255.4 against 250.2 ps
at FF). The slew misses are the two loads of one net, a BUFx12f whose
60 um reach the router drew as 103 um, and which the slew repair, judging
the net by its estimate, never buffered. Three ECO variants ran in build
folders of their own, on copies of the same A0:

.. table:: Table 4. B0 ECO variants on R30 (the ECO's own figures)

   ====== ============================================ ========= ======== ========== ======= ========
   ECO    change                                       setup     hold FF  pins over  disturb largest
                                                       (ps)      (ps)     the limit  (%)     move (um)
   ====== ============================================ ========= ======== ========== ======= ========
   16abab same as A0's flow                            -6.02     +2.36    5          2.32    3.11
   v2     price 10 for setup repair (layout hook)      -5.99     n/a      5          n/a     n/a
   v3     SLVT cells may be resized and taken          -2.70     +2.14    4          2.04    0.84
   v4     v3, 5 ps more hold into macros, a repeater   -3.46     +2.39    2          2.64    4.48
          halfway on data nets still over the limit
   ====== ============================================ ========= ======== ========== ======= ========

v2 was stopped in its last slew pass: its routed repairs matched those
of 16abab3 to 0.01 ps. v4 is commit 9d44e09; its repeater took the two
loads of the slow net, and the two pins left over the limit are clock
pins of one gate copy's net, 60.45 and 60.48 ps, on the frozen tree
(58.3 ps in A0; the ECO's routing beside that net raised them). The
sign-off command's clock and electrical checks judge those pins. The
hold figure of v4 counts the macros at 15 ps of uncertainty. B0 is
proved equal to A0's routed netlist and to the RTL, and its own checks
pass: disturbance 4,411 instances, 2.61%, largest move 4.480 um; hold
cells 2.22% of cell area; SLVT 23.58%; no shape on a reserved stripe.
The cause of the slower tlb outputs in B0's timing model (integration
notes, section 10.4) was not read.

6 Whole sign-off of R30's B0
============================

``signoff run signoff/pwc_b0.toml -j 7 --record`` on the B0 of 9d44e09,
started once the run on A0 had ended, took 2 h 39 min and wrote its
figures to runs/signoff.csv:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1025 s
   PASS  electrical   19 of 19 items passed, 3244 s
   PASS  slack        54 of 54 items passed, 3281 s
   PASS  routing      5 of 5 items passed, 9531 s
   SIGNOFF PASS pwc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +4.47 ps at SS and hold +2.63 ps at FF with 10 ps of hold
uncertainty; the ECO's own timing read -3.46 ps and +2.39 ps. The two
clock pins that the ECO read at 60.45 and 60.48 ps pass the clocks and
electrical checks (worst clock pin 44.8 ps at TT). Power is 98.5 mW and
the drop 10.35 mV (1.64%); mutants 29 of 30 and 19 of 20.

7 Not run
=========

- **CI in a clean clone** after the commits of R30. Each of its steps was
  run in the working build (section 4); the sign-off command's function
  checks ran within the whole run on A0.
- **make signoff** as a whole. The B0 of 9d44e09 was made by the ECO
  script in a build folder of its own (four cores, eight threads) and
  copied into build/b0; a rebuild by make was not compared with it.
- **The random form of the held-count fault** (WALKERS 48, random ready
  patterns at every port), and holds longer than 152 transfers.
- **The protocol models**, which hold no counts of this kind.
