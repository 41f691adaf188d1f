.. ----------------------------------------------------------------------
.. design_review.rst: review findings, fixes and covering tests
.. ----------------------------------------------------------------------

==========================
Prospero-PWC design review
==========================

Before any design work the specification was given, with the requirements
and nothing else, to reviewers who had no part in writing it. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The findings R1 to R12
come from that review. A second review of the revised specification, made
the same way, gave the findings S1 to S6, and a review of the revision for
release 1.1 (the specification's section 12 and the changes it names) gave
R13 to R17. Every finding changed the
specification, and the rules named below are those of its section 5.

Tests are runs of the testbench (``+test=NAME``), the message model and the
pipeline model, and the project's own scripts and flow runs. A test marked
planned does not exist yet, and a row says passes only where the test ran and
passed. Table 1 lists the findings.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Two misses to one set read the tag row while way 1 still held line V.
       Fill X wrote way 1, then fill Y wrote back its merged row with V's tag
       and valid in way 1, so a lookup of V returned X's entry and the
       duplicate tags lost X.
     - serious
     - An install writes back the rows that it read with its own way merged
       in, and installs of one bank never overlap (rule 3).
     - Pipeline model with two miss-status registers on one set. ``+test=fills``,
       two fills to one set back to back, then lookups and snoops of the new
       lines and the victims. Passes (pipeline model; bench at commit 658b27c).
   * - R2
     - The install wrote the lookup side one cycle before the snoop side. A
       snoop of X that read the old duplicate tags in between, after the
       miss-status register had retired, was answered clean while X stayed
       cached.
     - serious
     - The install takes both pipelines in one cycle and sets valid then
       (rule 3). A miss-status register stays visible until every snoop that
       read the old tags has compared, and a later match kills the way
       (rule 4).
     - Pipeline model with a snoop in every cycle around a fill.
       ``+test=snoops``, a snoop at -4 to +6 cycles from the read data, later
       walks checked against memory. Passes (pipeline model; bench at commit 658b27c).
   * - R3
     - A walker's last response created its completion in cycle 31 and a kill
       of its level-3 line resolved in cycle 32. With ``tlb_cpl_ready`` low
       the IOTLB took the invalidation first and then the stale completion.
     - serious
     - Completions are numbered as they leave their walker, and an
       invalidation waits until every earlier completion has been accepted
       (rule 8).
     - ``+test=ordering``, a kill of each line of a walk in every cycle from
       its last response to acceptance, with ``tlb_cpl_ready`` low for 0 to
       10 cycles. Passes (bench at commit 658b27c).
   * - R4
     - A snoop hit was answered once its invalidation was queued. The host
       freed the page while the invalidation waited behind 31 others or a
       stalled ``tlb_cpl``, and the IOTLB went on translating into it.
     - serious
     - The response waits until every invalidation that the snoop caused has
       been accepted, and responses keep snoop order (rule 9).
     - ``+test=backpressure``, ``tlb_inv_ready`` and then ``tlb_cpl_ready``
       held low for 50 cycles after a snoop hit. Passes (bench at commit 658b27c).
   * - R5
     - With an 8-cycle loop a cycle model gave 0.90 to 0.96 walks per cycle
       at 40 walkers and 0.48 to 0.49 at 16, unless every walk used one fixed
       bank order. Holding a walker until its completion was presented added
       1 to 2 cycles a walk.
     - serious
     - A 7-cycle loop, a next-request register in each walker and completions
       in the cycle of the last response. The workload lays its tables out in
       lock step, and a random layout is recorded apart (section 6).
     - ``+test=workload`` at the chosen WALKERS and at 16,
       ``+test=random_layout`` and ``+test=latency``. Passes: 0.572 walks per cycle at 16 walkers (bench at commit 658b27c).
   * - R6
     - With bank 1 disabled, a read of X for bank 0 was in flight. A ring
       write enabled bank 1, a snoop of X went to bank 1 and was answered
       clean, and the old data of X then completed a walk in bank 0 with no
       invalidation after it.
     - serious
     - A change of enables or bank disables is applied with walks held, and
       cancels every fill, restarts every walker and flushes (rule 10).
     - Message model with a bank map change. ``+test=config``, one read
       delayed 200 cycles, a bank disable write and a snoop of that line in
       each cycle between issue and return. Passes (message model; bench at commit 658b27c).
   * - R7
     - ``rst_n`` fell with 105 requests queued or in flight and a snoop
       waiting for its response. The IOTLB waited forever for completions,
       and the fabric matched the next response to the lost snoop.
     - serious
     - ``rst_n`` also resets the AXI port and the fabric's snoop port. After a
       core reset an invalidation of kind 2 makes the IOTLB drop its
       translations and reissue open requests (the interface specification,
       section 8.1).
     - ``+test=core_reset``, ``rst_n`` at its minimum length started in each
       cycle of a snoop's life and in a request handshake. Passes (bench at commit 658b27c).
   * - R8
     - Bank 2 had been disabled. A core reset alone returned the core's copy
       of the bank disables to 0 while the ring register still held 0100, so
       the next miss filled bank 2.
     - serious
     - After a core reset the core fetches the ring registers and accepts no
       request and issues no read until they arrive (rule 10).
     - ``+test=core_reset`` and ``+test=ring_reset``, a request in the first
       cycle after each reset, both resets in either order. Four-state reset
       check from a random start. The bench runs pass at commit 658b27c; the four-state reset check is planned.
   * - R9
     - Each snoop held four invalidation-queue entries for its 9-cycle life,
       36 against 32, so even uncached snoops were accepted at under 0.89 a
       cycle.
     - moderate
     - A snoop needs room only in its bank's kill queue. The invalidation
       queue holds four entries free only for the kill that it is taking, and
       writes one entry for each copy found (rule 9).
     - ``+test=workload``, one snoop a cycle. ``+test=backpressure``, snoops
       that hit four ways with ``tlb_inv_ready`` low. Passes: one snoop per cycle (bench at commit 658b27c).
   * - R10
     - The 5,868 macro inputs need 50 ps of hold at every corner. Plain
       buffers at 10 ps uncertainty take 2 to 3 a pin, 6.6% to 9.9% of the
       cell area before any other hold repair, against the cap of 7%.
     - serious
     - The macros' clock pins are on a branch of their own, about 40 ps ahead
       of the registers, delay cells serve hold only, and the hold budget is
       derived (section 8.4).
     - Hold-buffer area script after the A0 clock tree and hold repair at
       10 ps, with the FF paths into macro pins and the offset reported at
       each corner. With 1 um halos the pin channels hold rows, and a
       branch of the macros' own, led by an offset derived at FF (25.9 ps),
       clocked them 28 to 49 ps ahead of the registers at FF, but left setup
       at -102 ps at SS on global routes (R06). A0 therefore uses the
       builder's single tree: in R12 the macros are clocked 11 ps late to
       15 ps early at FF. The covering run is B0's hold repair at 10 ps on
       that layout (R13): hold cells stay at 5.00% of the cell area (18,232
       cells, 1,116.8 um2), under the cap of 7%, so the offset is not
       built: it would cost about 80 ps of setup (R06) to save cells that
       the budget does not need. Closed.
   * - R11
     - A0 closed at zero margin leaves about a third of its repaired hold
       endpoints under 5 ps and every net between 75 and 100 ps failing at
       B0, over 4,000 instances against the ECO's cap of 5%.
     - serious
     - A0's flow repairs hold to 10 ps and slew to 75 ps, and its placement
       keeps room at macro input pins (section 8.5).
     - B0 pre-ECO timing, failing instances at or below about 1%. The ECO's
       disturbed-instance count at or below 5%. make own-checks times the
       routed A0 layout under B0's hold uncertainty and slew limit (own-b0):
       on R12, 341 instances fail (one hold endpoint at FF by 0.37 ps, 340
       drivers of nets over 75 ps) against 1,747 at 1%. The ECO on R12
       (R15) added, resized or moved 0.71% of A0's 174,705 instances (1,248
       cells), none by more than 3.24 um (make own-eco-disturbance), and
       met setup and hold under B0 in the whole sign-off run R16 (setup
       +10.0 ps, hold +1.5 ps); 8 data pins stay over 75 ps at SS, worst
       81.8 ps, on four east axi_rdata inputs and their first cells
       (R14: 75 pins). Both bars of the test are met; those 8 pins stay
       open as B0's data-net transition.
   * - R12
     - M6 and M8 both run horizontally, so the grid reaches M5 and M6 only
       through M7. Via stacks under the reserved stripes put metal on reserved
       tracks, and leaving them out removed a third of the grid's
       connections.
     - moderate
     - Reserved stripes and power columns share one 9.6 um pitch, with M7
       straps only in the unreserved part, and M7's signal budget is stated
       (section 7.4).
     - Reserved-M7 script on the routed DEF, check_power_grid, and static IR
       drop at SS at or below 18.9 mV. On the routed layout of R07 the
       reserved-M7 script finds no shape on a stripe and the grid check
       passes, as on R12. Static drop with the bumps of the specification's
       section 7.5 as sources is 51.9 mV (VDD) and 62.4 mV (VSS) at the
       queue macros on the west edge in R12, and at most 8.0 mV at the cells
       elsewhere. The cause lies below M7 over the queue macros, not in the
       column scheme of this finding (specification, section 9.3). Open.
   * - S1
     - A line was evicted and then written by the host. The snoop missed and
       was answered while the eviction's invalidation still waited in the
       queue, so the IOTLB kept translations from the old line after the
       write was complete.
     - serious
     - A response also waits for every invalidation queued or pending when
       its snoop is compared, whatever its cause, flush and reset included
       (rule 9).
     - Message model. ``+test=replacement``, a snoop of each victim with
       ``tlb_inv_ready`` low. Passes (message model; bench at commit 658b27c).
   * - S2
     - A page table was moved to another virtual base. Lookups compare only
       tag, level and domain, so walks through the new base used the cached
       line, and the invalidation built from the old base left their
       translations in the IOTLB.
     - serious
     - Every kill invalidates the whole domain of the killed copy, so no
       software rule on aliasing is needed (rule 1).
     - Message model. ``+test=snoops``, one table line walked under two
       virtual bases and then written. Passes (message model; bench ``+test=fills``, one table line under two bases, at commit 4599746).
   * - S3
     - A line was refetched after its snoop's kill and before the response.
       The fabric still returned the old data, which was installed after the
       snoop had passed and stayed cached for good.
     - serious
     - No read of a line is issued while a snoop of it waits for its response,
       and the fabric returns the written data for reads after the response
       (rule 5).
     - Message model. ``+test=fills``, a miss on the snooped line in each
       cycle of the snoop's life, the fabric model returning old data until
       the response. Passes (message model; bench at commit 658b27c, which also checks that no read of a line is presented while its snoop waits).
   * - S4
     - An asynchronous assertion of ``rst_n`` changed ready and valid outputs
       in mid-cycle, so the IOTLB, which is not reset, could see a transfer
       that the block never made.
     - serious
     - Assertion is synchronized too, port registers clear one cycle before
       the logic behind them, and the minimum reset lengths count these
       cycles (section 3). The AXI read address valid is the exception,
       gated by the raw ``rst_n``, since its slave shares that reset.
     - ``+test=core_reset``, ``rst_n`` falling in each cycle of a request and
       a completion handshake. Four-state reset check. The bench runs pass at commit 658b27c; the four-state reset check is planned.
       ``+test=core_reset`` also checks ``axi_arvalid`` low at every ``clk``
       edge with ``rst_n`` low (planned).
   * - S5
     - The oldest walk read line L in one domain. Replacements of L's copies
       in other domains each restarted it, because the kill matched on the
       line alone, and under steady traffic it never completed.
     - serious
     - A replacement restarts only walkers of the killed copy's domain that
       read that line at that level, and the oldest walk's own copies are
       never evicted. Once a lookup of the oldest walk finds no free
       miss-status register, its bank keeps its last free register for the
       oldest walk's lookups (rule 11).
     - Message model. ``+test=replacement``, several domains sharing table
       lines in one set, the oldest walk completing within a bound. Passes (bench at commit 658b27c).
       ``+test=replacement`` with only bank 0 enabled and every level's
       lines in one set, a request in every cycle for 8,000 cycles: every
       accepted walk completes. Passes (bench at commit 7ea3e4b).
   * - S6
     - A walk used one table line at two levels. With copies named by line
       and domain, the second level's miss matched the first level's copy or
       fill, could not install a copy of its own, and the walk retried for
       ever.
     - serious
     - A copy is named by line, domain and level in the miss-status match and
       in rules 6 and 7, and snoops match on the line alone.
     - Message model. ``+test=fills``, a table that maps one line at two
       levels. Passes (bench at commit 658b27c).
   * - R13
     - A gate in front of each macro clock pin makes the macro clock 15 to
       20 ps later at FF if the tree keeps A0's tap points. The 50 ps hold
       at the 5,900 macro input pins then needs about one more hold cell
       each, about 430 um2 and 4.3% of the instances, which B0's 5% cannot
       absorb.
     - moderate
     - The tree balances each macro pin through its own gate, the gate
       enables are timed at the gates' clock pins, and hold waits for the
       global routes.
     - Run R21 (layout A5, the new A0): at the tree stage the macro pins are
       clocked 15.8 ps later to 2.0 ps earlier than the registers' mean at
       FF (release 1.0: 11 ps later to 15 ps earlier). A0 timed under B0's
       constraints before the ECO fails no hold endpoint at 10 ps and 32 slew
       pins by the ECO's own count (132 instances, 0.08%, by the own check
       against 1% allowed). The ECO of run R26, which repairs B0's slew 10%
       inside its limit, disturbs 2.03% of instances (3,392 of 166,893).
       Hold cells at B0: 8,045 cells, 2.31% of cell area (own check, run
       R26).
   * - R14
     - A mutant that ties a macro gate's enable or test enable to 1 changes
       power only, since the macro's own enable still qualifies every access.
       It survives every bench run, and the testbench is locked.
     - moderate
     - Such a survivor is shown equivalent by a proof and listed. No
       assertion is added to the design.
     - The mutant draw of the gated RTL (run R20) holds one mutant on a new
       gate, ``u_bank2.u_snoop_dup.u_gate.gclk`` stuck at 1, which the bench
       catches, and none that ties an enable open; the survivors are 21, 28
       and 97 as before (28 of 30, 19 of 20 in control). The sign-off
       command itself replaces a mutant that its proof shows to change no
       output. ``make formal`` proves for each wrapper kind that the read
       data do not change with a gate's enable tied open (formal/
       sram_gate_open.sby, full macro size, about 4 minutes), and
       ``make formal-case`` sees the proof fail when the macro's own enable
       is tied open as well.
   * - R15
     - On the west edge 354 IOTLB pins fit in about 29 um between the
       snoop-tag macros and the queue patch only on both M4 and M6, with
       their registers crowded within 10 um.
     - minor
     - The pin rule is the derived port reach, 17 um (specification, section
       7.3.1). Pins stand in front of the shallow queue macros too, so the
       west pins share 70.7 um, and each port buffer is fixed at the free
       site nearest its pin before placement.
     - Floorplan check, section reach, on every placed layout (a case with a
       buffer 40 um from its pin fails). Release 1.0's layout fails it on
       322 of 1,049 ports; the new A0 passes with at most 14.1 um. A0 timed
       under B0's constraints has no port net over 75 ps (the ECO's first
       figures, run R23). B0's sign-off electrical check finds no pin over
       75 ps on the ECO of run R26 (worst 69.0 ps, an internal net); with
       less slew margin in the ECO, 3 internal pins at 76.3 ps had failed
       (R23, R25).
   * - R16
     - Splitting a gate by region or replacing a walker-loop gate with a
       data-path enable edits the RTL or makes the netlist differ from it,
       yet only the macro gates were declared as an RTL change.
     - minor
     - Gates are copied by region in the layout, and the RTL keeps its gates.
       Walker data-path enables were tried (R21, trials A3 and A4) and not
       taken.
     - The routed netlist is proved equal to the RTL (``make equivalence``),
       with each copy folded into its gate after a proof that their enables
       are equal. The locked testbench, mutants and coverage pass on the
       changed RTL (run R20).
   * - R17
     - 1.345 pJ on each of two clock edges at 1.2 GHz gives 6.46 mW for a
       queue macro's two clock pins and 6.96 mW with the 0.5 mW specified,
       not 7.08 mW.
     - minor
     - 7.08 mW is the power report's figure, 6.58 mW of it from the Liberty
       with the signal pins.
     - The specification's section 9 takes its power and drop figures from
       the sign-off power and drop checks by macro kind (run R20 and the
       whole run on the new A0).
