.. ----------------------------------------------------------------------
.. r02_placed_timing.rst: placed timing closure at SS
.. ----------------------------------------------------------------------

==================================
R02 and R03 Placed timing at SS
==================================

The first placement at 16 walkers missed the clock by 89.5 ps, against the
bound of 42 ps (5% of the period) that the trial netlist allows before
routing. Table 1 lists the binding paths of R02 from the placement report,
with the fix that followed in R03.

.. table:: Table 1. Binding paths of R02

   =============================================== ======== ======================================== =========
   path                                            slack    fix                                      after
   =============================================== ======== ======================================== =========
   completion lane read pointer to output data     -89 ps   head numbers and lane order registered   +29.8 ps
   ring bank map to crossbar request register      -83 ps   each walker registers its bank           path gone
   kill bus to completion count and lane occupancy -82 ps   one count in each lane, summed           +36.7 ps
   invalidation read pointer to kill bus           -81 ps   queue room judged one cycle ahead        path gone
   kill bus to walker line address                 -56 ps   kill only overrides the next value       +50.6 ps
   west bank read request to AXI address           -54 ps   snoop compare registered in the fill     +16 ps
   fill line to west data macros                   -44.5 ps one-cycle copy of the fill line          +140 ps
   =============================================== ======== ======================================== =========

The bank map path needed a change of order in the configuration sequencer:
new bank disables are applied with the flush request, so every walker
restarts under the new map, which the walker now holds in a register. The
reset synchronizer's test-mode bypass had been merged by synthesis into one
complex gate that case analysis could not cut, so rst_n reached core
registers in func. The bypass is now a single kit gate.

The placer's early buffering left chains of up to 25 repeaters on late
paths and about 8,000 to 11,000 extra instances. With that buffering off,
two placement seeds gave +6.2 and +10.0 ps on the older netlist at about
135,000 instances, against +12.1 and +20.4 ps at 144,600 with it on, and on
the new netlist the stock setting gave -81 ps at 151,151 instances, because
repair judged the target out of reach. The setting stays off.

Table 2 compares the two runs.

.. table:: Table 2. Before and after

   ============================= ========== ==========
   figure                        R02        R03
   ============================= ========== ==========
   WNS at SS                     -89.5 ps   +12.2 ps
   TNS at SS                     -24.1 ns   0
   endpoints below -42 ps        245        0
   hold at SS, ideal clocks      +7.5 ps    +7.5 ps
   synthesized cells             88,621     91,989
   placed instances              148,168    140,077
   ============================= ========== ==========

Still within about 25 ps in R03: the bank's miss-status and snoop compares
into the valid flops, the bank's read request into the miss-status
registers, the bank's parity kill into the kill bus, snp_req_data into the
fill unit's snoop compare, and the kill bus into the completion order.
Sixty-two slew violations remain at placement, on input port nets and on
the fill bus over the south macro row. None of this was routed; hold and
slew are judged again after the clock tree.
