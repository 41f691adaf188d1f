.. ----------------------------------------------------------------------
.. runs.rst: table of layout runs
.. ----------------------------------------------------------------------

==========
Run table
==========

Every run that decided something is listed below, with its record where it
has one. Timing is at SS (0.63 V, 100 C) against 833 ps, with scan flops,
clock gates, 5% derates and 25 ps setup uncertainty, and with ideal clocks
until a clock tree exists. Area is the design area that the placer reports,
macros included. Overflow and DRC count only once routing runs.

.. table:: Table 1. Runs

   ===== ======== =========== ========== ========= ========= ========= ====== ===== ========== ===========
   run   commit   stage       walkers    WNS (ps)  TNS (ns)  hold (ps) overfl DRC   area (um2) instances
   ===== ======== =========== ========== ========= ========= ========= ====== ===== ========== ===========
   R01   c71f978+ synthesis   40         -24 est.  n/a       n/a       n/a    n/a   61,237     131,377 cells
   R02   baa00db  placement   16         -89.5     -24.1     +7.5      n/a    n/a   62,044     148,168
   R03   6531d49  placement   16         +12.2     0.0       +7.5      n/a    n/a   n/a        140,077
   R04   658b27c  placement   16         -7.7      -0.011    +7.6      n/a    n/a   62,269     142,482
   R05   47dcfb6  det. route  16         -8.81     -0.083    +2.16 FF  0      4     n/a        165,828
   R06   13420c1+ glob. route 16         -102.3    -83.0     +0.5 FF   0      n/a   n/a        179,743
   R07   3972529  sign-off    16         +2.9      0         +4.1 FF   0      4     64,084     176,178
   R08   51e4e59  sign-off    16         +2.9      0         -191.8 sh 0      4     64,084     176,178
   R09   0a15251  repair      16         +0.29     0         +5.09 FF  0      4     n/a        n/a
   R10   0a15251  sign-off    16         +8.0      0         +4.1 FF   0      4     64,133     176,879
   R11   fd51aba+ trials      16         record
   R12   bc4ac8e  parts       16         +11.4     0         +4.6 FF   0      0     n/a        174,705
   R13   3e2a3b6  B0 ECO      16         +9.9      0         +1.5 FF   0      0     n/a        175,335
   R14   15c65e1  B0 ECO      16         +9.8      0         +1.5 FF   0      0     n/a        175,345
   R15   9957180  B0 ECO      16         +10.0     0         +1.5 FF   0      0     n/a        175,345
   R16   6dbd764  sign-off A0 16         +11.4     0         +4.6 FF   0      0     64,094     174,705
   R16   9957180  sign-off B0 16         +10.0     0         +1.5 FF   0      0     64,134     175,345
   R17   f060749  release A0  16         +11.4     0         +4.6 FF   0      0     64,094     174,705
   R17   f060749  release B0  16         +10.0     0         +1.5 FF   0      0     64,134     175,345
   R18   fe38d1d  trials      16         record
   R19   45bd763  trial, rep. 16         -12.96    -0.784    +5.16 FF  0      0     64,536     174,966
   R20   ca1642f  sign-off pw 16         +0.66     0         +5.70 FF  0      0     n/a        n/a
   R21   96c5f19  repair      16         +1.02     0         +11.14 FF 0      0     64,195     166,898
   R22   96c5f19  sign-off A0 16         +9.5      0         -1.2 sh   0      0     64,195     166,898
   R23   96c5f19  B0 ECO      16         +1.12     0         +6.14 FF  0      0     n/a        167,127
   R24   30239fc  repair      16         +1.02     0         +11.14 FF 0      0     64,195     166,893
   R24   30239fc  B0 ECO      16         +1.12     0         +7.57 FF  0      0     n/a        167,677
   R25   5f0ecec  sign-off A0 16         +9.5      0         +10.8 FF  0      0     64,195     166,893
   R25   5f0ecec  sign-off B0 16         passes    0         passes    0      n/a   n/a        167,677
   R26   653152c  B0 ECO      16         +0.77     0         +7.50 FF  0      0     n/a        168,704
   R27   f7f38b6  repair      16         +4.77     0         +5.47 FF  0      0     n/a        169,508
   R28   79ec6aa  repair      16         -17.31    -0.889    +5.49 FF  0      0     n/a        169,705
   R29   019e869  repair      16         +0.62     0         +5.72 FF  0      0     n/a        169,258
   R30   16abab3  repair      16         +0.31     0         +5.98 FF  0      0     n/a        168,762
   R30   9d44e09  B0 ECO      16         -3.46     -0.037    +2.39 FF  0      0     n/a        171,414
   R30   16abab3  sign-off A0 16         +2.72     0         +1.91 FF  0      0     64,499     168,762
   R30   9d44e09  sign-off B0 16         +4.47     0         +2.63 FF  0      0     n/a        171,414
   R31   2f0ce1d  B0 ECO      16         -8.78     -0.062    +2.72 FF  0      0     n/a        171,438
   R32   e950a86  sign-off A0 16         +2.72     0         +1.91 FF  0      0     64,499     168,762
   R32   e950a86  sign-off B0 16         +2.85     0         +3.68 FF  0      0     n/a        171,438
   ===== ======== =========== ========== ========= ========= ========= ====== ===== ========== ===========

R27 to R29 are recorded in r27_defect_repairs.rst: R27 is the first
layout of the repaired RTL, on a die that the floorplan stage still sized
from the new area (0.7 um wider than the frozen outline), with its trials
on the clock slew and the B0 ECO; R28 is the same RTL within the frozen
outline, which does not close; R29 closes it with useful skew and driver
steps on the routed layout. Their rows give the flow's figures.
R30 is recorded in r30_counts_and_reset_bound.rst: the RTL with the
released counts of the invalidation queue and the snoop responses, and
the bound on every rst_n path, laid out by the flow of 16abab3, and the
B0 ECO of 9d44e09 on it (both rows give the flow's and the ECO's own
figures; the sign-off runs are in sections 4 and 6 of the record).
R31 is recorded in r31_b0_frozen_tree.rst: the own checks of B0 and
the period check of the hand-off models, run on R30's B0, the B0 trials
on R30's A0 with the clock nets' wires kept, and the B0 of 2f0ce1d (its
row gives the ECO's own figures; no sign-off run was made on it).
R32 is recorded in r32_clean_signoff.rst: ``make signoff`` from a clean
checkout of e950a86, which rebuilt R30's A0 and R31's B0 byte for byte
and ran the sign-off command whole on each (its rows give the sign-off
command's figures), and the hand-off views timed with the sign-off's kind
of extraction.
R20 to R23 are recorded in r20_release11.rst: R20 the sign-off power
check before and after the macro clock gates (its row gives the flow's
figures of the first layout with the gates, A1), R21 the layout trials A1
to A9 and the chosen A0 (A5, the flow's figures), R22 the whole sign-off
run on that A0 (hold in the test modes at FF, -1.2 ps, is its only timing
miss) and R23 the B0 ECO on it (the flow's figures). R24 is that A0 with
the scan order at the ring reset synchronizer and the reset ports' hold
mended in the repair of the routed layout, and the B0 ECO on it (the
flow's figures); R25 is ``make signoff SIGNOFF_RECORD=1`` from a clean
clone of 5f0ecec, which rebuilt R24, with the whole sign-off run on each
revision (sections 6 and 7 of that record; the run on B0 was stopped
after 21 checks, with electrical failed, so its row gives only that slack
passed). R26 is the B0 ECO with 10% slew margin on R24's A0 (the flow's
figures), with parts of the sign-off command run on it (section 8).

R11 (trials on clock slew, the router markers and the drop, each in a
build folder of its own) is recorded in r11_closure_trials.rst. R17 (make
signoff from a clean checkout of f060749, which rebuilt R12 and R15 byte
for byte and ran both configurations at the release bars) is recorded in
r17_release.rst. R18 (size
trials of the placement repair) is recorded in size_growth.rst, R19 (the
queue macros moved under both M7 straps with a macro grid, through the
flow's routed repair on two threads, flow's figures) in
r19_queue_drop_trial.rst. R12 is the
A0 layout of commit bc4ac8e: its timing, electrical, routing, power and
drop were run by the sign-off command in parts (--only), not whole, and
the own checks ran on it. R13 and R14 are the B0 ECO on R12: their rows give
the sign-off command's slack check, with B0's 10 ps hold uncertainty; both
are recorded in b0_eco.rst. R15 is the B0 ECO with the east input ports
routed again at twice the spacing and its fill connected (b0_eco.rst,
section 7). R16 is the sign-off command run whole on A0 (R12, at commit
6dbd764) and on B0 (R15, at commit 9957180), one after the other; its row
has a row for each, and it is recorded in
r16_whole_signoff.rst. Sizes are counted by checks/size_growth.py without fill and
decap cells. R01 is recorded in r01_first_synthesis.rst, R02 and R03 in
r02_placed_timing.rst, R05 in r05_first_route.rst, R06 (trials of the
macro clock branch; its row is the first trial) in r06_clock_tree_trials.rst,
R07 (the first whole sign-off run; its timing is the sign-off command's) in
r07_first_full_pass.rst, R08 to R10 (make signoff from a clean checkout
twice, and the repair of the routed database; R08's hold is shift mode's,
R09's timing the flow's) in r08_clean_signoff.rst; R05's instance count
leaves out the 154,470 fill cells. R04 is the layout of the landed flow; the flush rule
of the invalidation queue and the supply connection of added cells changed
between R03 and R04, and the 20 ps between them lies within the spread of
two placement seeds seen in R03.
