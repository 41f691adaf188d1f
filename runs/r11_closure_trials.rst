.. ----------------------------------------------------------------------
.. r11_closure_trials.rst: clock slew, router markers and drop trials
.. ----------------------------------------------------------------------

===========================================================
R11: trials on clock slew, the router markers and the drop
===========================================================

1 Starting point
================

R10 left three layout classes open: clock slew (11 pins over 60 ps at SS
by the own check, worst 81.2 ps), the router's 4 M4 spacing markers at the
stacked snoop-tag macros, and the static drop at the west queue macros
(69.0 mV on VDD, 63.8 mV on VSS). The trials below ran in build folders of
their own from the flow at commit fd51aba with the changes named. Trials
B to G2 also carry the clock-port driver change and the flipped inner
snoop-tag macro of trial E. Figures are the flow's own (setup at SS, clock
slew by the flow's extraction, which reads about 14 ps above the own
check's on the same layout).

2 Clock slew
============

Read on R10's routed database, the pins over 55 ps are the inputs of tree
buffers on 19 nets, each driven by a BUFx12 or BUFx24 and reaching 4 to 8
buffers over 120 to 210 um of wire. Most are the first nets under a clock
gate whose registers spread over half the walker pool or a bank, for
example:

.. code-block:: text

   95.8 clkbuf_leaf_6__028223_/A  net clknet_0__028223_  fo 8  wire 208.7
        drv clkbuf_0__028223_ BUFx24 at 121.2 179.3, load at 196.9 178.7
   81.6 clkbuf_leaf_7__028225_/A  net clknet_1_1__f__028225_  fo 6  wire 178.9
        drv clkbuf_1_1__f__028225_ BUFx12 at 125.1 88.6 (u_bank2.u_gate_read)

The tree builder aims its slew at register pins only (40 ps there) and
warns of 10 nets that may pass the limit (CTS-0917). Table 1 gives the
trials.

.. table:: Table 1. Clock slew trials

   ===== ============================================= ========== ========== ==============================
   trial change                                        setup, cts setup, GR  result
   ===== ============================================= ========== ========== ==============================
   R10   none                                          +0.55      -19.7      routed 96.4 ps, repaired +0.29
   A     at most 60 um between tree cells              -55.9      -97.2      18 levels, latency +80 ps,
                                                                             skew 47 ps; stopped
   B     clock gates copied (676 copies)               +1.01      -56.4      more gates clocked early, their
                                                                             enable paths fail; stopped
   C     every net between tree cells at twice the     +0.40      -106.8     slew 148 ps at global route;
         width and spacing (1,002 nets)                                      stopped
   D     the same for the 134 nets that reach over     +0.40      -50.5      stopped
         180 um from their driver, on M6 and M7
   E0    the same rule given on the routed database    n/a        n/a        the router draws wide rules at
         to the 43 nets over 55 ps                                           least width on ASAP7 (DRT-9973),
                                                                             143 pins over 55 ps; stopped
   F     buffers on clock wires over 140 um, then      -0.89      n/a        no buffer added (RSZ-0065),
         the tree evened out                                                 round undone
   G     a second driver for each of 129 far nets,     -33.5      n/a        slew 84 ps at the tree stage
         placed among the loads that it takes
   G2    the same, placed beside the first driver      -8.0       -43.7      routed 79.4 ps, repaired
                                                                             -22.4 ps, 37 pins over 60 ps
   E     40 ps useful skew within 50 ps of skew        +1.50      -34.4      routed 72.5 ps, repaired
                                                                             +1.00 ps, 0 router markers
   ===== ============================================= ========== ========== ==============================

None of A to G2 met both setup and the limit. Trial E, whose change aims at
setup, not slew, is taken into the flow: at global route the worst paths of
every trial were clock-gate enables, whose gate is clocked about 230 ps
before the registers that drive the enable:

.. code-block:: text

   476.4 source latency u_bank1.rsp[45]$_DFF_P_/CLK ^
  -254.8 target latency u_pool.g_walker[14].u_walker.u_request_gate.u_cell/CLK ^

With 40 ps of useful skew the builder delays such gates, setup at global
route improves from -45.7 to -34.4 ps on the same placement, and the tree's
latency falls from 381-407 to 345-393 ps. The clock slew left after E is
recorded with the final layout in runs/runs.rst.

3 Router markers
================

R10's 4 markers lay between a clock net and the inner snoop-map macro, at
its clock pin 0.17 um from the edge that abuts the outer macro. Flipping
the inner macro in y turned the pin toward the rows, but the markers came
back between the two macros themselves:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_bank2.u_snoop_dup.u_ram inst:u_bank2.u_snoop_map.u_ram
     bbox = (3.2400, 50.0400) - (36.4900, 50.0640) on Layer M4

Each macro's M4 blockage covers it whole, and the flipped macro was placed
on its pins' M4 track grid, 0.024 um above the other, where wide metal
needs 0.072 um. A gap of 0.2 um between the two left no marker in trial E.
The 2 um gap of R06 was not needed, and the paths that it cost 45 ps on
were not read again: the flow then had no routed repair, and R06 itself
showed its repair moving by tens of picoseconds with small changes of
placement.

4 Static drop
=============

The drop was solved with the sign-off command's solver script, its
resistances and powers, on the R07 database, holding every node of one
layer at the supply in turn. At the low invalidation-queue macro the drop
divides as in Table 2.

.. table:: Table 2. Drop at u_invq.u_queue_lo by part of the path (mV)

   ============================================ ======= =======
   part                                         VDD     VSS
   ============================================ ======= =======
   bumps and the M8 and M9 mesh (first map)     25.3    16.9
   M9 down to M7                                3.4     2.9
   M7 to M6                                     19.4    20.4
   below M6 (M5, V4 and the macro's M4 pins)    20.9    23.6
   ============================================ ======= =======

Each queue macro draws 7.08 mW (6.58 mW from its Liberty plus the 0.5 mW
specified), so the four draw 45 mA a rail from a patch 35 by 51 um, 22
times the core's mean density. One M5 strap of each supply crosses each
6.08 um macro, and the low macro lies under a reserved M7 stripe, so its
VDD current runs 4.4 um along M6 to the nearest M7 strap.

.. table:: Table 3. Drop trials at the queue macros (mV, VDD and VSS)

   ============================================================ =============
   sources and grid                                             worst macro
   ============================================================ =============
   first map, 40 and 40 bumps, one point each (R10)             69.0, 63.8
   bumps to every edge (54 and 48), 16 um pads (sign-off run)   51.9, 62.3
   the same with a macro grid of M5 and M6 straps every 1.92 um 27.6, 28.2
   the same with M8 and M9 at 3.2 um                            23.1, 21.5
   ============================================================ =============

The second row is the sign-off command's drop check on the routed layout
of the repair stage (--only power,ir, 31.5 min), with the bump map that
the flow now derives. The last two rows are solver trials only. None meets
18.9 mV; the cells east of x = 50 um drop at most 8.0 and 7.7 mV. What
remains is the VDD M6 run to the M7 strap and the mesh around the VSS bump
24 um east of the low macros. Moving the queue macros under unreserved M7
columns was tried later, with a macro grid, in R19
(r19_queue_drop_trial.rst); bumps over that cluster were not tried.

5 Hold cells and size
=====================

runs/hold_cells.rst traced R10's 18,571 hold cells to their endpoints:
12,916 feed scan inputs, because 13,068 of the chains' links join
registers under different clock gates, whose subtrees are clocked apart,
and about 10,800 cells added on estimated wires at the tree stage kept
5 ps or more of slack without them once routed. Trial F, on trial E's
flow, stitched each chain's registers by clock gate (in the order of their
mean place along the chain's path) and left hold repair to the global
routes and the routed database:

.. table:: Table 4. Trial F against E

   ============================== ========== ==========
   figure                         E (R12)    F
   ============================== ========== ==========
   hold cells at the tree stage   10,916     0
   hold cells at global route     7,002      6,152
   setup at global route          -34.4 ps   -33.7 ps
   setup after the routed repair  +1.00 ps   -3.88 ps
   hold at FF                     +5.09 ps   +9.06 ps
   clock slew, flow's extraction  72.5 ps    97.9 ps
   cell area                      22,614 um2 22,060 um2
   ============================== ========== ==========

F removed two thirds of the hold cells and 554 um2, but missed setup and
raised the clock slew, and was not taken. Its change to flow/scan.tcl and
flow/cts.tcl is not committed.

6 Not checked
=============

The trials' clock slew was read with the flow's extraction only; the own
check ran on the final layout. The sign-off command ran on none of the
trials.
