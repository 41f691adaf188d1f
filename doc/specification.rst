.. ----------------------------------------------------------------------
.. specification.rst: function, clocking, floorplan and budgets of pwc
.. ----------------------------------------------------------------------

==========================
Prospero-PWC specification
==========================

1 Design
========

Prospero-PWC is the coherent page-table walk cache of one I/O MMU. The
server SoC has four I/O hubs, each with one IOMMU and one copy of this block.
The block takes walk requests from the IOTLB miss path, walks four-level page
tables through a cache of 64-byte table lines in four banks, reads missing
lines over an AXI4 read master and returns one completion for each request.

The cache is kept coherent with host writes. A host write to a cached table
line arrives as a snoop from the coherent fabric. The block kills every cached
copy of the line, restarts the walks that used it and sends an invalidation to
the IOTLB before it answers the snoop. Software therefore never invalidates the
IOTLB after writing a page table that the fabric snoops.

The block is implemented in ASAP7 as one flat level, ``pwc`` (top module
``pwc_top``), at 1.2 GHz at the SS corner (0.63 V, 100 C), with hold also
signed off at FF. The four banks are identical but are not hardened on their
own, because the crossbar, the fill bus and the kill broadcast all run between
the banks and the walker pool.

Table 1 gives the main figures.

.. table:: Table 1. Main figures

   ====================== ==========================================================
   item                   value
   ====================== ==========================================================
   core clock             1.2 GHz (0.833 ns), half the DDR5-4800 memory clock
   walkers                WALKERS, 16 by default, 16 to 48 accepted
   cache                  4 banks of 4 ways and 64 sets, 1,024 lines of 64 bytes
   walk rate              min(1, WALKERS/32) fully hitting walks per cycle
   snoop rate             one per cycle, alongside the walks
   hit latency            7 cycles per level without contention, at most 8
   size                   about 80,000 placed instances and 32 SRAM macros
   ====================== ==========================================================

The ports, transfer formats, registers, ordering rules and resets as seen at
the ports are given in the interface specification. The units, their internal
interfaces and the lookup loop stage by stage are given in the
microarchitecture description.

2 Function
==========

A walk request enters the 64-entry intake queue and is handed to a free
walker. The walker presents one lookup for each level, starting at the root
table. Every walker reaches all four banks through the crossbar, and each bank
has its own round-robin arbiter. The bank of a line is chosen by the low two
bits of its line address after the remap that the bank disables set (the
interface specification, sections 5.1 and 6.3).

On a hit the bank reads the hit way, selects the 64-bit entry, checks its
permissions and returns the next table's line address to the walker. After
four levels, or at the first entry that faults, the walker returns a
completion. On a miss the bank allocates one of its four miss-status
registers, the fill unit reads the line with one 512-bit AXI4 beat, and the
bank installs it. The walkers that waited for the line then present their
lookups again. Lines are held clean, and the accessed and dirty bits are
updated outside the block.

Snoops arrive at one per cycle. Each is compared with the duplicate tags and
the miss-status registers of its bank. Kills produce invalidations, which are
queued in a 32-entry invalidation queue and presented to the IOTLB. The
16-bit register ring carries the enables, the bank disables and the parity
error log.

3 Clocks, resets and modes
==========================

The block has two clocks, listed in Table 2. Setup uncertainty is 25 ps and
hold uncertainty 5 ps (10 ps at B0), with 5% on-chip variation early and late
on cells and nets.

.. table:: Table 2. Clocks

   ========= ========= =================== ==========================================
   clock     port      period              drives
   ========= ========= =================== ==========================================
   clk       clk       0.833 ns (1.2 GHz)  every register except the ring node
   ring_clk  ring_clk  5.0 ns (200 MHz)    the ring node, asynchronous to clk
   ========= ========= =================== ==========================================

Sign-off times the three modes of Table 3.

.. table:: Table 3. Modes

   ======== =================================== ======= =========
   mode     clocks                              scan_en test_mode
   ======== =================================== ======= =========
   func     clk 0.833 ns, ring_clk 5.0 ns       0       0
   shift    clk and ring_clk 10 ns (100 MHz)    1       1
   capture  clk and ring_clk 10 ns (100 MHz)    0       1
   ======== =================================== ======= =========

Each clock domain has its own active-low reset, ``rst_n`` for clk and
``ring_rst_n`` for ring_clk, and both edges of each pass a synchronizer of its
own domain. Assertion is synchronized as well as release, because an
asynchronous assertion would change ready and valid outputs in mid-cycle,
where the IOTLB or the fabric could take them as a transfer. Registers that
drive a ready or valid output clear one cycle before the logic behind them, so
no port accepts a transfer while that logic is in reset. The exception is
``axi_arvalid``, the fill unit's valid gated with the raw ``rst_n``, which is 0
from the moment ``rst_n`` falls because the AXI slave takes ``rst_n`` as its
own reset (AMBA AXI and ACE Protocol Specification, section A3.1.2). Every
register resets synchronously, since no ASAP7 scan flip-flop has an
asynchronous reset. The structure is described in the microarchitecture
description, section 2. The outcome of each reset and their minimum lengths,
which count the synchronizer stages and the early cycle of the port registers,
are given in the interface specification, section 8.

4 Memories
==========

The block holds the 32 macros of Table 4. Macro area is 41,817 um2.

.. table:: Table 4. Macros

   =================== ===== ================== ============== ==========================================
   use                 count kit macro          size (um)      organization
   =================== ===== ================== ============== ==========================================
   intake queue        2     fakeregfile_64x64  8.36 x 28.0    64 entries of 128 bits, one half in each
   invalidation queue  2     fakeregfile_32x46  6.08 x 16.8    32 entries of 92 bits, one half in each
   bank data           16    fakeram_256x128    16.72 x 84.0   four per bank, each one 128-bit quarter of
                                                               every line, address {set, way}
   lookup tag          4     fakeram7_64x256    33.25 x 46.8   one per bank, one row per set
   snoop tag           8     fakeram7_64x256    33.25 x 46.8   two per bank, duplicate tags and reverse map
   =================== ===== ================== ============== ==========================================

The tag rows are laid out as in Table 5, with way w in the bits given. The
tag is the line address LA[45:8] with LA[1:0] appended, 40 bits, so that two
lines that the remap sends to one bank stay distinct. Parity is the XOR of
the other 59 bits of the lookup-tag field. The reverse map stores no virtual
base, because every invalidation of a copy covers its whole domain (rule 1).

.. table:: Table 5. Tag rows

   ================= ============== ====================================== ===========
   macro             bits of way w  field                                  used bits
   ================= ============== ====================================== ===========
   lookup tag        60w+59:60w     {parity, domain 16, level 2, valid,    240 of 256
                                    tag 40}
   duplicate tag     40w+39:40w     tag 40                                 160 of 256
   reverse map       18w+17:18w     {domain 16, level 2}                   72 of 256
   ================= ============== ====================================== ===========

The valid bits that the pipelines use are flip-flops beside the tags, one
64 x 4 array per bank that both pipelines read, so that a kill, a flush or a
reset takes effect in one cycle without a macro write. The valid field of
the lookup-tag row is written at install and is covered by parity.

The kit's fakeram Liberty is a typical view only, with 218 ps from clock to
output and 50 ps setup and hold at every corner. Every macro therefore
carries a 10% derate, and every figure in this document that depends on
macro timing is marked as an estimate. The kit ships a stub for
fakeram7_64x256 and models with wrong ports for both fakeregfiles, so the
project writes the simulation models of these three.

5 Coherence rules
=================

These rules are the block's behaviour toward walks, snoops and the IOTLB.
The protocol models of section 11 check them, except rule 11 (protocol
description, sections 2.4 and 4.3). A cached copy is named by its line
address, domain and level.

1. A copy that leaves the cache is killed, whatever the reason. Table 6 gives
   the walkers that each kind of kill restarts and the invalidations that it
   queues. An invalidation of kind 0 drops every translation of its domain
   at the IOTLB, so one table line reached under several virtual bases is
   covered with no help from software.
2. A kill resolves in one cycle at the walker pool, where every walker
   compares it and sets its restart flag. The bank clears the valid bit no
   later than that cycle, so a lookup either sees the copy invalid or is
   caught by the walker's compare.
3. A fill installs in one cycle in both pipelines of its bank. The tag macros
   have no write mask, so the install writes back the rows that it read with
   its own way merged in, and sets the valid bit in the same cycle. Installs
   of one bank never overlap between their row read and their write.
4. A miss-status register stays visible to snoops until every snoop that read
   the duplicate tags before its install has been compared. A snoop that
   matches it before the install cancels the fill, which is then never
   installed, and the waiting walkers restart. A match after the install
   kills the new way.
5. No AXI read of a line is issued while a snoop of that line waits for its
   response to be accepted. The fabric must return the data of the snooped
   write for every read issued after that response.
6. A bank never holds one copy twice. A miss that matches a miss-status
   register of the same line, domain and level waits for that fill and issues
   no second read. A miss of the same line for another domain or level reads
   it separately.
7. A line may be cached once for each domain and level that walks it, so a
   snoop, which matches on the line address alone, can hit up to four ways.
   One kill event with a way mask covers them all.
8. A completion is numbered in the cycle it leaves its walker, and the walker
   is free from then on. Each invalidation records the number of the last
   completion that had left a walker when its kill resolved, and is
   presented at ``tlb_inv`` only after that completion has been accepted at
   ``tlb_cpl``. A walker whose copy is killed before its completion leaves
   restarts instead.
9. A snoop response is sent only after these invalidations have been
   accepted at ``tlb_inv``: those that the snoop caused, every invalidation
   written to the invalidation queue before the snoop's marker (the kill
   queue entry that every snoop writes), whatever its cause, and those of
   every kill of its own line pending at the compare. Kills of other lines
   that are still in other banks' kill queues are not waited for.
   Responses keep the order of their snoops. A bank accepts a lookup or a
   snoop only while its kill queue can hold the kill that it may cause, and
   a kill leaves the kill queue only while the invalidation queue can hold
   four invalidations, so neither queue overflows.
10. The enables and bank disables cross from ring_clk through a handshake. A
    change is applied while walks are held. It cancels every fill in flight,
    restarts every walker and flushes the cache under rule 1. After a core
    reset the clk side fetches the present values through the same handshake,
    and accepts no request and issues no read until they arrive.
11. Replacement never evicts a copy that the oldest walk has read. When a
    lookup of the oldest walk is answered with a retry because its bank has
    no free miss-status register, that bank keeps its last free register
    for lookups of the oldest walk's copies (its domain, with the line of
    each level, as ``protect`` gives them in the microarchitecture
    description, section 5.2). The hold ends when a later lookup of the
    oldest walk in that bank is not refused for want of a register, or when
    all four registers are free. The oldest walk therefore gets a register
    as soon as one frees, and with the restart rule of Table 6 it completes
    unless the host writes its tables, a parity error occurs or the cache is
    flushed.

Table 6 lists the kills.

.. table:: Table 6. Kills

   ===================== ================================================ =======================================
   cause                 walkers restarted                                invalidations queued
   ===================== ================================================ =======================================
   snoop hit             every walker that holds the line address in a    one of kind 0, cause 0, for each killed
                         line slot or its lookup in flight, any domain    copy
                         and level
   replacement           walkers of the copy's domain that read that      one of kind 0, cause 1
                         line at that level
   parity error          every walker                                     one of kind 1, cause 2
   flush or change       every walker                                     one of kind 1, cause 3
   core reset            every walk is abandoned                          one of kind 2, cause 3, after the reset
   ===================== ================================================ =======================================

A snoop that only cancels a fill in flight kills no copy and queues no
invalidation, but the walkers that waited for the fill restart.

6 Pipeline and throughput
=========================

A lookup takes 7 cycles without contention, from the cycle in which the
walker presents it to the cycle in which the walker can present the next
level. The stages are given in the microarchitecture description, section 4.
The response is loaded straight into the walker's request register, each
walker has a next-request register that the intake fills while the walk runs,
and a completion leaves in the cycle of the last response. Allocation and
completion therefore add no cycles to the loop.

A fully hitting walk makes four lookups and takes 4 x 7 = 28 cycles, so the
pool completes at most WALKERS/28 walks per cycle. Each bank completes one
lookup per cycle, so the four banks complete at most four lookups, one walk,
per cycle. The block's rate is therefore at most min(1, WALKERS/28).

The target is min(1, WALKERS/32), which the requirements give as one walk per
cycle at 40 walkers and one every two cycles at 16. The figure 32 is 4 x 8,
the rate of a pool whose lookups each take the full 8 cycles that the
requirements allow, so the 7-cycle loop leaves 8/7, about 14%, for
conflicts at the arbiters. One walk per cycle equals the total capacity of
the banks and is reached only where every bank is busy in every cycle. The
workload run that measures it therefore lays out its page tables in lock
step, with the table line of each level in a bank of its own. A second run
with a random layout records its rate as a figure of its own. Table 7 gives
the figures.

.. table:: Table 7. Walk rate

   ======= ============ =========== ====================
   WALKERS WALKERS/28   bank limit  target
   ======= ============ =========== ====================
   16      0.571        1           0.500
   32      1.143        1           1.000
   40      1.429        1           1.000
   48      1.714        1           1.000
   ======= ============ =========== ====================

Lookups and snoops use separate macros, so neither takes cycles from the
other, and the snoop pipeline accepts one snoop per cycle. A fill stalls its
bank's lookups and snoop intake while it installs (the microarchitecture
description, section 5.3). The workload run measures with every line resident
and presents a snoop to an uncached line in every cycle.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle, 3:2 wide, at 56% utilization, counted as
standard-cell and macro area over core area at the first placement. It is
computed from the measured cell area and fixed at RTL freeze. With A the
core area, W its width and H its height:

* A = (cell area + 41,817 um2) / 0.56
* the die is 3:2, with the core 3.24 um inside it on every side, and
  (W - 6.48) (W / 1.5 - 6.48) = A gives the die width W
* the core's width is rounded to the site (0.054 um) and its height to the
  row (0.27 um).

Table 8 gives the outline for the planned cell area of about 13,000 um2,
which is 80,000 instances at about 0.16 um2 each, and the outline that the
measured area of the frozen RTL gives at WALKERS = 16. The floorplan stage
counts the synthesized cells and the scan flops' growth.

.. table:: Table 8. Planned and frozen outline

   ==================== ======================== ==============================
   item                 planned                  frozen (RTL freeze)
   ==================== ======================== ==============================
   cell area            13,000 um2 (estimate)    14,093.5 um2 synthesized,
                                                 15,756.1 um2 with scan growth
   macro area           41,817 um2               41,817.3 um2
   core area            97,888 um2 before        102,843 um2
                        rounding
   core                 384.0 x 255.96 um        394.308 x 260.820 um
   die                  390.48 x 262.44 um       400.788 x 267.300 um,
                                                 107,131 um2
   utilization          55.8% after rounding     55.98% at first placement
   ==================== ======================== ==============================

The RTL is frozen with this outline. A later RTL change needs a reason from
a report, a review finding or a failing test, and must fit the outline.

7.2 Macro placement
-------------------

Each bank takes one quadrant, with its seven macros against the north edge
(banks 0 and 1) or the south edge (banks 2 and 3). The data macros sit toward
the centre, beside the walker pool and the fill bus. The lookup-tag macro is
next to them, and the two snoop-tag macros stand at the west edge (banks 0
and 2) or the east edge (banks 1 and 3). The walker pool and the crossbar fill
the middle band. The intake and invalidation queues sit on the west edge
between the snoop-tag macros, the fill and snoop logic on the east edge, and
the ring node on the south edge. The arrangement is sketched below.

::

                                     north
   +---------------------------------------------------------------------+
   | SA0 | LT0 | D0 D0 | D0 D0 | D1 D1 | D1 D1 | LT1 |               SA1 |
   | SB0 |     | bank 0 logic  | bank 1 logic  |     |               SB1 |
   | intake, invq       walker pool and crossbar       fill and snoop    |
   | SB2 |     | bank 2 logic  | bank 3 logic  |     |               SB3 |
   | SA2 | LT2 | D2 D2 | D2 D2 | D3 D3 | D3 D3 | LT3 |               SA3 |
   +---------------------------------------------------------------------+
    west (IOTLB)            south (ring, scan, clocks)       east (fabric)

   D data, LT lookup tag, SA and SB snoop tags (duplicate tags, reverse map)

At the planned outline the north row holds 266.8 um of macro width in 384 um,
which leaves about 117 um for the pin channels and the gaps between bank
logic. Each edge column holds two snoop-tag macros (93.6 um) in each half of
the 256 um height, which leaves a middle band of about 68 um for the queues
and the port logic. If the quadrants do not fit at the measured area, the
floorplan study rearranges them before any synthesis setting is changed.

Every fakeram pin is on the left edge of the macro in M4, and each macro
blocks M1 to M4. Macros therefore stand in mirrored pairs, MY beside R0 on
the north side and R180 beside MX on the south side, with their pin edges
facing a shared channel. A pin edge never faces the die edge or the back of
another macro, so the snoop-tag macros face the inside of the block. The
snoop-tag macros stand two high, and the clock pin of a 64x256 macro lies
0.17 um from the edge that the usual orientation turns toward the core
edge. The inner macro of each stack is therefore flipped in y (MX or R180
on the north side, R0 or MY on the south side), so that its clock pin faces
the rows and not the other macro, whose blockage the router cannot pass.
The two stand 0.2 um apart: each macro's M4 blockage covers it whole, wide
M4 needs 0.072 um of spacing, and the inner macro's pins must lie on the M4
tracks, so abutted macros would be left 0.024 um apart. Every pin of every
macro has a row beside it within 1.5 um, for the hold and clock buffers at
that pin. Every macro lies on the manufacturing grid and is placed by a
script that finds it by its instance name (the microarchitecture
description, section 1).

7.3 Pins
--------

The pins are placed by edge as in Table 9, each interface in one group near
the logic that serves it, and every bus in bit order.

.. table:: Table 9. Pin edges

   ======= ================================================= ===== =================
   edge    interfaces                                        pins  layers
   ======= ================================================= ===== =================
   west    IOTLB requests, completions, invalidations        354   M4, M6
   east    fabric snoops and responses, AXI4 read master     663   M4, M6
   south   register ring, scan, clocks and resets            70    M5
   north   none                                              0
   ======= ================================================= ===== =================

A pin stands only where a row lies within 15 um of the die edge, which is
the port reach L of section 7.3.1 less 2 um for the buffer's place along
the row. The snoop-tag macros at the west and east edges and the data and
lookup-tag macros at the south edge are deeper than that, so the pins keep
to the spans between them. Table 9a gives the spans of the layout, which
the floorplan stage derives from the rows. The queue macros of the west
edge are shallow enough to have pins in front of them, since the rows
behind them start 10.4 and 12.6 um from the die edge. Each edge's ports
are shared out among its spans in bit order by span length. The two clocks
enter 2 um apart in the south span nearest the middle of the die, the
other south ports share the two spans nearest the middle, and each chain's
scan ports stand in the span nearest its strip of registers.

.. table:: Table 9a. Pin spans (um from the die's lower left corner)

   ======= ======================================= =====
   edge    spans                                   pins
   ======= ======================================= =====
   west    y = 98.28 to 169.02                     354
   east    y = 98.28 to 169.02                     663
   south   x = 163.46 to 179.39, 221.40 to 237.33  70
   ======= ======================================= =====

Each port's buffer is fixed at the free site nearest its pin before the
cells are placed, so that no later legalization pushes it out of reach.

7.3.1 Port nets
~~~~~~~~~~~~~~~

The chip drives every input of the block through a BUFx2_ASAP7_75t_L and
puts 4 fF on every port. B0 holds data nets to 75 ps at SS and freezes the
pins (section 8.5), so the pins and the first cells that A0 places must
already give every port net that transition. A port net runs from the pin
to the inputs of the cells on it, and its length is held to the port reach
L, the Manhattan distance from the centre of the pin to each cell pin on
the net.

L is derived in the static timer on one port net. The BUFx2 drives the pin
from a step input, because the constraints give the driving cell no input
transition (a 20 ps input changes the result by less than 0.1 ps). The
4 fF stand at the pin. The wire is a ladder of 40 RC sections on the pin's
layer, with the via stack down to M1 at the far end, and ends in the input
of a BUFx3_ASAP7_75t_SL (0.63 fF), the buffer that placement puts on each
port. The SS library is the one the flow reads. Each layer keeps the
flow's resistance, and its capacitance is the larger of the flow's and the
0.257 fF/um that sign-off read on release 1.0's east port nets (9.75 fF
on 38 um of M6 with both neighbouring tracks taken, about 8 fF of it
coupling). Table 9b gives the values per layer.

.. table:: Table 9b. Port net wire

   ====== ============ ================== ================== ==================
   layer  resistance   capacitance, flow  capacitance, taken via stack to M1
          (ohm/um)     (fF/um)            (fF/um)            (ohm)
   ====== ============ ================== ================== ==================
   M4     20.3         0.189              0.257              51.6
   M6     11.9         0.176              0.257              75.2
   ====== ============ ================== ================== ==================

Table 9c gives the transition at the first cell's input against the length
of the net.

.. table:: Table 9c. Port net transition at SS

   ============ ============ ============ ============ ============
   length       M4, flow C   M4, taken C  M6, flow C   M6, taken C
   (um)         (ps)         (ps)         (ps)         (ps)
   ============ ============ ============ ============ ============
   10           43.2         47.2         42.3         47.2
   15           49.0         55.1         47.7         55.0
   20           54.8         63.0         53.1         62.8
   25           60.7         71.0         58.5         70.7
   30           66.4         78.7         63.9         78.6
   35           72.4         87.5         69.4         86.7
   40           78.9         95.9         74.8         94.2
   50           91.7         113.3        85.5         111.1
   ============ ============ ============ ============ ============

With the taken capacitance the net reaches 75 ps at 27.7 um on either
layer. M6 has 40% less resistance than M4 and reaches the same length,
because the BUFx2 sees the net mostly as a capacitive load. A 38 um net
reads 91 ps here, against the 93 ps that sign-off's parasitics gave the
worst such net of release 1.0.

Three things can lengthen or load a port net after the floorplan check.
L keeps back a length for each:

* Repair may resize the first cell. With a BUFx6f_ASAP7_75t_SL (1.20 fF),
  the largest first cell that the rule allows, the net reaches 75 ps at
  25.4 um.
* The B0 ECO may move the first cell by up to 5 um, which is up to 7.1 um
  of Manhattan length.
* The router may detour. On 97% of release 1.0's port nets shorter than
  20 um the routed length exceeded the Manhattan distance by at most
  0.8 um.

This leaves 25.4 - 7.1 - 0.8 = 17.5 um, and L is 17 um. A net of 17 um
with the BUFx3 reads about 58 ps. The longest detour seen on those nets
was 8.5 um, and a 17 um net routed that much longer still reads 72 ps
with the BUFx3.

Every signal port therefore keeps two rules:

* Every cell pin on the port net stands within 17 um of the pin, Manhattan
  from the pin's centre.
* The first cell of an input has an input capacitance of at most 1.20 fF
  (a BUFx6f).

Outputs are driven by the block's own buffers, which repair sizes for
75 ps, and their nets are held to the same length. Clock ports are
excluded, because the chip drives them with a BUFx8 and the tree builder
places their first buffer, which the clock slew check covers. The
floorplan check measures the rule on every placed layout.

7.4 Routing layers and M7 reservation
-------------------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. Macros block M1 to
M4, so the crossbar and the 512-bit fill bus cross them on M5 to M7. The fill
bus is one bus shared by the four banks' data macros.

A third of the M7 tracks is reserved for top-level nets that cross the block,
by routing blockages in evenly spaced vertical stripes. No shape of any net,
supply included, lies on a reserved track. M6 and M8 both run horizontally,
so the power grid reaches from M8 down to M6 only through M7. The reserved
stripes and the power columns therefore share one pitch, and M7 straps and
their via stacks stand only in the unreserved part of each column. Table 10
gives the column.

.. table:: Table 10. M7 column

   ============================ =============================================
   item                         value
   ============================ =============================================
   M7 track pitch               0.064 um
   column pitch                 11.52 um, 180 tracks
   reserved stripe              tracks 0 to 59, 3.84 um (one third)
   VDD and VSS straps           0.544 um each, 2.0 um apart, centred in the
                                unreserved 7.68 um
   tracks blocked by straps     11 each, with 0.072 um wide-metal spacing
   signal tracks                98 of 180, 54%
   ============================ =============================================

The signal budget of M7 is thus two thirds of its tracks less the power
tracks, 54%. Columns start at the west edge of the core. The layout uses
this column of 11.52 um (180 tracks) in place of the plan's 9.6 um (150
tracks); the reserved share and the order of stripe and straps are the
plan's.

7.5 Power grid and bumps
------------------------

The grid runs from rails on M1 and M2 up to a mesh on M8 and M9, as Table 11
gives. Pitches are for one supply, and VDD and VSS straps alternate at half
the pitch.

.. table:: Table 11. Power grid

   ====== ============ ========== ========== =============================================
   layer  direction    width (um) pitch (um) connects
   ====== ============ ========== ========== =============================================
   M1, M2 horizontal   0.018      0.54       cell rails on the row edges
   M5     vertical     0.12       5.76       rails below and the macros' M4 supply pins
   M6     horizontal   0.288      5.76       M5 straps
   M7     vertical     0.544      11.52      M6 and M8, only in unreserved column parts
   M8     horizontal   1.6        9.6        M7 and M9
   M9     vertical     1.6        9.6        M8, and the bumps
   ====== ============ ========== ========== =============================================

The M5 and M6 pitches are half the M7 column, so that at least one VDD and
one VSS strap cross every macro, the narrowest being 6.08 um wide. The VDD
straps on M8 and M9 pass 12 um (a quarter bump pitch) below and left of the
core's centre, and each VSS strap lies 4.8 um above or to the right of a VDD
strap. Half a bump pitch (24 um) therefore leads from a strap of one supply
to a strap of the other.

The mesh is fed from bumps on M9, each centred on a crossing of an M8 and an
M9 strap of its own supply. Each supply's bumps form a square array at a
48 um pitch with as many rows and columns as the core holds. The VDD array
is centred on the core to the nearest strap, and each VSS bump stands 24 um
east and 4.8 um north of a VDD bump. In the block's coordinates, with the
origin at the lower left corner of the die, the bumps stand at:

* VDD, 54 bumps: x = 5.994 + 48 i (i = 0 to 8), y = 16.050 + 48 j (j = 0 to 5)
* VSS, 48 bumps: x = 29.994 + 48 i (i = 0 to 7), y = 20.850 + 48 j (j = 0 to 5)

Every point of the core is then within 24 um of a VDD bump in x and in y.
For VSS the same holds in y, and in x everywhere but the strips along the
west and east edges, 26.8 um and 31.6 um wide, which have no VSS column.
Each bump has a 16 um square pad, so the pads of opposite supplies are 8 um
apart. A pad contacts the M9 strap under it over 16 um, and the drop
analysis feeds each bump at points every 1.6 um along that strap inside the
pad (nine points, fewer where the strap ends at the core edge). The
floorplan stage derives these positions from the straps it has built and
fails if a bump misses a crossing of its own supply. Section 9 derives the
pitch and the pad.

8 Timing budgets
================

8.1 Cycle
---------

Of the 833 ps cycle, 25 ps of setup uncertainty leave 808 ps, and the 5% late
derate leaves 808 / 1.05 = 770 ps. The early derate on the clock branches that
launch and capture do not share takes a few picoseconds more, so about 765 ps
of cell and wire delay at SS is available between registers. Every port of
the block is registered with at most buffers between pin and register
(``axi_arvalid`` also passes one gate with ``rst_n``, section 3), so each
internal path keeps that whole budget.

8.2 Ports
---------

The outside delay of each port is set by its neighbour, and the block keeps
the rest of the cycle for the path between the pin and its register, as
Table 12 gives. Budgets count from the mean clock arrival at the registers,
so port registers are clocked close to that mean.

.. table:: Table 12. Port budgets

   ======================= ========== ========= ================= ================
   ports                   period     outside   inside, after     inside, after
                                                uncertainty       5% derate
   ======================= ========== ========= ================= ================
   ``tlb_*``               833 ps     333 ps    475 ps            452 ps
   ``snp_*``, ``axi_*``    833 ps     458 ps    350 ps            333 ps
   ``ring_data_*``         5,000 ps   2,500 ps  2,475 ps          2,357 ps
   ======================= ========== ========= ================= ================

The IOTLB is an adjacent neighbour, and the fabric's mesh stop lies across
the die, hence the larger outside share. The scan ports take the IOTLB budget
in func, since the last register of each chain drives its output.

8.3 Macro timing
----------------

All figures in Table 13 rest on the typical-only macro views and are
estimates.

.. table:: Table 13. Macro timing at SS (estimates)

   ======================================= ===================================
   item                                    value
   ======================================= ===================================
   clock to output, with 10% derate        218 x 1.1 = 240 ps
   setup and hold                          50 ps
   clock offset of the macros              about 40 ps at FF, 76 ps at SS
   path from a register into a macro       765 - 50 - 76 = about 640 ps
   path from a macro to a register         765 + 76 - 240 = about 600 ps
   ======================================= ===================================

A macro read takes about a third of the cycle, so macro outputs are
registered in the stage that reads them.

8.4 Clock tree and hold
-----------------------

The macros' 50 ps hold applies to 5,868 macro input pins, not counting
clocks: 138 on each of the 16 data macros, 264 on each of the 12 tag macros,
142 on each intake macro and 104 on each invalidation-queue macro.

On one balanced tree a path from a register into a macro needs 50 ps of
hold plus 10 ps of uncertainty at B0, 60 ps in all. In the kit's FF Liberty
a flip-flop gives about 23 ps from clock to output and a BUFx2 adds 9 to
15 ps, so each pin needs 2 to 3 buffers once wire delay is counted. That is 11,736 to 17,604 buffers of 0.0729 um2,
856 to 1,283 um2, or 6.6% to 9.9% of the planned 13,000 um2 of cells, before
any other hold repair and against a cap of 7%.

The macros' clock pins are therefore on a branch of their own, clocked ahead
of the registers by an offset that the flow derives at FF. An offset of
60 - 23 = 37 ps, rounded to about 40 ps, meets the macros' hold from a bare
flip-flop. The paths into macro inputs give up that offset at SS, where it
grows to about 76 ps with the cell delays, and Table 13 shows that they have
the slack for it. The delay cells of the kit are freed for hold repair only.

The layout does not build that branch. Built in run R06, it clocked the
macros 28 to 49 ps ahead at FF but cost about 80 ps of setup at SS, because
the register tree's gated subtrees had to wait for it. Each macro clock pin
now hangs below its own clock gate (section 9.1), and the builder balances
it through that gate like a gated register. On the single tree of release
1.1 (run R21) the macro pins are clocked 15.8 ps later to 2.0 ps earlier
than the registers' mean at FF, at the tree stage, and the delay cells carry
the macros' hold in place of the offset.

Hold is repaired on the global routes and on the routed database, not at
the tree stage: most cells that the tree stage added on estimated wires kept
5 ps or more of slack without them once routed (run R11). The scan chains
are stitched by clock gate (section 10), so that few chain links join the
subtrees of two gates, whose skew would need hold cells at the scan input.

A clock gate whose registers spread further than one region drives them
through a copy for each region. The regions are cut in halves across the
longer side until the registers of each span at most 100 um of half
perimeter; in release 1.0 no clock net under 100 um had a pin over 60 ps,
and the long first nets under the gates, 120 to 210 um, held every pin
over the limit. Each copy shares the gate's clock, enable and test enable.
The crossbar request gates and the MSR gates stay single, because their
enables arrive with 14 to 65 ps to spare and every copy is clocked as early
as its gate. Release 1.1 has 337 copies of 157 gates.

The hold-buffer budget at B0's 10 ps, as a share of cell area, is given in
Table 14. It rests on the typical-only macro views and is an estimate.

.. table:: Table 14. Hold-buffer budget at 10 ps (estimate)

   ===================================== ============= =========== =====
   item                                  buffers       area (um2)  share
   ===================================== ============= =========== =====
   macro inputs, at most one each        5,868         428         3.3%
   register paths                        about 4,800   351         2.7%
   reserve                                             131         1.0%
   total, against the cap of 7%                        910         7.0%
   ===================================== ============= =========== =====

The paths expected to bind setup are the kill compare over the whole walker
pool, the arbiters over all walkers, the tag compare with parity, and the
wires between the quadrants.

8.5 B0 margins
--------------

B0 raises hold uncertainty to 10 ps and lowers the data-net transition limit
to 75 ps. It is made as an ECO on the routed A0 database, with the clock tree,
macros, pins, power grid and scan order frozen. A0 signs off to its own
constraints, but its flow repairs toward B0 so that the ECO stays small, as
Table 15 gives.

.. table:: Table 15. A0 repair targets and B0 limits

   ============================== ============= ================= =============
   item                           A0 sign-off   A0 flow repairs   B0 sign-off
                                                to
   ============================== ============= ================= =============
   hold uncertainty               5 ps          10 ps             10 ps
   data-net transition            100 ps        75 ps             75 ps
   clock-net transition           60 ps         60 ps             60 ps
   ============================== ============= ================= =============

The ECO may add, resize or move at most 5% of instances, 4,000 at 80,000,
none by more than 5 um (about 18 rows or 92 sites). The routed A0 database,
timed under B0's constraints before any edit, should fail on no more than
about 1% of instances (800). Each failure costs one added or resized cell,
and allowing three displaced neighbours for each, 800 failures use 3,200
changes, 4% of the allowance. A0's placement keeps a band 5 um wide along
every macro pin edge at most 80% full. One buffer for each of a data
macro's 138 inputs needs 10 um2 of that band's 420 um2, so the ECO can place
its buffers within its 5 um move limit. The ECO keeps setup at or above zero
with the SLVT share unchanged, and hold buffers stay under 7% of cell area.

9 Power and static IR drop
==========================

Static drop is at most 3% of 0.63 V, 18.9 mV, on each rail at SS, with the
bumps of section 7.5 as the only sources. The sign-off drop check solves each
rail's grid from the bump points on M9 down to every cell and macro pin, with
the kit's resistances (M8 and M9 at 0.4 ohm per square) and the power of the
workload. The macros' power rests on their Liberty figures and the specified
additions, so every drop figure of this section is an estimate.

9.1 Power
---------

Every SRAM wrapper gates the clock of each macro port with that port's
enable (ce for the single-port macros, we and re for the two-port register
files), so a macro is clocked only in cycles that access it. The kit's macro
Liberty charges its clock energy on every edge whatever the enable, and with
free-running macro clocks the macros' Liberty power alone came to 120 mW.
Table 16 gives the power at SS that the sign-off power check measured on the
testbench's sustained workload, before the gates (release 1.0's layout) and
after them (the first routed layout with the gates, on release 1.0's grid).
A macro draws its Liberty power plus the specified power of its kind, which
the sign-off configuration adds to every instance.

.. table:: Table 16. Power at SS (run R20)

   ========================== ===== ============== ========= ============ ===========
   item                       count Liberty, each  specified total before total after
                                    before, after  each
   ========================== ===== ============== ========= ============ ===========
   data macros                16    3.36, 0.37 mW  2.0 mW    85.7 mW      37.9 mW
   tag macros                 12    3.36, 0.76 mW  1.5 mW    58.3 mW      27.2 mW
   intake queue macros        2     6.58, 1.67 mW  0.5 mW    14.2 mW      4.3 mW
   invalidation queue macros  2     6.58, 0.13 mW  0.5 mW    14.2 mW      1.3 mW
   clock tree and gates                                      7.5 mW       6.4 mW
   registers                                                 7.3 mW       7.3 mW
   other cells                                               10.0 mW      9.9 mW
   total                                                     197.1 mW     94.2 mW
   ========================== ===== ============== ========= ============ ===========

With the gates the block draws 29% under the 132 mW of the first estimate.
The whole sign-off runs on the A0 of release 1.1 (R22, R25) read 96.0 mW, the
clock tree 1.9 mW more than in Table 16 for the copies of its gates
(section 8.4).
The specified macro power (52 mW) is now the largest part, and the cells
draw 24 mW against the 80 mW estimated. At 0.63 V each rail carries 150 mA,
1.5 A/mm2 over the core. The intake queue macros, written on every request,
draw the most of the queue macros, 2.2 mW each with the specified 0.5 mW.

9.2 Bump pitch and pad
----------------------

The bump pitch and pad were chosen while the macro clocks still ran free,
at 197 mW, so Table 17 and the figures of this section hold that load.
Section 9.3 gives the drop with the gated macro clocks. Table 17 gives the
worst drop of each rail as the sign-off check's solver computes it on the
R07 layout (the database that runs R07 and R08 measured),
with several sets of sources. The queue-macro column is the drop at
u_invq.u_queue_lo, the worst instance in every row but two (on VSS with
every M6 or M5 node held the high macro is worse, section 9.3), and the cell
column the worst standard cell east of x = 50 um. The rows that hold every
node of one layer at the supply show how the drop divides among the layers.
The last three rows add the macro grid of section 9.3, in the solver only.

.. table:: Table 17. Static drop at SS by sources, R07 layout (estimates)

   ================================================ ============= ============
   sources                                          queue macro,  cells,
                                                    VDD and VSS   VDD and VSS
   ================================================ ============= ============
   first map, 40 and 40 bumps, one point each       69.0, 63.8    16.2, 13.1
   section 7.5, one point a bump                    57.3, 66.0    11.3, 10.9
   section 7.5, 16 um pads                          51.9, 62.3    8.0, 7.7
   every M9 node held                               43.7, 46.9    4.0, 3.7
   every M7 node held                               40.3, 44.0    3.7, 3.3
   every M6 node held                               20.9, 23.6    3.2, 3.1
   every M5 node held                               12.7, 14.3    3.1, 3.0
   section 7.5, pads, queue-macro grid              27.6, 28.2    7.7, 7.7
   every M9 node held, queue-macro grid             19.6, 12.9    4.0, 3.7
   pads, queue-macro grid, M8 and M9 at 3.2 um      23.1, 21.5    5.6, 5.3
   ================================================ ============= ============

The first map left the west strip without bumps (no VDD bump west of x =
44.4 um and no VSS bump west of x = 20.4 um), left strips 46 um deep without
bumps at the north edge for VDD and the south edge for VSS, and fed each
bump at one crossing of its straps. The map of section 7.5 comes within half
a pitch of every edge, VSS at the west and east edges aside. Its 16 um pads
lower the cells' drop by a further 30%, because a thin M9 strap takes the
current better along 16 um than at one crossing. The cells then drop at most
8.0 mV, 42% of the limit, so the pitch stays at 48 um. The 16 um pads leave
8 um between the pads of opposite supplies, which stand 24 um apart. A finer
pitch cannot bring the queue macros within the limit. With every M9 node
held at the supply they still drop 43.7 and 46.9 mV.

The sign-off drop check on the routed A0 layout of the repair stage, with
the bumps of section 7.5 as sources, gave the figures of the pads row again:
51.9 mV on VDD and 62.3 mV on VSS at u_invq.u_queue_lo, and at most 8.0 and
7.7 mV at the cells east of x = 50 um, with 196.4 mW from its own power
check. A VDD bump carries 5.8 mA and a VSS bump 6.5 mA on average. The bumps
over the queue macros carry the most, 15.2 mA (VDD at x = 5.994,
y = 112.050 um) and 22.6 mA (VSS at x = 29.994, y = 116.850 um).

9.3 Queue macros
----------------

With free-running macro clocks each queue macro drew 7.08 mW, 22 times the
core's mean density, through one M5 strap of each supply, and the low
invalidation-queue macro lies under the first column's reserved M7 stripe.
Release 1.0 dropped 51.9 mV on VDD and 62.4 mV on VSS there. A macro grid
over the queue macros, the queue pairs moved under both M7 straps of their
columns and a VSS bump column at the west edge (run R19) came within
0.04 mV of the limit, but each of them cost setup.

With the gated macro clocks the queue macros draw 0.6 to 2.2 mW each
(Table 16), and the grid and bumps of section 7.5 are kept as they are.
The sign-off drop checks of the whole runs R22 and R25, on the A0 of release 1.1 at
96.0 mW, give 10.3 mV on VDD (1.64%) and 9.0 mV on VSS (1.43%), both at
u_intake.u_queue_lo, against 18.9 mV. That leaves 46% of the limit for the
ECO, whose cells add little current, and for the drop of the level above.

10 Size and physical targets
============================

The walker count moves the size most. The plan estimated about 30,000
cells outside the walkers and about 1,250 for each walker, which gave 50,000
at 16, 80,000 at 40 and 90,000 at 48. The first synthesis corrected the
estimate: by module it counted about 55,000 cells outside the walkers and
about 2,040 in each walker, and 40 walkers gave 131,377 cells in all (run
record R01). WALKERS is therefore 16, the value in the accepted range
nearest to the estimate, and the planned size is the measured one at 16:
about 93,000 synthesized cells (92,707 with the 32 macros). The walk-rate
target at 16 walkers is one walk every two cycles.

Layout adds to that count as Table 18a gives for run R12 (runs/
size_growth.rst): 163,110 standard cells and 174,705 instances with taps,
without fill and decap. Most of the growth is repair buffers on long nets,
the scan-enable tree and hold cells, so the estimate of about 80,000 placed
instances is missed and stays open. The A0 of release 1.1 (run R21) has
155,303 standard cells and 166,898 instances with taps: its scan chains by
clock gate and its hold repair on the global routes leave 7,661 hold cells
where R12 had 18,220.

.. table:: Table 18a. Instances of run R12 by kind

   ==================================== =========
   kind                                 instances
   ==================================== =========
   synthesized cells and macros         92,707
   port buffers and tie copies          2,440
   placement repair buffers and remaps  44,527
   clock tree buffers                   2,181
   repair at the tree and global route  10,598
   hold cells (tree, global route)      18,123
   routed repair                        219
   tap and edge cells                   11,563
   synthesized cells that repair        -7,653
   removed, net of 2 lockup latches
   total without fill and decap         174,705
   ==================================== =========

Table 18 gives the remaining physical targets.

.. table:: Table 18. Physical targets

   ======================= ====================================================
   item                    target
   ======================= ====================================================
   Vt mix                  SLVT at most 25% of cells, LVT the base flavour for
                           flip-flops and the clock tree, RVT allowed
   data-net transition     100 ps at A0 (repaired to 75 ps), 75 ps at B0
   clock-net transition    60 ps at every pin of the tree, every corner and mode
   hold buffers            under 7% of cell area at B0
   scan                    full scan, 16 chains shifted at 100 MHz, chains
                           balanced, ``scan_en`` on every clock gate's test
                           enable
   utilization             56% at the first placement
   ======================= ====================================================

Each chain holds the registers of one clock, or passes from one clock to the
other through a lockup latch. The scan chains are stitched by location after
the first global placement: each chain serves one strip of registers, and
within the strip the registers of one clock gate run together, in the order
of their mean place along the chain's path. Release 1.1 has 1,061 chain
links between two gates, where stitching by place alone had 13,068. No
lockup latch or scan output takes a synchronizer's first stage, which would
then feed more than its second stage: where the stitching leaves one so,
the repair of the routed layout lets that stage trade places with the
nearest register before it on the same clock net (chain 11: the ring reset
synchronizer's two stages). A first stage is a register whose data comes
from a port through buffers, or through at most four gates from a register
of the other clock. A register that holds its value until logic of its own
clock lets it load takes qualified data, as the ring node's copies of the
request and answer registers do, and is not a first stage. The order is
frozen for B0.

11 Verification
===============

Two protocol models check the rules of section 5 before the bank and walker
RTL is written, at the smallest size at which requests collide. The message
model covers walkers, banks, fills, snoops, kills, completions and
invalidations. The pipeline model covers one bank's lookup, snoop and fill
stages cycle by cycle, with the valid array, the miss-status registers and
the kill queue. Both check ownership, data, order and deadlock, and each
counterexample becomes a bench test.

The workload run of the testbench prints the figures walkers, walks,
window_cycles and snoops, the random-layout run prints random_walks and
random_window_cycles, and the latency run prints hit_latency_cycles. The
sign-off limits hold the walk rate to min(1, WALKERS/32), the snoop rate to
one per cycle and the hit latency to 8 cycles. The design review lists the
faults that shaped the rules and the test or run that covers each.
