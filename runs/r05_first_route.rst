.. ----------------------------------------------------------------------
.. r05_first_route.rst: first clock tree and detailed route
.. ----------------------------------------------------------------------

================================
R05 First clock tree and route
================================

The flow went on from the placed layout of R04 through a clock tree, hold
repair with a 5 ps margin toward B0's 10 ps, global routing and detailed
routing. Table 1 gives the figures of each stage, at SS for setup and at FF
for hold, from the stage reports in build/flow/reports/.

.. table:: Table 1. Stage figures

   ============================ ========= ========= ========= =========== ==========
   stage                        WNS (ps)  TNS (ns)  hold (ps) hold cells  instances
   ============================ ========= ========= ========= =========== ==========
   clock tree, before repair    -65.2     -4.53     -44.3                 144,844
   clock tree, after repair     -0.04     -0.00004  +5.00     5,864       155,966
   global route, before repair  -100.6    -30.0     -15.1                 155,966
   global route, after repair   -4.62     -0.005    +5.41     7,591       165,828
   detailed route, extracted    -8.81     -0.083    +2.16                 165,828
   ============================ ========= ========= ========= =========== ==========

Hold repair added 13,455 cells of 811 um2, 3.6% of the 22,474 um2 of cells,
under the 7% budget. Global routing had no overflow against the real tracks.
Detailed routing left 4 router markers, all metal spacing on M4 at the top
corner of each bank's snoop-map macro, where the router reports that the
pins can be reached only through a blockage. About 2.17 m of wire was
routed, 8% of it on M7, and no M7 signal segment's centre line lies in a
reserved stripe.

The macros' clock pins were meant to be clocked about 40 ps ahead of the
registers (review finding R10). They end up between 39 ps late and 9 ps
early at FF. The pin channels between mirrored macros are 18 um wide; less
the two 2 um halos that leaves exactly the 14 um minimum row width, and the
tap stage dropped every row there, so the clock pins lie 47 to 84 um from
the nearest site for a buffer. That wire also gives the data macros' clock
pins 82 to 94 ps of slew against the 60 ps limit. Four ways of building the
offset on this floorplan failed; the fix is in the floorplan (wider pin
channels or smaller halos), so that a buffer can stand beside each clock pin.

The clock ports read 100 to 126 ps of slew, most of which comes from the
BUFx2 driving cell that the constraints put on every input, clock ports
included. After routing, 426 pins exceed their slew limit, 47 of them clock
pins, most by under 1 ps.

Setup misses by 8.81 ps on walker lookup, crossbar request and bank
valid-flop endpoints, and the 4 router markers remain. Both stand in
signoff/pending (route_setup, route_drc), and CI fails on any other.
