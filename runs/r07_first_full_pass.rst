.. ----------------------------------------------------------------------
.. r07_first_full_pass.rst: first whole sign-off run of the routed block
.. ----------------------------------------------------------------------

=============================
R07 First full pass to GDS
=============================

The layout of R07 comes from commit 3972529 with the builder's single clock
tree (R06): floorplan at the frozen outline, scan, placement, clock tree,
routing, GDS and the hand-off views. Later commits of this record change
constraints of the test modes, the GDS merge, the bench and documents, not
the layout. The sign-off command ran whole on it, with ``-j 8``, in 2 h 7
min, most of it in the deck's 222 windows and the constraint audits of the
three modes; the own checks ran beside it in about 50 minutes. The run's
verdict was SIGNOFF FAIL: 20 checks passed, and the failures were three
pending rows that no longer failed (gatesim, slack, clocks) and the
constrained check, mended in section 3.

1 Flow figures
==============

Table 1 gives the flow's own figures, with setup at SS and hold at FF from
the stage reports. The flow's extraction reads setup about 24 ps worse than
the sign-off command's.

.. table:: Table 1. Stage figures

   ============================ ========= ========= ========= =========== ==========
   stage                        WNS (ps)  TNS (ns)  hold (ps) hold cells  instances
   ============================ ========= ========= ========= =========== ==========
   placement, ideal clocks      +25.4     0         +26.1                 137,629
   clock tree, after repair     +0.55     0         +5.57     11,138      167,353
   global route, before repair  -67.6     -8.16     -18.2                 167,353
   global route, after repair   -19.7     -0.81     +6.11     6,795       176,178
   detailed route, extracted    -21.06    -0.75     +4.10                 176,178
   ============================ ========= ========= ========= =========== ==========

Detailed routing left 4 router markers, all M4 spacing at the clock pin of
each snoop-map macro, which abuts the snoop-dup macro above it.

2 Sign-off figures
==================

Table 2 gives what the sign-off command measured. The run's short results
are in Table 3.

.. table:: Table 2. Sign-off figures

   ================================ ============================================
   figure                           value
   ================================ ============================================
   setup at SS, TT, FF (func)       +2.9, +98.1, +143.3 ps
   setup, shift and capture at SS   +4,584 and +252 ps
   hold at SS, TT, FF (every mode)  +14.2, +8.6, +4.1 ps
   power at SS (workload)           196.3 mW, 172.4 mW of it in the macros
                                    (their Liberty and stated power)
   clock latency, skew (SS)         447 ps, 67 ps; clock-pin slew 38.5 ps at TT
   static drop, VDD and VSS         69.0 mV (10.9%) and 63.8 mV (10.1%), at
                                    the invalidation queue's macro on the west
                                    edge; at most about 17 mV elsewhere
   data-net slew over 100 ps        6,789 pins at SS, 4,054 at TT, 983 at FF,
                                    worst 436 ps at scan-enable pins
   ================================ ============================================

.. table:: Table 3. Check results

   ============ ======== ==================================================
   check        result   note
   ============ ======== ==================================================
   lock         pass
   size         pass
   design       pass
   placement    pass
   structure    pass     2 lockup latches, 40 constant and 36 unread ports
                         listed
   bench        pass
   grid         pass
   crossings    pass     the reset bypass of the test modes is listed
                         without proof
   equiv        pass     with scan_en and test_mode at 0
   rtl          pass     12 of 74,649 points rest on random cycles
   lvs          pass     metal and vias traced to the cells' pins
   gatesim      pass     24 runs, random start states included
   mutants      pass     93.3%, 90.0% in control logic
   coverage     pass     lines 99.4%, branches 99.3%
   macros       pass
   parasitics   pass
   corners      pass
   power        pass
   slack        pass     every mode and corner
   clocks       pass
   sdc          pass
   exceptions   pass
   goals        pass     walk rate 114.4%, snoop rate 100%, hit latency 7
   constrained  fail     port_hold in shift (section 3)
   electrical   open     data-net slew, Table 2
   ir           open     static drop, Table 2
   routing      open     4 M4 spacing markers at the snoop-map clock pins
   drc          open     420 M4.S.2 and 532 M4.W.5 markers (section 3)
   record       open     no runs/signoff.csv yet
   ============ ======== ==================================================

3 Found and mended after the run
================================

The deck's M4 markers all lay at the memory macros' pin edges. The GDS
merge had drawn the macros' LEF pins, 24 nm squares that are narrower than
the M4 width rule; the merge now writes the macros as empty cells, as the
kit's black boxes are. On that GDS, run again with --only drc,lvs, the
deck finds no marker outside the 15 rules that stock blocks break too
(214,114 markers there, not judged), and lvs passes.

The shift-mode hold exceptions on the ring node's D pins named every
register of the ring node, so that they also cut hold on paths inside each
clock, among them the ring_data_in ports (the constrained check's
port_hold item). They now name only the destinations of the crossings on
each side, and the early run on the placed layout passes the constrained,
exceptions and sdc checks with them.

4 Own checks
============

make own-checks on the same layout gave the results of Table 4.

.. table:: Table 4. Own checks

   ================= ======== ===============================================
   check             result   figure
   ================= ======== ===============================================
   reserved M7       pass     no shape of any net on the 35 stripes
   clock slew        fail     11 of 27,805 pins over 60 ps at SS, 4 at TT,
                              2 at FF, worst 81.9 ps at a leaf buffer's
                              input; the same in every mode
   hold-cell area    pass     18,496 cells, 1,171.6 um2, 5.26% of cell area
   B0 under A0       pass     648 instances fail under B0's limits (2 on
                              hold endpoints at FF, -3.06 ps worst; 646
                              drivers of nets over 75 ps at SS), against
                              1,762 (1% of 176,178)
   floorplan         pass     utilization, pins, orientation, chains
   scan shift        pass     16 chains, 22,807 registers
   four-state reset  pass
   Vt mix            pass     19.88% SLVT
   ================= ======== ===============================================
