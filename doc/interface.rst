.. ----------------------------------------------------------------------
.. interface.rst: ports, registers and ordering rules of pwc
.. ----------------------------------------------------------------------

==========================================
Prospero-PWC interface specification
==========================================

1 Overview
==========

The block ``pwc_top`` is the page-table walk cache of one I/O MMU. It accepts
walk requests from the IOTLB, walks four-level page tables through a cache of
64-byte table lines in four banks, reads missing lines over an AXI4 read
master and returns one completion for each request. A host write to a table
line arrives as a snoop. The block kills every cached copy of that line,
restarts every walk that used it, and sends an invalidation to the IOTLB
before it answers the snoop.

Everything in this document can be seen at the ports. It is the reference for
the testbench and its reference model. Internal stage boundaries are free
where this document gives no cycle count.

All handshakes are valid/ready. A transfer takes place at a rising edge of
its clock where both valid and ready are 1. Once valid is 1 it stays 1, with
its data unchanged, until the transfer or a core reset (section 8.1). Ready
may change at any time. Every output is driven from a register, with at most
buffers between, except ``axi_arvalid``, which also passes one gate with
``rst_n``.

2 Parameters
============

The sizing parameter is listed in Table 1. It is the only parameter of
``pwc_top``.

.. table:: Table 1. Parameter

   ========= ======= ======== ==========================================
   name      default range    meaning
   ========= ======= ======== ==========================================
   WALKERS   16      16 to 48 walks in progress at once
   ========= ======= ======== ==========================================

3 Ports
=======

The ports are listed in Table 2. Every port not named a clock or a reset is
synchronous to ``clk``, except ``ring_data_in`` and ``ring_data_out``, which
are synchronous to ``ring_clk``.

.. table:: Table 2. Ports

   ==================== ===== ===== ==============================================
   port                 dir   width function
   ==================== ===== ===== ==============================================
   clk                  in    1     core clock, 1.2 GHz
   rst_n                in    1     core reset, active low
   ring_clk             in    1     register ring clock, 200 MHz, asynchronous
   ring_rst_n           in    1     ring reset, active low
   tlb_req_valid        in    1     walk request valid
   tlb_req_ready        out   1     walk request accepted
   tlb_req_data         in    128   walk request (Table 3)
   tlb_cpl_valid        out   1     completion valid
   tlb_cpl_ready        in    1     completion accepted
   tlb_cpl_data         out   128   completion (Table 4)
   tlb_inv_valid        out   1     invalidation valid
   tlb_inv_ready        in    1     invalidation accepted
   tlb_inv_data         out   92    invalidation (Table 5)
   snp_req_valid        in    1     snoop valid
   snp_req_ready        out   1     snoop accepted
   snp_req_data         in    56    snoop (Table 6)
   snp_rsp_valid        out   1     snoop response valid
   snp_rsp_ready        in    1     snoop response accepted
   snp_rsp_data         out   4     snoop response (Table 7)
   axi_arvalid          out   1     AXI4 read address valid
   axi_arready          in    1     AXI4 read address ready
   axi_araddr           out   52    line byte address, bits 5:0 zero
   axi_arid             out   4     {bank, miss-status register}
   axi_arlen            out   8     always 0 (one beat)
   axi_arsize           out   3     always 6 (64 bytes)
   axi_arburst          out   2     always 1 (INCR)
   axi_arcache          out   4     always 4'b0010 (normal, non-cacheable)
   axi_arprot           out   3     always 3'b011 (privileged, non-secure, data)
   axi_rvalid           in    1     AXI4 read data valid
   axi_rready           out   1     AXI4 read data ready
   axi_rdata            in    512   the whole line, entry i in bits 64i+63:64i
   axi_rid              in    4     as axi_arid
   axi_rresp            in    2     0 or 1 good, 2 or 3 error
   axi_rlast            in    1     must be 1
   ring_data_in         in    16    register ring flit from the previous node
   ring_data_out        out   16    register ring flit to the next node
   scan_en              in    1     scan shift enable
   test_mode            in    1     test mode (reset synchronizer bypass)
   scan_in              in    16    scan chain inputs
   scan_out             out   16    scan chain outputs
   ==================== ===== ===== ==============================================

In functional use ``scan_en`` and ``test_mode`` are 0. The scan chains are
stitched after synthesis, so in the RTL ``scan_out`` is 0.

4 Transfers
===========

4.1 Walk request
----------------

.. table:: Table 3. tlb_req_data

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   15:0     domain       domain ID
   51:16    vpn          VA[47:12] of the access
   52       read         read access requested
   53       write        write access requested
   63:54    tag          request tag, returned with the completion
   103:64   root         page number (PA[51:12]) of the root table
   127:104  reserved     ignored
   ======== ============ =====================================================

4.2 Completion
--------------

.. table:: Table 4. tlb_cpl_data

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   15:0     domain       as requested
   51:16    vpn          as requested
   52       read         read permitted by every level (0 on a fault)
   53       write        write permitted by every level (0 on a fault)
   63:54    tag          as requested
   103:64   ppn          page number PA[51:12] of the page (0 on a fault)
   105:104  status       0 ok, 1 not present, 2 permission, 3 bus error
   107:106  level        level of the entry that faulted (0 when ok)
   127:108  reserved     0
   ======== ============ =====================================================

4.3 Invalidation
----------------

.. table:: Table 5. tlb_inv_data

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   1:0      kind         0 domain, 1 all, 2 all after a core reset
   3:2      cause        0 snoop, 1 replacement, 2 parity, 3 flush or change
   19:4     domain       domain of the killed copy (kind 0), else 0
   21:20    level        level of the killed copy (kind 0), else 0
   67:22    line         line address PA[51:6] of the killed copy (kind 0), else 0
   91:68    reserved     0
   ======== ============ =====================================================

On kind 0 the IOTLB must drop every translation of the domain. The line and
level fields are information for software and need not narrow the range
(section 7.6). On kind 1 it drops every translation. On kind 2 it drops every
translation and reissues every request that it sent before the kind 2 first
became valid at ``tlb_inv`` and for which it has no completion.

4.4 Snoop and response
----------------------

.. table:: Table 6. snp_req_data

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   45:0     line         line address PA[51:6] that the host writes
   55:46    reserved     ignored
   ======== ============ =====================================================

.. table:: Table 7. snp_rsp_data

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   0        killed       the snoop's compare killed a cached copy of the line
   1        cancelled    the snoop's compare cancelled a fill of the line
   3:2      reserved     0
   ======== ============ =====================================================

Both bits report what the snoop itself found. A flush or a configuration
change between the snoop's acceptance and its compare may already have
removed the copies and cancelled the fills of its line, and the bits are
then 0.

5 Page tables
=============

5.1 Address map
---------------

Physical addresses have 52 bits and virtual addresses 48 bits, with a 4 KB
granule and nine index bits for each level. Level 3 is the root. The index
at level L is VA[20+9L:12+9L]. The entry at level L lies at byte address
``table * 4096 + index * 8``, where ``table`` is the request's ``root`` at
level 3 and the ppn of the entry read at level L+1 below that. Every walk
reads exactly four entries when no entry faults. Large pages are not
supported.

The line address of an entry is its byte address divided by 64, LA =
PA[51:6], and the entry occupies bits ``64*i+63:64*i`` of the line, with
i = index[2:0]. The bank of a line is LA[1:0] after the remap of section 6.3,
and its set is LA[7:2].

5.2 Entry format
----------------

.. table:: Table 8. Page-table entry

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   0        R            reads permitted below this entry
   1        W            writes permitted below this entry
   11:2     ignored
   51:12    ppn          next table (levels 3 to 1) or page (level 0)
   63:52    ignored
   ======== ============ =====================================================

An entry with R and W both 0 is not present. The walk ends at the first entry
that is not present (status 1), or whose R and W, anded with those of every
level above, do not cover the requested access (status 2). The level field
of the completion then names that entry's level. A request that asks for
neither read nor write is checked for presence only.

A read answered with ``axi_rresp`` 2 or 3 is not cached, and its
miss-status register is freed at once. Every walk that waits for that read
when the answer arrives ends with status 3 and the level of the line. A walk
waits for a read from the lookup that misses on that copy (line, domain and
level) and either allocates the read or finds it outstanding. A walk that
looks the line up after the answer reads it again. A read that a snoop or a
flush has already cancelled ends no walk. Its answer is dropped, error or
not, and the walks that waited for it read the line again.

6 Registers
===========

6.1 Ring protocol
-----------------

The register ring is a daisy chain of 16-bit flits on ``ring_clk``. A flit of
0 is idle. A frame is a header flit, with bit 15 set, followed in the next
cycle by one data flit. The flit after a header is always its data, whatever
its bit 15.

.. table:: Table 9. Ring header flit

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   15       frame        1
   14:13    op           0 read, 1 write, 2 read response, 3 write response
   12:9     hop          nodes still to pass before the target
   8        reserved     0
   7:0      address      register address (Table 10)
   ======== ============ =====================================================

Every flit passes the node with a latency of exactly 2 ``ring_clk`` cycles.
A read or write frame with hop not 0 leaves with hop decreased by one. A read
or write frame with hop 0 is taken by this node: it leaves as a response
frame with op 2 or 3, hop 0 and the same address. The data of a read
response is the register's value, and the data of a write response repeats
the written data. Response frames and idle flits pass unchanged. From the
third ``ring_clk`` edge after ``ring_rst_n`` falls up to and including the
second edge after it rises, ``ring_data_out`` is 0 and the node drops what
arrives.

6.2 Register map
----------------

The registers are listed in Table 10. Unlisted addresses read 0 and ignore
writes. Bits that Table 10 does not list read 0 and ignore writes.

.. table:: Table 10. Registers

   ======= ======== ====== ======= ==============================================
   address name     access reset   fields
   ======= ======== ====== ======= ==============================================
   0x00    CTRL     RW     0x0000  [0] enable; [1] flush, write 1 (reads 0);
                                   [2] parity inject, write 1 (reads 0)
   0x01    BANKDIS  RW     0x0000  [3:0] bank disabled
   0x02    PERR     RO/W1C 0x0000  [15] logged; [14] overflow; [13:12] bank;
                                   [11:6] set; [5:4] way; writing 1 to [15]
                                   clears the register. Reset by
                                   ``ring_rst_n`` alone.
   0x03    ID       RO     0x5001  block code 0x50, version 0x01
   0x04    STATUS   RO     0x0000  [0] the core applies the present CTRL and
                                   BANKDIS. During a core reset it keeps the
                                   value of the last handshake.
   ======= ======== ====== ======= ==============================================

Enable 0 stops the intake: ``tlb_req_ready`` stays 0, and walks already
accepted go on to completion. Snoops are served whatever the enable.

A flush kills every cached line, cancels every fill in flight, restarts every
walk and queues one invalidation of kind 1 with cause 3.

Parity inject makes the next line installed, in any bank, carry a wrong
lookup-tag parity. The first lookup that reads that set then finds the error:
the way is killed, every walk restarts, one invalidation of kind 1 with cause
2 is queued, and PERR logs the bank, set and way (the lower-numbered bank when
two are found in one cycle). A second error while PERR[15] is 1 only sets
PERR[14] and keeps the first error's fields, also when both errors reach PERR
with the same handshake (section 6.4). A write of 1 to PERR[15] clears the
register at once, and an error that reaches PERR in the same ``ring_clk``
cycle is kept.

6.3 Bank remap
--------------

BANKDIS sets the remap. A line whose LA[1:0] is b goes to bank b when bank b
is enabled, and otherwise to the first enabled bank of b+1, b+2, b+3 (modulo
4). With all four banks disabled no walk makes progress and snoops are
answered with 0 (no line can be cached).

6.4 Crossing and configuration changes
--------------------------------------

CTRL and BANKDIS cross from ``ring_clk`` to ``clk``, and parity errors from
``clk`` to PERR, through a handshake that the core side repeats continuously.
A ring write takes effect in the core at most 64 ``clk`` plus 16 ``ring_clk``
cycles after its write response leaves the node, while ``tlb_inv`` and
``tlb_cpl`` are not held back. STATUS[0] is set once a handshake has carried
the present values. An error found on ``clk`` is carried by the next
handshake to start, and appears in PERR at most 10 ``ring_clk`` plus 6
``clk`` cycles after it is found, which is at most 16 ``ring_clk`` cycles
with ``clk`` no slower than ``ring_clk``.

Any change of enable or BANKDIS is applied with walks held. The block stops
presenting lookups, holds ``snp_req_ready`` at 0, waits until its pipelines are empty, then
performs a flush (section 6.2) and applies the new values, and only then
resumes. A write that leaves the values as they were changes nothing.
The core applies the values that a handshake carries, so a change undone
before it is carried is not applied, and changes carried together are
applied as one.

7 Ordering and outcomes
=======================

7.1 Requests and completions
----------------------------

Up to 99 + 2 x WALKERS accepted requests can be without completion. Every
accepted request gets exactly one completion, except after a core reset
(section 8). Completions may leave in any order. A completion is computed
from a single walk that read each of its four entries, from memory or the
cache, at a time when no snoop of that line had been accepted ahead of it and
left unanswered with an older value.

7.2 Completions and invalidations
---------------------------------

Every completion and invalidation is numbered in the order in which the block
creates it. An invalidation is presented at ``tlb_inv`` only after every
completion created before it has been accepted at ``tlb_cpl``. A completion
that depends on a killed line is never created after that line's
invalidation: the walk restarts instead. The IOTLB therefore never holds a
translation from a killed line once the line's invalidation is accepted.

7.3 Snoop responses
-------------------

Snoop responses keep the order of their snoops, one for each snoop. A
response is valid only after these invalidations have all been accepted at
``tlb_inv``:

* every invalidation that the snoop causes;
* every invalidation that was valid at ``tlb_inv``, or queued behind it, when
  the snoop was accepted, whatever its cause, including the invalidations of a
  flush and of a core reset;
* every invalidation of a copy of the snoop's line that was killed before
  the snoop was accepted, for example by a replacement.

While a snoop of a line waits for its response to be accepted, no AXI read
of that line is first valid at the second or a later ``clk`` edge after the
snoop is accepted. A read presented earlier may still transfer; its data is
then dropped and the line is read again. The fabric must return, for every read
issued after a snoop response, the data written by that snoop's host write.

7.4 Lines met by several requests
---------------------------------

* Two walks that miss on one line in one domain at one level share a single
  AXI read (rule 6). Copies for other domains or levels are read separately.
* One line may be cached once for each (domain, level) that walks it. A
  snoop kills every copy of its line, in every domain and level, and its
  invalidations name each killed copy.
* A snoop of a line whose fill is in flight cancels the fill. A read not
  yet issued is then not issued, the data of one already issued is dropped
  when it arrives, and every walk that waited for it reads the line again
  with a new AXI read issued after the snoop's response.
* A snoop that meets a fill being installed either cancels it or kills the
  installed copy. The line is never cached afterwards with the data of the
  cancelled read.
* Two fills to one set install one after the other, and each install keeps
  every other way of the set as it was.

7.5 Replacement
---------------

A fill goes to an invalid way of its set, else to a victim. The victim is
never a line that the oldest walk has read (rule 11). When every way holds
such a line, the fill is dropped as if it were cancelled, and the walks that
waited for it read the line again. Removing a valid line
kills it: walks of the same domain that read that line at that level
restart, and one invalidation of kind 0 with cause 1 is queued. Walks of
other domains are not restarted by a replacement.

7.6 Virtual aliasing
--------------------

An invalidation of kind 0 drops the whole domain. A table line that is
reached under two virtual bases, at one time or one after the other, is
therefore covered, and software never has to invalidate the IOTLB for a
table write that the fabric snoops.

7.7 Recursive tables
--------------------

A table line that is walked at two levels of one domain is cached as two
copies, one for each level, and the walk completes.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is asserted and released synchronously to ``clk`` inside the block:
both edges pass a synchronizer, so ``clk`` must run while ``rst_n`` is
low. From the third ``clk`` edge after ``rst_n`` falls every ready and valid
output on ``clk`` other than ``axi_arvalid`` is 0, and from the fourth the
rest of the core is in reset. ``rst_n`` must stay low for at least 8 ``clk``
cycles.

``rst_n`` is also the ARESETn of the AXI port and the reset of the fabric's
snoop port, so reads and snoops outstanding at the reset are not answered
afterwards on either side. ``axi_arvalid`` is 0 from the moment ``rst_n``
falls, because the AXI slave takes ``rst_n`` as its own reset (AMBA AXI and
ACE Protocol Specification, section A3.1.2). A core reset abandons every walk
without a completion, empties both queues and drops every fill in flight. The
IOTLB is not reset with the block.

A core reset alone leaves the ring node and the registers as they were, PERR
included. An error found less than 16 ``ring_clk`` cycles before ``rst_n``
falls may be lost.

After the reset the block fetches the ring registers through the crossing.
It then queues one invalidation of kind 2 with cause 3 as the first
transfer at ``tlb_inv``, opens ``snp_req_ready``, and opens
``tlb_req_ready`` if CTRL.enable is 1. ``tlb_req_ready`` is 0 at every
``clk`` edge up to and including the first at which the kind 2 is valid at
``tlb_inv``. No AXI read is issued before the fetch completes.

8.2 Ring reset
--------------

``ring_rst_n`` resets the ring node and the registers. It must stay low for at
least 4 ``ring_clk`` cycles. A ring reset alone returns the registers to
their reset values, and the core applies them as a change under section 6.4.
The core side goes on working meanwhile.

After a ring reset PERR reads 0 until a new error is logged. An error found
before ``ring_rst_n`` falls never appears in PERR after the reset, and one
found while it is low, or within about 6 ``ring_clk`` cycles after it rises,
is dropped.

8.3 Both together
-----------------

When both resets are asserted, in any order and for any overlap, the block
starts as after a core reset, and the fetch waits until the ring reset has
ended.

9 Timing figures
================

Each lookup of a walk takes 7 ``clk`` cycles without contention, from the
cycle in which the walker presents it to the cycle in which the next lookup
can be presented. A walk that faults at level L makes 4 - L lookups, so the
difference in latency between walks that fault at successive levels is the
lookup time.

Requests leave the intake queue in the order in which they were accepted,
and each bank serves the walks that wait for it in round-robin order, so a
walk never waits for one bank longer than one lookup of every other walk.

With WALKERS of 32 or more, and page tables laid out so that each level of a
walk uses its own bank, the block completes one fully hitting walk per cycle
while it also accepts one snoop to an uncached line per cycle. With fewer
walkers it completes WALKERS/32 walks per cycle.
