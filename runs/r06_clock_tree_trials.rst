.. ----------------------------------------------------------------------
.. r06_clock_tree_trials.rst: macro clock branch against the single tree
.. ----------------------------------------------------------------------

=========================================
R06 Macro clock branch and repair trials
=========================================

Review finding R10 asks for the macros' clock pins on a branch of their
own, clocked ahead of the registers by an offset derived at FF. With a 1 um
halo the 18 um pin channels keep 16 um rows, so buffers can stand beside the
macros' pins (3.79 million sites against 2.69 million with 2 um halos). The
clock tree stage of commit 1c24226 built the branch as follows:

* the 36 macro clock pins leave the clock net before the tree is built, and
  the tree builder clocks the registers alone;
* a BUFx4 beside each clock port feeds both the register tree and a BUFx24
  root of the macros' own tree;
* the offset is derived at FF from the Liberty hold of the macro inputs
  (50 ps), B0's 10 ps hold uncertainty, the spread of the macro clock
  arrivals (19.4 ps) and the data delay that 90% of the 5,868 macro inputs
  exceed (53.5 ps), which gave 25.9 ps;
* BUFx12 delay buffers ahead of the register tree set the offset, 13.4 ps
  each at FF; six gave 27.5 ps;
* clock drivers slower than 38 ps are sized up, and clock nets over 52 ps on
  global routes are split with one buffer for each load.

Every trial started from one placement, the layout of commit 13420c1 (WNS
+25.4 ps at SS with ideal clocks), in working copies of the flow that
differ only as Table 1 gives. Setup is at SS and hold at FF, as the stages
report them on global routes after repair.

.. table:: Table 1. Trials on one placement

   ======================================= ========== ========== ========= ==============
   clock tree and route repair             setup (ps) hold (ps)  clock     macro offset
                                                                 slew (ps) at FF (ps)
   ======================================= ========== ========== ========= ==============
   macro branch, with slew repair          -102.3     +0.5       138.9     28.1 to 48.8
   macro branch, no slew repair            -107.5     +3.0       70.1      as above
   macro branch, slew repair, clock held   -105.6     +5.4       118.3     as above
   macro branch, no sizing or splitting    -67.4      -10.5      174.2     30.9 to 47.1
   single tree, with slew repair           -46.4      +6.0       103.3     -11.8 to 9.7
   single tree, no slew repair             -19.7      +6.1       110.4     -11.8 to 9.7
   ======================================= ========== ========== ========= ==============

The macro branch builds the offset as derived: 28 to 49 ps at FF, and at
the clock tree stage every macro clock pin was under 30 ps of slew and the
clock inputs' buffers under 50 ps. The cost lies in the register tree. Its
worst paths run between registers of one bank, for example from
u_bank2.read_req to the miss-status register need_read, with the launching
register clocked 107 ps after the capturing one (630 against 522 ps at SS).
The six delay buffers raise the mean register arrival from about 435 to
555 ps at SS, and sizing and splitting of clock nets after the tree is
built add a stage to some branches and not to others. Slew repair on global
routes, added to mend the scan-enable nets of moved clock gates, cost 27 ps
of setup on the single tree and raised the clock slew, even with the clock
nets and their drivers held.

The first full pass therefore uses the single tree without slew repair on
global routes (commit of this record), and review finding R10, the clock
slew limit and the data-net slew limit stay open. The macro branch remains
in commit 1c24226 for the closure step, which must balance the gated
subtrees against the delayed register root before the branch comes back.

Two further trials on the single tree moved the layout slightly. A 2 um gap
between the stacked snoop-tag macros, meant to clear the router's 4 M4
spacing markers at their clock pins, gave -120.2 ps at global route before
repair and -64.4 ps after it, against -19.7 ps on the abutted floorplan;
letting the setup repair spend more area for each percent of the period on
top of that gave -72.0 ps. The repair's end point thus moves by tens of
picoseconds with small changes of placement, and the first full pass keeps
the abutted floorplan of the last row of Table 1.
