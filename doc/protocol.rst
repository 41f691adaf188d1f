.. ----------------------------------------------------------------------
.. protocol.rst: protocol models, their coverage and results
.. ----------------------------------------------------------------------

==================================
Prospero-PWC protocol models
==================================

1 Models
========

The coherence protocol of the walk cache is checked by two Murphi models,
run by the explicit-state checker Rumur before the bank and walker RTL is
written. ``protocol/run_models.sh`` (``make model``) builds each model,
compiles the verifier with ``cc -O2 -mcx16 -pthread``, runs it on 4 threads
with a limit of 300 s per run, and fails on any error, any time-out or a
verifier that does not build. It then builds each model again with one
seeded fault and fails unless the expected check reports that fault. Build
output goes to ``build/model/``.

The two models are listed in Table 1.

.. table:: Table 1. Models

   ================== ===================================================================
   file               scope
   ================== ===================================================================
   pwc_messages.m     walkers, banks, miss-status registers, AXI reads, snoops, kill
                      queues, kill bus, invalidation and completion queues, IOTLB, fabric,
                      one bank map change; one rule is one message or one atomic step
   pwc_pipeline.m     one set of one bank, one rule per clock cycle: lookup cycles 0 to 5,
                      snoop input register and compare, install row read, way choice,
                      write and retire, valid flops, tag and data macros without write
                      masks, two miss-status registers, kill queue
   ================== ===================================================================

2 Message model
===============

2.1 Contents
------------

Walkers take requests of either domain and either root line, walk two levels
and restart on kills as the microarchitecture specification (section 5.2)
states. A lookup matches a cached copy on (line, domain, level), then a
miss-status register on the same triple, and otherwise allocates one. The
fabric returns, for a read issued at time t, any version of the line from the
last write answered before t up to the present one. A host write takes a new
version of its line, and the block accepts its snoop in the same step. The
snoop matches ways and miss-status registers on the line alone, clears the
valid bits, and queues one marker in the bank's kill queue. The kill bus
takes kill queue heads while the invalidation queue has a free entry for
every way. It restarts walkers, writes one invalidation of kind 0 for each
killed copy (interface specification, section 7.6) with the count of
completions created but not yet accepted, and gives the marker the count of
invalidations not yet accepted. A map change holds lookups and snoops, sends
KILL_ALL with one invalidation of kind 1, cancels every fill in flight and
switches bank 1 between enabled and disabled.

The entry of a line at version v points at line ``(line + v + 1) mod 2``, so
every write changes the shape of the walks, and a root can point at itself
(interface specification, section 7.7).

2.2 Size
--------

The message model runs at the size of Table 2. At this size two walkers meet
on one line in one domain or in two, two copies of a line share a set, a
replacement occurs, and two snoops are outstanding at once.

.. table:: Table 2. Message model size

   ============================== ================================================
   item                           size
   ============================== ================================================
   walkers, domains               2, 2 (symmetric)
   banks, lines, levels           2, 2, 2 (line b in bank b, or both in bank 0)
   ways, miss-status registers    2 per bank (one set), 1 per bank
   kill queue, invalidation queue 1 per bank, 2
   completion queue               1
   walk requests                  2 per run
   host writes, snoops            2 and 2 outstanding, or 1 with one map change
   ============================== ================================================

2.3 Checks
----------

The checks of the message model are listed in Table 3. A version counts as
answered once the fabric has accepted the response to the snoop of its
write.

.. table:: Table 3. Message model checks

   =========== ===========================================================================
   kind        check
   =========== ===========================================================================
   ownership   no valid way, queued completion or IOTLB translation uses a version older
               than the last answered write of its line; no install writes such data
   data        every entry of a completion is at least as new as the last write of its
               line answered before the completion is created
   order       a snoop response is sent only after every invalidation that was queued
               when the snoop compared, and every kill of its line pending then, has
               been accepted; responses leave in snoop order
   order       an invalidation is accepted only after every completion created before
               it (through the ownership check on the IOTLB)
   deadlock    no state without an enabled step while work is left; from every state a
               state with no walk, snoop, completion or invalidation left is reachable
               (Rumur liveness), which covers "every request completes once host
               writes stop"
   messages    a lookup, fill or kill that a state does not expect stops the run (an
               undefined field read, a queue overflow or an assertion)
   =========== ===========================================================================

2.4 What the model leaves out
-----------------------------

The message model leaves out the core and ring resets and the reset
invalidation, the flush and parity-inject registers (the map change issues
the same KILL_ALL), parity errors, bus errors, the intake queue, the crossbar
arbiters and completion lanes (a walker takes its last response only while
the completion queue has room), snoop response bits and the enable bit. It
runs two levels instead of four and two ways instead of four. Three steps
are merged because the pipeline model covers the cycles between them: a
snoop's dispatch and its compare, the read data and its install (the fill
bus register is left out), and a host write with the block's acceptance of
its snoop. A read issued between these two behaves as one issued before the
write.

With three walk requests, or with two writes and a map change in one run,
the model does not finish in 300 s. The change is therefore checked with one
write, and the two-write run has no map change. The liveness property asks
that the block can drain, not that it must, so it cannot show the need for
the replacement protection of the oldest walk (implementation plan, section
5, rule 11). Removing that protection leaves the model passing.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model follows one set of one bank cycle by cycle. A lookup of
any of three lines may enter cycle 0 in any cycle. It reads the lookup-tag
row in cycle 2, compares it with the valid flops in cycle 3, reads the hit
way's data in cycle 4 and returns it in cycle 5. A snoop of any line may
enter the input register in any cycle up to two writes. It reads the
duplicate-tag row there and compares in the next cycle with the valid flops
and the miss-status registers, as the microarchitecture specification
(section 5.3) states. Lines 0 and 1 each have a miss-status register whose
read is outstanding from the start, so their data may be old or new. Line 2
may be cached in way 0 at the start. The fill bus holds one fill until its
install retires. An install reads the rows, chooses a way in the next cycle
(first invalid, else any victim, whose valid bit clears at once), writes the
merged rows and the data and sets the valid bit in the third cycle, and
retires its miss-status register in the fourth. The install may start in any
cycle once its data is on the bus. Stale flags and the snoop-compared
version are read as registered values, so a change made in one cycle is seen
from the next.

The model has only the stalls that the microarchitecture specification
(section 5.3) states. They are written as the conditions of Table 4.

.. table:: Table 4. Stalls in the pipeline model

   ==== ==============================================================================
   no   condition
   ==== ==============================================================================
   1    an install starts only when no other install is in progress
   2    no snoop enters the input register in the row read, way choice or write cycle
   3    an install starts only when no lookup will be in cycle 2 during its row read
   4    no lookup enters cycle 0 in the cycle of a row read, since it would reach
        cycle 2 in the write cycle (and cycle 4 in the cycle after)
   5    snoops and installs reserve a kill queue entry from intake until their kill is
        queued, and neither starts without one
   ==== ==============================================================================

3.2 Checks
----------

The checks of the pipeline model are listed in Table 5.

.. table:: Table 5. Pipeline model checks

   =========== ===========================================================================
   kind        check
   =========== ===========================================================================
   data        a lookup that hits returns the data of the line it asked for, no older
               than the last snoop of that line that compared before its cycle 3
   ownership   a snoop answers "not cached" only when no way of the line is valid and no
               fill of the line can still install; no valid way holds data older than
               the last snoop of its line that compared; a fill that is not cancelled
               read data no older than every snoop that compared; an install never
               writes data older than a snoop that compared
   ways        an install writes every other way of both tag rows as it found them;
               valid ways agree in the lookup-tag, duplicate-tag and data macros; no
               line is valid in two ways
   ports       no lookup or snoop reads a macro in a cycle that the install uses
   =========== ===========================================================================

3.3 What the model leaves out
-----------------------------

The pipeline model has one set, two ways, three lines and two miss-status
registers. Lookups do not allocate miss-status registers, and a lookup that
misses leaves the pipeline. ST_WAIT and ST_RETRY are not modelled. The
walkers and the kill bus are left out, and the kill queue drains at any
time. It has no progress check: every state can take a clock cycle, so
Rumur's deadlock check means nothing here, and a liveness run of this size
did not finish in 300 s. Progress is checked in the message model only.

4 Results
=========

4.1 Last run
------------

The last run of ``protocol/run_models.sh`` gave the figures of Table 6 on 4
threads. The message model's two runs take 294 s together, close to the
limit of one run. The whole script, faults included, takes about 10 minutes.

.. table:: Table 6. Last run

   ================ ================================ ============ ======== =======
   run              size                             states       rules    time
   ================ ================================ ============ ======== =======
   messages_order   2 writes, 2 snoops, no change     7,593,828   27.5 M   201 s
   messages_change  1 write, 1 map change             4,035,276   14.8 M    93 s
   pipeline         2 writes, 2 fills                14,217,728   93.6 M   177 s
   ================ ================================ ============ ======== =======

Each seeded fault of Table 7 was reported by the check named there, each in
under 6 s.

.. table:: Table 7. Seeded faults

   ========== ============================================================ =====================
   fault      change from the specified design                             reported by
   ========== ============================================================ =====================
   messages 1 a snoop does not cancel a fill in flight (rule 4)            ownership
   messages 2 a read is issued while a snoop of its line waits             ownership
              (interface specification, section 7.3)
   messages 3 an invalidation does not wait for earlier completions        ownership
              (rule 8, review finding R3)
   messages 4 a response waits only for its invalidations to be queued     ownership
              (rule 9, review finding R4)
   messages 5 a map change does not cancel fills in flight (rule 10, R6)   ownership
   messages 6 responses may leave out of snoop order                       order
   messages 7 a replacement kill restarts no walker                        ownership
   pipeline 1 the install reads its rows at the miss (review finding R1)   ways
   pipeline 2 no snoop intake stall around an install (review finding R2)  ownership
   pipeline 4 no lookup stall around an install                            data
   ========== ============================================================ =====================

4.2 Counterexamples and rules
-----------------------------

Three counterexamples were found against the rules as the specifications
state them. Each led to the rule stated below it, and the models pass with
these rules.

**M1: fill with every way held by the oldest walk.** Bank 1 is disabled, so
both lines map to bank 0. Walk A (domain 1, root line 0) installs (line 0,
domain 1, level 1) in way 0 and (line 1, domain 1, level 0) in way 1 and is
the oldest walk. Walk B (domain 1, root line 1) misses on (line 1, domain 1,
level 1), and its data arrives. Both ways are named by A, so no victim is
allowed, and the specifications give no action. At full size this needs
the four table lines of the oldest walk in one set. That walk then needs
no fill, so it completes without one.

Rule: an install that finds every way of its set held by the oldest walk
drops its data as if the fill were cancelled and raises fill_done. The
waiting walks present their lookups again, miss, and read the line again.
The fill bus is never held waiting for walker progress.

**M2: kill left in the old bank by a map change.** Bank 1 is disabled. A
replacement in bank 0 queues a kill of (line 1, domain 1, level 1). A host
write to line 1 is accepted, and a ring write enables bank 1. The flush and
the change complete while the replacement kill is still in bank 0's kill
queue. The snoop of line 1 then compares in bank 1, finds nothing, and its
response is sent before the kill of its own line reaches the kill bus. No
stale translation survives here, because the flush's invalidation of kind 1
was accepted first. The response still precedes a pending kill of its line,
against the interface specification, section 7.3.

Rule: the change sequencer sends its flush only when every bank's kill queue
is empty. Every pending kill of a line then sits in the bank that the line
maps to when its next snoop compares.

**M3: pending kills in other banks.** Snoop 0 (line 1, bank 1) and snoop 1
(line 0, bank 0) are both accepted. Snoop 1 compares first, and its marker
waits in bank 0's kill queue while snoop 0 compares and its marker passes the
kill bus. Snoop 0 is answered while snoop 1's marker is still pending. The
marker count covers only invalidations already written to the invalidation
queue, so the rule "every invalidation queued or pending when the snoop is
compared" does not hold for kills of other lines in other banks. Those kills
cannot concern the snoop's line, so coherence is not affected.

Rule: a snoop response waits for every invalidation written to the
invalidation queue before its marker, which includes every invalidation
queued when the snoop was accepted or compared, and every kill of its own
line that was queued before the compare. Kills of other lines that are still
in other banks' kill queues are not waited for.

4.3 Decisions taken in the models
---------------------------------

The decisions of Table 8 were needed to write the models, where the
specifications leave them open. The RTL should follow them. Decisions 8 and 9
were taken in the RTL and are not in the models, which have no bus errors and
no contention for miss-status registers beyond what their size gives.

.. table:: Table 8. Decisions

   ==== ===================================================================================
   no   decision
   ==== ===================================================================================
   1    A completion may mix entries read before and after a host write while that
        write's snoop is unanswered. Every entry is at least as new as the last write of
        its line answered before the completion is created. Data from a write not yet
        answered is covered by the invalidation that the snoop queues.
   2    A cancelled miss-status register still matches lookups of its copy. Its waiters
        wait for its fill_done and then read the line again.
   3    A snoop or flush that finds a miss-status register whose read the fill unit has
        not taken frees it with fill_done within a few cycles, acting on the registered
        cancel flag in a cycle in which no fill or install uses fill_done. A read still in
        the bank's read request register is withdrawn. A read that the fill unit has
        taken is issued, and its data is dropped when it arrives.
   4    A wait response that would reach a walker after the fill_done of its register
        becomes a retry, or a bus error when that read failed (decision 8). The
        microarchitecture specification, section 5.1, states this for the bank.
   5    The victim's valid bit clears in the way-choice cycle, the new way's valid bit
        sets in the write cycle, and the miss-status register stays visible to snoops
        and lookups through the cycle after the write.
   6    The fill bus register is freed when the install retires. The next fill's data
        arrives after that.
   7    A snoop or an install reserves a kill queue entry from its intake until its kill
        is queued.
   8    RTL only. A read answered with a bus error is not cached, and its miss-status
        register is freed at once with fill_done and fill_done_error. Every walk that
        waits for the read ends with status 3. A read already cancelled by a snoop or a
        flush ends no walk.
   9    RTL only. When a lookup of the oldest walk is refused because its bank has no free
        miss-status register, the bank keeps its last free register for the oldest walk's
        lookups until one of them is not refused for that reason or all four are free.
   ==== ===================================================================================

5 Bench tests from the models
=============================

Each counterexample became the testbench scenario listed in Table 9: M1 in
the run ``+test=replacement``, M2 and M3 in ``+test=ordering``. All three
pass at commit 4599746, and each failed on its seeded fault in a scratch
copy of the RTL. For M2 the bench checks the response of a snoop accepted
during the change against both invalidations, and that of a snoop accepted
before it against the replacement's invalidation, which is what the
interface specification, section 7.3, requires. The seeded faults repeat the
scenarios that the design review lists for findings R1 to R4 and R6.

.. table:: Table 9. Bench scenarios

   ====== =================================================================================
   case   scenario and expected outcome
   ====== =================================================================================
   M1     Lay out the four table lines of walk A in one bank and one set, and walk them so
          that all four are installed and A is the oldest walk. Hold A's last lookup back
          with tlb_cpl_ready low and its completion lane full. Let walk B, in another
          domain, miss on a fifth line of that set and return its read data. B's data
          must not evict any of A's lines. B completes with the right result after a
          second AXI read of its line, and A completes unchanged once tlb_cpl_ready rises.
   M2     Fill bank 1 so that a replacement queues a kill of copy X while tlb_inv_ready is
          held low, with the invalidation queue nearly full, so the kill stays in the
          bank's kill queue. Snoop X, then write BANKDIS so that X maps to another bank.
          Check that the flush waits for the kill queue, and that snp_rsp_valid for X
          stays low until the replacement's invalidation (kind 0, cause 1) and the
          flush's invalidation (kind 1, cause 3) have both been accepted at tlb_inv.
   M3     Accept snoops of lines in two banks back to back while tlb_inv_ready is low.
          Check that the responses leave in snoop order, and that each waits for its own
          invalidations and for every invalidation queued when it was accepted.
   ====== =================================================================================
