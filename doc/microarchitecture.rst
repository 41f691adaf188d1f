.. ----------------------------------------------------------------------
.. microarchitecture.rst: units, internal interfaces and pipelines
.. ----------------------------------------------------------------------

====================================
Prospero-PWC microarchitecture
====================================

1 Units
=======

``pwc_top`` instantiates the units of Table 1 by name. The banks are four
explicit instances, so that every macro has a plain hierarchical name. Types
and sizes come from ``pwc_pkg``.

.. table:: Table 1. Instances of pwc_top

   ============== ================= ===============================================
   instance       module            function
   ============== ================= ===============================================
   u_core_reset   pwc_reset_sync    clk reset synchronizer, assertion and release
   u_ring_reset   pwc_reset_sync    ring_clk reset synchronizer
   u_ring         pwc_ring          ring node, registers, crossing, change sequencer
   u_intake       pwc_intake        request queue, two fakeregfile_64x64
   u_pool         pwc_walker_pool   WALKERS pwc_walker, allocation, completions, age
   u_xbar         pwc_xbar          four pwc_rr_arbiter, request and response paths
   u_bank0..3     pwc_bank          lookup and snoop pipelines, MSRs, install
   u_snoop        pwc_snoop         snoop intake, dispatch, ordered responses
   u_fill         pwc_fill          AXI4 read master and fill bus
   u_invq         pwc_invq          kill bus, invalidation queue, two fakeregfile_32x46
   ============== ================= ===============================================

Macro instances are always named ``u_ram`` inside their wrapper. The wrapper
instances are ``u_bank<b>/u_data<q>`` (q = 0 to 3), ``u_bank<b>/u_lookup_tag``,
``u_bank<b>/u_snoop_dup``, ``u_bank<b>/u_snoop_map``, ``u_intake/u_queue_lo``,
``u_intake/u_queue_hi``, ``u_invq/u_queue_lo`` and ``u_invq/u_queue_hi``.

2 Resets and clocks
===================

``pwc_reset_sync`` has the ports ``clk``, ``rst_n`` (raw), ``test_mode``,
``rst_ports`` and ``rst_core`` (both active high). Three flip-flops sample
``rst_n``; ``rst_ports`` is the second stage inverted and ``rst_core`` the
third, so the port registers clear one cycle before the logic behind them.
In test mode both outputs follow ``rst_n`` directly, so that scan controls
them. Each bypass is a single kit cell (AOI22x1, with one inverter of
``test_mode`` for the module), so that case analysis on ``test_mode`` cuts
``rst_n`` off the core in functional mode. Every register of the clk domain
resets synchronously on ``rst_core``; registers that drive a ready or valid
output reset on ``rst_ports`` and stay 0 while ``rst_core`` is high.
``axi_arvalid`` is in addition anded with the raw ``rst_n`` in ``pwc_top``,
because the AXI slave takes ``rst_n`` as its own reset, so it is 0 from the
moment ``rst_n`` falls.

``pwc_clock_gate`` has ``clk``, ``enable``, ``test_en`` and ``gclk`` and holds
one ICGx1_ASAP7_75t_L. ``test_en`` is tied to ``scan_en``. ``pwc_sync`` is a
two-stage synchronizer with ``clk``, ``rst``, ``d`` and ``q`` and a WIDTH
parameter; each bit is synchronized alone, so a bus through it must be
stable or qualified.

3 Memory wrappers
=================

Every wrapper samples its inputs at the rising edge, and read data appears
after that edge and holds until the next read. Users register read data in
the cycle after the read and never rely on the hold.

Each wrapper gates its macro's clock with a ``pwc_clock_gate`` for each
port, so that a macro is clocked only in cycles that access it. The gate of
a single-port wrapper (``u_gate``) opens with ``ce``. A two-port wrapper has
``u_gate_write``, which opens with ``we`` and clocks ``wclk``, and
``u_gate_read``, which opens with ``re`` and clocks ``rclk``. The gate's
enable is the same signal that the macro samples, so the macro sees the
same accesses as with a free clock and holds its read data while idle.
``test_en`` opens every gate in scan shift. The 32 macros have 36 clock
pins and 36 gates. The kit's macro Liberty charges its clock energy on every
edge whatever the enable, which is what the gates save.

.. table:: Table 2. Memory wrappers

   ================== ==================== ==================================================
   wrapper            macro                ports
   ================== ==================== ==================================================
   pwc_sram_256x128   fakeram_256x128      clk, test_en, ce, we, addr[7:0], wdata[127:0],
                                           rdata[127:0]
   pwc_sram_64x256    fakeram7_64x256      clk, test_en, ce, we, addr[5:0], wdata[255:0],
                                           rdata[255:0]
   pwc_sram_rf64x64   fakeregfile_64x64    clk, test_en, we, waddr[5:0], wdata[63:0], re,
                                           raddr[5:0], rdata[63:0]
   pwc_sram_rf32x46   fakeregfile_32x46    clk, test_en, we, waddr[4:0], wdata[45:0], re,
                                           raddr[4:0], rdata[45:0]
   ================== ==================== ==================================================

The simulation models in ``models/`` write the whole word (no OR of old and
new data), return the old word on a read of an address written in the same
cycle, and hold ``rd_out`` while ``ce_in`` is 0.

4 Lookup loop
=============

Table 3 gives the loop of one lookup. Cycle 0 of the next lookup follows
cycle 6.

.. table:: Table 3. Lookup loop

   ===== ======================================================== ===========
   cycle step                                                     unit
   ===== ======================================================== ===========
   0     walker request register valid; bank arbiter grants; the   pool, xbar
         grant clears the walker's request; granted request
         registered in the crossbar
   1     request crosses to the bank input register                xbar, bank
   2     lookup-tag macro addressed (ce, set)                      bank
   3     tag out; 4-way compare of tag, level, domain with valid   bank
         flops and parity; MSR compare; registered
   4     data macro of quarter entry[2:1] addressed ({set, way})   bank
   5     data out; 64-bit entry select, permission, status;        bank
         response register
   6     response reaches the walker pool; walker selects it by    pool
         its ID, forms the next line address, loads its request
         register; completion leaves in this cycle
   ===== ======================================================== ===========

The next line address is ``{ppn, index(level-1)[8:3]}`` and the entry
``index(level-1)[2:0]``, a concatenation without adders. The first lookup of
a walk uses ``{root, index(3)[8:3]}``.

5 Internal interfaces
=====================

All signals are on ``clk`` unless stated. W is WALKERS.

5.1 Walker pool and crossbar
----------------------------

.. table:: Table 4. Walker pool to crossbar and banks

   ======================= ===== ============================================================
   signal                  dir   meaning
   ======================= ===== ============================================================
   lookup_valid[W]         pool  walker presents a lookup (walker register, cycle 0)
   lookup_bank[W][1:0]     pool  remapped bank of the lookup's line, registered as the lookup loads
   lookup_req[W]           pool  lookup_req_t, with bus_error set on the lookup that a walker
                                 presents again after the read it waited for failed
   lookup_grant[W]         xbar  combinational grant in cycle 0; the walker clears its request
   bank_grant[4]           xbar  a lookup was granted for bank b in this cycle
   lane_credit_ok[4]       pool  the crossbar may grant bank b in this cycle
   bank_block[4]           bank  the crossbar must not grant bank b in this cycle
   hold                    ring  the crossbar grants nothing
   rsp_valid[4], rsp[4]    bank  lookup_rsp_t from each bank's response register (cycle 5),
                                 seen by the pool in cycle 6
   fill_done_valid[4],     bank  MSR m of bank b is free again (installed, cancelled or
   fill_done_msr[4]              failed); registered, seen by the pool the cycle after
   fill_done_error[4]      bank  with fill_done, the read of MSR m failed (axi_rresp 2 or 3)
   kill                    invq  kill_event_t, registered, seen by pool and banks
   protect                 pool  protect_t of the oldest walk, registered
   cpl_created[7:0]        pool  completions created so far (sum of the lanes' registered counts)
   cpl_accepted[7:0]       pool  completions accepted at tlb_cpl so far
   ======================= ===== ============================================================

The crossbar passes ``rsp`` and ``fill_done`` through without a register.
A bank never sends ST_WAIT for MSR m in a cycle in which, or after a cycle in
which, it has raised ``fill_done`` for m since the lookup compared. It sends
ST_RETRY instead, or ST_BUS_ERROR when that ``fill_done`` carried
``fill_done_error``. A walker that receives ST_WAIT for (b, m) waits for
``fill_done`` (b, m) from the next cycle on and then presents the same lookup
again. When ``fill_done_error`` was set, the walker sets ``bus_error`` on
that lookup, and the bank answers it ST_BUS_ERROR whatever the cache holds.

5.2 Walkers
-----------

A walker is idle or walking. While walking it holds the request, its level,
the permissions so far, its lookup register, four line slots (one for each
level, set when the lookup of that level is presented) and a restart flag.
It also holds one next-request register that the pool fills from the intake
while the walk runs.

Kills act on walking walkers in the cycle that ``kill.valid`` is 1:

* KILL_LINE: restart if any valid slot holds ``kill.la``.
* KILL_COPY: restart if the walker's domain is ``kill.domain`` and slot
  ``kill.level`` is valid and holds ``kill.la``.
* KILL_ALL: every walking walker restarts.
* KILL_MARKER: nothing.

A kill in the cycle of a response wins over the response. A walker that
restarts with a lookup in flight discards that lookup's response when it
arrives and then presents the root lookup again; otherwise it presents the
root lookup in the next cycle.

A response with ST_LEAF, ST_NOT_PRESENT, ST_PERMISSION or ST_BUS_ERROR ends
the walk: the completion leaves in that cycle into completion lane b (the
responding bank), and the walker starts its next request in the next cycle
if the next-request register is full. The pool numbers the completions of
one cycle in lane order, and tlb_cpl presents them strictly in number order.
``lane_credit_ok[b]`` is 0 unless lane b can take one more completion for
every lookup already granted to bank b.

The oldest walk is the walking walker allocated first. ``protect`` carries
its domain and the line addresses of its valid slots.

5.3 Banks
---------

.. table:: Table 5. Bank ports besides the lookup path

   ===================== ===== ==============================================================
   signal                dir   meaning
   ===================== ===== ==============================================================
   snoop_ready           bank  the bank takes a snoop into its input register this cycle
   snoop_valid           snoop a snoop for this bank; with snoop_la[45:0], snoop_id[3:0]
   rd_req_valid          bank  an MSR needs its AXI read; rd_req_la[45:0], rd_req_msr[1:0].
                               Can fall without rd_req_ready when the MSR is cancelled
                               (the read is withdrawn)
   rd_req_ready          fill  the read request is taken
   fill_valid            fill  the fill bus holds this bank's line; fill_msr[1:0], fill_error,
                               fill_data[511:0] shared by banks 1 and 3, and a copy of them
                               by banks 0 and 2 (section 5.5)
   fill_ready            bank  the bank has finished with the fill bus (pulse)
   kill_valid            bank  the head of the bank's kill queue; kill_entry is bank_kill_t
   kill_ready            invq  the head is taken
   perr_valid            bank  a parity error was found; perr_set[5:0], perr_way[1:0]
   inject_pending        ring  the next install gets a wrong lookup-tag parity
   inject_taken          bank  this bank used the injection (pulse)
   issue_fills           ring  reads may be requested (after the fetch that follows a reset)
   flush                 invq  pulse in the cycle of a flush's KILL_ALL: clear every valid
                               bit and cancel every MSR
   ===================== ===== ==============================================================

A bank takes a lookup or a snoop only when its kill queue can hold the kill
that it may cause, so neither pipeline stalls once it has started. A snoop
reads both snoop-tag macros at its input register and compares in the next
cycle with the valid flops and the MSRs. The comparison writes one kill
queue entry for every snoop: a marker, with the hit ways' copies and the
snoop's response bits. The valid bits of hit ways clear in that cycle.

An install reads the lookup-tag row and both snoop-tag rows of its set,
chooses a way (first invalid, else a victim that ``protect`` does not name,
in round-robin order), clears the victim's valid bit and queues its kill,
then writes all four data macros, the merged lookup-tag row and both merged
snoop-tag rows in one cycle, and sets the valid bit. Installs of one bank
never overlap, which keeps the row read and write of a set together. The
snoop intake stalls from the row read to the write, and lookups stall so
that no lookup reads a tag or data macro in a cycle that the install uses.
An MSR stays visible to snoops until the cycle after its write; a snoop that
matches it before the write cancels the install, and after the write kills
the new way. The victim's valid bit clears in the cycle the way is chosen.
When every way is valid and protected, the install writes nothing and ends
as a cancelled one. A cancelled MSR still matches lookups until it is freed.
A snoop or flush that cancels an MSR sets its cancel flag, and the bank acts
on the registered flag. If the MSR's read is in the bank's read request
register, ``rd_req_valid`` falls in the next cycle, so the read is withdrawn
unless the fill unit takes it in that same cycle. An MSR whose read the fill
unit has not taken is then freed with ``fill_done``, in the first cycle in
which no fill or install uses ``fill_done``. A read that the fill unit has
taken is issued, and its data is dropped when it arrives.

A lookup that misses and matches no MSR allocates a free one and is answered
ST_WAIT, or ST_RETRY when none is free to it. A lookup that ``protect``
names and that misses with no MSR free sets the bank's hold flag. While the
flag is set only such lookups may take the last free MSR, and it clears as
the specification, section 5, rule 11, gives. A fill with ``fill_error`` is not installed, and its MSR is freed
at once with ``fill_done`` and ``fill_done_error``, unless the MSR is
cancelled, when the fill is dropped without the error.

Lookup-tag rows hold, for each way w at bits 60w+59:60w, {parity, domain,
level, valid, tag}, with tag = {LA[45:8], LA[1:0]} and parity the XOR of the
other 59 bits. The duplicate-tag row holds the 40-bit tags at bits
40w+39:40w, and the reverse-map row holds {domain, level} at bits
18w+17:18w. A way whose valid flop is set and whose parity fails is a
parity error: the bank logs it, clears the way and queues a kill with cause
parity, which the kill bus sends as KILL_ALL.

5.4 Kill bus and invalidations
------------------------------

``pwc_invq`` takes the heads of the four kill queues in round-robin order, one
in a cycle, and only while the invalidation queue, counting the writes still
owed for the entry in its stage, had eight free entries in the cycle before. A
take adds at most four, so four stay free for it. The taken entry goes out on
the kill bus in the next cycle: KILL_LINE for a snoop that hit ways or an MSR,
KILL_COPY for a replacement, KILL_ALL for a parity error, a flush or a change,
and KILL_MARKER for a snoop that found nothing. It then writes one
invalidation for each killed copy (one for a parity error), each carrying
``cpl_created`` as sampled on the kill bus cycle, and for a marker reports the
snoop's ID, its response bits and the count of invalidations written up to and
including its own.

The counts are eight bits wide and are compared by the sign of their
difference, which is right only while fewer than 128 lie between them. A
count is therefore judged once, in the cycle in which the accepted count
reaches it, and the result is kept. A release pointer walks the invalidation
queue in order, one entry a cycle, and passes an entry in the cycle in which
``cpl_accepted`` reaches its recorded count. Every entry behind the pointer is
presented in turn, however many completions are accepted meanwhile.
``pwc_snoop`` keeps a reached flag for each snoop slot, set in the cycle in
which the count of accepted invalidations reaches the slot's count and held
until the slot is freed, and presents a response in order once its flag is
set. A recorded count lies at most 33 completions, or 35 invalidations, ahead
of the accepted count when it is taken, and the accepted counts step by at
most one a cycle, so each difference turns from negative to zero while the
sign still reads it.

5.5 Fill
--------

``pwc_fill`` takes read requests from the banks in round-robin order, except
a request whose line matches a snoop that waits for its response accepted,
and issues them on AR with ID {bank, msr}. The match is registered and also
covers the snoop being accepted at the port, so a snoop still blocks every
read of its line granted from the cycle after its acceptance. A request is
granted only once it has been presented for one cycle, since the match of a
new request is ready a cycle later.

The fill unit takes one R beat at a time into the fill bus register and
offers it to the bank that the ID names; the register is freed by that
bank's ``fill_ready``. Banks 0 and 2 lie across the block from the AXI port,
so they take the line from a copy of the register, loaded in the cycle after
it, and see ``fill_valid`` one cycle later than banks 1 and 3.

5.6 Ring and change sequencer
-----------------------------

The core side of ``pwc_ring`` runs a four-phase handshake with the ring side
continuously. Each request carries the parity errors found since the last
raise (``perr_pending``), the ring side answers with CTRL.enable, BANKDIS, a
flush toggle and an inject toggle, and both sides return to idle. PERR is a
ring-side register reset by ``ring_rst``. It takes the report when the ring
side samples a request, or only sets bit 14 if it already holds an error, and
a ring write of 1 to bit 15 clears it in the same cycle without crossing. The
first handshake after a ring reset is marked fresh, and its report is dropped
on both sides, so that no error found before the reset reaches PERR.

After a core reset the first answer is awaited before anything else (state
fetch), then the reset invalidation is queued, and the ports open. A change or
a flush raises ``hold`` for 24 cycles, then requests a KILL_ALL flush from
``pwc_invq`` and applies the new bank disables in the same cycle, so that the
bank map is in place when the KILL_ALL restarts the walkers, which register
the bank of each lookup as it loads. The new enable is applied once the flush
is written, and ``hold`` is released a cycle later. The flush is taken only
when every bank's kill queue is empty, so that no kill made under the old bank
map is answered after it.
