.. ----------------------------------------------------------------------
.. r08_clean_signoff.rst: make signoff from a clean checkout, and the
.. repair of the routed database
.. ----------------------------------------------------------------------

=====================================================
R08 and R10: make signoff from a clean checkout; R09: repair
============================================================

1 R08: make signoff at commit 51e4e59
=====================================

``make signoff`` ran in a fresh clone of commit 51e4e59 with an empty
build folder (``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1``; the sign-off command
on ten cores, the own checks beside it on three). The flow rebuilt the
layout to GDS and the views in 338 s, and its routed DEF was byte for
byte the DEF of R07, so R08 re-measures R07's layout under the
constraints and the GDS merge that R07 led to. The sign-off command took
1 h 50 min and the own checks 42 min beside it.

The verdict was SIGNOFF FAIL. 24 checks passed, among them drc and lvs
on the re-streamed GDS and constrained, exceptions and sdc with the
narrowed shift-mode exceptions. Three checks were open on their pending
rows (routing, ir, electrical) with R07's figures, and slack failed:

.. code-block:: text

   FAIL  slack        51 of 54 items passed, 1524 s
     fail hold/shift/SS -0.19178 ns (at least 0), u_ring.acknowledge$_SDFFE_PP0P_/QN
          to u_ring.u_acknowledge_sync.first$_SDFF_PP0_/D; 1 of 50230 endpoints miss
     fail hold/shift/TT -0.15629 ns ...
     fail hold/shift/FF -0.13319 ns ...

The narrowed shift-mode exceptions (commit 1668d45) named the crossing
destinations of the ring node's data but not the first stages of the two
handshake synchronizers. In shift mode the two clocks are timed together
and the clk tree's latency (447 ps at SS) is 260 ps over ring_clk's
(188 ps), so hold from acknowledge (ring_clk) into its synchronizer
(clk) fails. Commit e066364 adds both first stages to the lists.

R08's other figures equal R07's (runs/r07_first_full_pass.rst): setup
+2.9 ps at SS in func, hold +4.1 ps at FF in func and capture, power
196.3 mW, static drop 69.0 and 63.8 mV, 6,789 data pins over 100 ps at
SS, 4 router markers. The own checks gave the results of R07 again, the
clock slew check failing with 11 pins at SS, worst 81.9 ps.

2 R09: repair of the routed database
====================================

The data-net slew misses of R07 and R08 lie almost all on the scan_en
tree. Case analysis holds scan_en in every mode, so timing gives its nets
no slew and repair left them; the sign-off command judges them as
switching nets. Traced from the port on R07's layout, the tree was 20
levels deep, with single buffers of the smallest sizes driving 12 to 22
scan-enable pins at up to 273 ps. With case analysis lifted, the flow's
timing counted 7,022 slew violations (the sign-off command 6,789, on its
own extraction).

The routed reports also came after an extraction that timing did not
read, and the route stage had reported -21.06 ps of setup at SS and
+4.10 ps of hold at FF. Timed on its extraction (commit b47b8fc), the
route stage reads -6.04 ps and +3.50 ps on the same layout. The repair
stage's own first reading of that layout, in a session that reads the
routed database with both corners and extracts it again, is -7.80 ps
(TNS -81 ps) and -3.04 ps (TNS -16 ps); the two sessions' readings have
not been reconciled. The commit message of b47b8fc gives the second
pair as the route stage's, which it is not.

Three trials of a repair stage ran on R07's routed database, all on the
same input. Figures are the flow's, on its extraction, at SS for setup
and FF for hold.

.. table:: Table 1. Repair trials on the routed database

   ===== ============================================ ======== ======== ========== ========= =======
   trial rounds                                       setup    hold FF  slew viol. clock     time
                                                      (ps)     (ps)     (free)     pins >60
   ===== ============================================ ======== ======== ========== ========= =======
   --    before repair                                -7.80    -3.04    7,022      n/a
   a     functional repair only (limits, setup, hold) -3.96    +5.02    6,840      n/a       4 min
   b     test-port limits, functional repair, then    -2.47    +5.03    71         n/a       8 min
         the tree tool's own repair (undone on clk)
   c     test-port limits, a buffer before the far    -63.93   -3.82    97         85        5 min
         loads of each clock net over 50 ps,
         functional repair
   d     test-port limits, functional repair          +0.29    +5.09    70         53        4 min
   ===== ============================================ ======== ======== ========== ========= =======

Trial a shows that the functional repair alone leaves the scan_en tree as
it is: its option for ports under case analysis buffers the port's own
net, not the tree below it. Trial b frees the two test ports (their case
analysis lifted, their paths cut) for a repair of slew and load alone,
and then repairs in functional mode; the tree tool's repair of the routed
clock tree was undone on clk by its own judge. Trial c added 77 clock
buffers, which moved the clock arrival of the loads behind them and left
setup at -64 ps with 54.8 ns of TNS; it is not kept. Trial d is the
stage that landed (flow/eco.tcl, commit 0a15251). In the flow it runs in
about 4 minutes on 8 threads, and the repaired netlist is proved equal
to the RTL.

A partial sign-off run (``--only electrical,slack``) on trial d's layout,
with the shift-mode constraints of R08, found setup and hold met in func
and capture at SS, TT and FF, the shift-mode hold miss of R08 again, and
data-net slew over 100 ps at SS only, worst 123 ps at _139970_/C; at TT
and FF no data pin is over.

"Free" in Table 1 counts slew violations with case analysis on scan_en
and test_mode lifted, against the constraints' limits of 100 ps on data
and 60 ps on clock nets, at both corners of the flow.

3 R10: make signoff at commit 0a15251
=====================================

``make signoff`` ran again in a fresh clone of commit 0a15251 (the
shift-mode exceptions of e066364, the repair stage of R09) with an empty
build folder, ``SIGNOFF_JOBS=10 SIGNOFF_RECORD=1``. The flow to GDS and
views took 543 s, the sign-off command 1 h 52 min, and the own checks
ran beside it. The run wrote runs/signoff.csv.

The verdict was SIGNOFF OPEN: every check passed or had nothing to judge,
except three that are open on their pending rows (electrical, ir,
routing). ``make signoff`` itself exits 1, since the own clock slew check
fails (row own_clock_slew).

.. code-block:: text

   OPEN  electrical   16 of 19 items passed   10 pins over 100 ps at SS
                                              (worst 123 ps, _139970_/C)
   PASS  slack        54 of 54 items passed
   OPEN  ir           0 of 2 items passed     69.0 mV VDD, 63.8 mV VSS
   PASS  drc          3 of 3 items passed
   OPEN  routing      4 of 5 items passed     4 M4 spacing markers
   SIGNOFF OPEN

.. table:: Table 2. Sign-off figures of R10

   ================================ ============================================
   figure                           value
   ================================ ============================================
   setup at SS, TT, FF (func)       +8.0, +99.3, +142.8 ps
   setup, shift and capture at SS   +4,584 and +252 ps
   hold at SS, TT, FF (every mode)  +12.1, +10.0, +4.1 ps
   power at SS (workload)           196.4 mW, 172.4 mW of it in the macros
   clock latency, skew (SS)         447 ps, 66 ps; clock-pin slew 38.8 ps
   static drop, VDD and VSS         69.0 mV and 63.8 mV, as in R07
   data-net slew over 100 ps        10 pins at SS, none at TT and FF
   placed cells, cell area, util.   165,282; 22,315.4 um2; 62.7%
   coverage, mutants                99.4% lines, 99.3% branches; 93.3%, 90.0%
   ================================ ============================================

.. table:: Table 3. Own checks of R10

   ================= ======== ===============================================
   check             result   figure
   ================= ======== ===============================================
   reserved M7       pass     no shape of any net on a stripe
   clock slew        fail     11 of 27,805 pins over 60 ps at SS, 4 at TT,
                              2 at FF, worst 81.2 ps at a leaf buffer's input
   hold-cell area    pass     18,571 cells, 1,176.0 um2, 5.27% of cell area
   B0 under A0       pass     408 instances, against 1,769 (1% of 176,879)
   floorplan, scan   pass     utilization 62.68%, pins, orientation, 16 chains
   four-state reset  pass
   Vt mix            pass     19.86% SLVT
   ================= ======== ===============================================
