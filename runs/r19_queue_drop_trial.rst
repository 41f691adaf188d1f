.. ----------------------------------------------------------------------
.. r19_queue_drop_trial.rst: queue macros off the reserved stripes
.. ----------------------------------------------------------------------

=====================================================================
R19: the queue macros under both M7 straps, with a macro grid of M5/M6
=====================================================================

1 Why
=====

The static drop of A0 misses at the invalidation queue's low macro
(51.9 mV on VDD and 62.4 mV on VSS in the whole sign-off run R16, against
18.9 mV). R11 placed the cause below M7 (r11_closure_trials.rst, Table 2):
each queue macro draws 7.08 mW through one M5 strap of each supply, and
u_invq.u_queue_lo (x 3.24 to 9.32 um) lies under the reserved M7 stripe of
its column (x 3.24 to 7.08 um), so its current reaches M7 over a run of
M6. Two causes were open: the single strap, and the strap pair that does
not cross the macro. This trial takes on both in the layout, not only in
the solver.

Each power column is 11.52 um wide: the reserved stripe over its first
3.84 um, then the VSS and the VDD M7 strap (0.544 um wide, 2.0 um apart)
centred in the rest, at x 9.376 and 11.920 um in the first column and
23.04 um further in the third. A macro grid only joins M7 where both of
that column's straps pass over the macro.

2 How it was run
================

tools/trials/queue_grid.sh copies flow/, applies tools/trials/
queue_grid.patch and runs the named stages into a build folder of its
own, from the synthesized netlist of the clean build of commit f060749
(R17, byte for byte R12's), on two threads. The patch moves each queue
pair east by a shift of its own (intake pair, then invalidation-queue
pair), and adds a macro grid over the four queue macros: M5 and M6 straps
at the given pitch and the flow's widths, joined to the macros' M4 pins
and up to M7. With no shift and no grid it rebuilds R12's floorplan DEF
byte for byte.

The drop is the router's own grid solver (tools/trials/drop_trial.tcl),
with the pad points of the flow's bump map as sources and M8 and M9 given
M7's sheet resistance, which the kit's RC script leaves out. It is not the
sign-off command's ir check, which is the judge. On R12's routed layout it
reads 58.3 mV on VDD and 67.9 mV on VSS at u_invq.u_queue_lo, at the same
point as sign-off (51.9 and 62.4 mV in R16), so it reads 12% and 9% high
there. The floorplan figures count the macros' power alone (121 mW of the
solver's estimate); the placed and routed ones count all cells.

3 Results
=========

.. table:: Table 1. Worst drop at a queue macro by the router's solver (mV)

   ========= ============================ ====== ======== ====== ======= ==================
   stage     shift intake, invq (um);     VDD    at       VSS    at      note
             grid pitch (um)
   ========= ============================ ====== ======== ====== ======= ==================
   floorplan 0, 0; none (R12)             56.7   invq lo  66.2   invq lo control
   floorplan 3.84, 3.84; none             60.8   invq lo  45.2   invq lo straps cross, one M5
   floorplan 0, 0; 1.92                   199.1  intake lo 31.1  invq lo grid with no VDD strap
                                                                         above: cut off
   floorplan 3.84, 3.84; 1.92             20.3   invq hi  170.7  intake hi intake hi lost its
                                                                         VSS strap
   floorplan 1.92, 3.84; 1.92             20.2   invq hi  28.1   invq lo both straps over all four
   floorplan 1.92, 3.84; 0.96             16.2   invq hi  22.6   invq lo trial f5
   placement 0, 0; none (R12)             58.0   invq lo  67.7   invq lo
   placement 1.92, 3.84; 0.96             17.5   invq hi  23.7   invq lo
   repair    0, 0; none (R12)             58.3   invq lo  67.9   invq lo sign-off: 51.9, 62.4
   repair    1.92, 3.84; 0.96             17.7   invq hi  23.9   invq lo
   ========= ============================ ====== ======== ====== ======= ==================

With trial f5 carried through the whole flow, the worst drop of any other
instance is 15.7 mV on VDD and 18.5 mV on VSS (edge cells at the west core
edge). Sign-off was not run on f5 itself; on f7, the same layout with more VSS
bumps, it read above the solver (below), so f5's VSS, 23.9 mV in the solver,
is taken to miss in sign-off too (reasoned, not run). The drop that remains on VSS is mostly the mesh's: at the
floorplan stage the cells beside u_invq.u_queue_lo drop 15.4 mV on VSS
alone, and the nearest VSS bumps stand 24 um east of the VDD bumps of the
west column.

.. table:: Table 2. Trial f5 through the flow against R12 (flow's figures, SS)

   ================================ ============ ============
   figure                           R12          f5 (R19)
   ================================ ============ ============
   threads                          8            2 (and 4, same DEF)
   setup at placement               +27.29 ps    +30.45 ps
   setup at the clock tree stage    +1.50 ps     +7.53 ps
   setup at global route            -34.44 ps    -29.84 ps
   setup after detailed route       -10.73 ps    -20.49 ps
   setup after the routed repair    +1.00 ps     -12.96 ps (TNS -0.78 ns)
   hold at FF after the repair      +5.09 ps     +5.16 ps
   clock slew, flow's extraction    72.5 ps      74.9 ps
   router markers                   0            0
   instances, fill and decap in     382,449      377,676
   ================================ ============ ============

The 20 endpoints that miss setup in f5 are all u_bank2.line_valid
registers, at the south bank, not near the queue macros. Placement, the
tree and global route read better than R12, and the loss comes at
detailed routing. The loss is the change's, not the thread count's: the
same runner with no shift and no grid on four threads rebuilt R12's
floorplan, placement, tree, routed and repaired DEFs byte for byte, and f5
on four threads gave the same repaired DEF as on two.

A second trial, f6, moved both pairs one power column further east
(13.44 um for the intake pair and 15.36 um for the invalidation-queue pair,
so that u_invq.u_queue_lo lies 5 to 11 um west of the VSS bump column at
x 30 um), with the same grid:

.. table:: Table 3. Trial f6 (macros one column further east)

   ================================ ==================== =====================
   figure                           f5                   f6
   ================================ ==================== =====================
   worst queue macro, floorplan     16.2 VDD, 22.6 VSS   17.1 VDD, 16.1 VSS
   worst queue macro, placement     17.5 VDD, 23.7 VSS   17.9 VDD, 17.4 VSS
   setup at placement               +30.45 ps            +0.39 ps
   setup at the clock tree stage    +7.53 ps             -15.20 ps
   setup at global route            -29.84 ps            -92.73 ps
   ================================ ==================== =====================

f6 meets the drop limit on both nets in the solver at placement, which
reads about 10% high against sign-off, but its setup at global route lay
outside the route stage's 40 ps window, so the stage stopped there. Its
worst paths at global route run into u_bank1.line_valid from the bank's
snoop-compare registers (-49.3 ps on placement parasitics), the same kind
of path that f5 missed at u_bank2 after routing.

The VSS drop that f5 leaves lies in the mesh between the west queue
macros and the first VSS bump column, 24 um east of the VDD column. Trial
f7 keeps f5's layout (the floorplan DEF is the same byte for byte) and
adds a VSS bump column at the west edge to the bump map: five bumps at
x 10.79 um, two M9 pitches west of the first VSS column, half a bump pitch
north of the VDD rows, each on a crossing of VSS straps and 24 um from the
nearest VDD bump. It was solved on f5's placed and routed databases:

.. table:: Table 4. Trial f7 (f5 with a west VSS bump column; mV)

   ========= ================ ================ ================
   stage     worst macro VDD  worst macro VSS  worst other
   ========= ================ ================ ================
   placement 17.5 (invq hi)   12.7 (invq lo)   18.4 VDD, 12.0 VSS
   repair    17.7 (invq hi)   12.8 (invq lo)   15.7 VDD, 12.0 VSS
   ========= ================ ================ ================

The sign-off command's power and ir checks then ran on f7 alone, in a
working tree of its own whose build folder held f5's repaired DEF and
whose signoff/pwc_bumps.toml held f7's bump map (``signoff run
signoff/pwc.toml --only power,ir -j 2``, 20 min, beside the release run of
B0; not committed):

.. code-block:: text

   PASS  power        4 of 4 items passed, 817 s         (196.8 mW)
   OPEN  ir           1 of 2 items passed, 1195 s
     fail drop/VDD: 3.0057 % (at most 3), 18.9 mV at u_invq.u_queue_hi.u_ram (34.2, 116.52)
     pass drop/VSS: 2.4792 % (at most 3), 15.6 mV at u_invq.u_queue_lo.u_ram (10.12, 117.288)
   SIGNOFF PARTIAL pwc (not signed off): 1 passed; open: ir

On this layout sign-off reads above the router's solver (18.94 against
17.7 mV on VDD, 15.6 against 12.8 mV on VSS), where on R12 it read below
it, so the solver's figures of Tables 1 to 4 are guides only, not
estimates of sign-off's. VSS meets the limit and VDD misses it by
0.04 mV, at the invalidation queue's high macro, which has one VDD M7
strap over it and stands 20 to 28 um from the VDD bump columns.

4 What it leaves
================

Trial f5 is the first change that reaches the VDD limit, and it does so
in the layout, not only in the solver; f6 reaches both limits at
placement but loses 90 ps of setup. Neither was taken into A0: each
changes the floorplan, which the whole flow, B0's ECO and both whole
sign-off runs would have to follow, and neither closes both the drop and
setup. The next A0 needs f5's macro positions and grid, f7's west VSS bump
column (53 VSS bumps in place of 48, which the specification's bump map
and the integration notes would have to give), a little more VDD at the
high invalidation-queue macro, and closed setup at the routed repair,
which f5 missed by 13 ps. Not run on f5, f6 or f7: the sign-off command
beyond f7's power and ir checks, the floorplan check, the own checks, the
flow on its own eight threads and the B0 ECO.
