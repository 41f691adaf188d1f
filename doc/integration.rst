.. ----------------------------------------------------------------------
.. integration.rst: notes for integrating pwc into the SoC
.. ----------------------------------------------------------------------

================================
Prospero-PWC integration notes
================================

1 Block
=======

``pwc`` is delivered as one hard block, in an A0 and a B0 revision with the
same pins, outline and power grid. It sits between the IOTLB of its IOMMU on
the west side and a stop of the coherent fabric on the east side, and joins
the register ring on the south side. The ports, formats and registers are
specified in the interface specification. These notes give what the chip
must provide and keep to around the block.

2 IOTLB side
============

Every request accepted at ``tlb_req`` gets exactly one completion at
``tlb_cpl``, except after a core reset. Completions may return in any order
and carry the request's tag. The IOTLB must accept completions without
waiting for an invalidation, and invalidations without waiting for a
completion, because the block holds each invalidation behind the completions
created before it.

The IOTLB must act on each kind of invalidation as Table 1 gives. The cause
field is for information and changes nothing.

.. table:: Table 1. Invalidations at tlb_inv

   ====== ========================= ============================================
   kind   sent on                   the IOTLB must
   ====== ========================= ============================================
   0      a kill of a cached copy   drop every translation of the domain
   1      a flush, a change of      drop every translation
          enable or bank disables,
          a parity error
   2      the end of a core reset   drop every translation and reissue every
                                    request that has no completion
   ====== ========================= ============================================

The line and level fields of kind 0 name the killed copy for software and
must not be used to narrow the invalidation. A table line may be reached
under several virtual bases, and only the whole domain covers them all.

The block presents an invalidation only after every completion created before
it has been accepted (the interface specification, section 7.2). The IOTLB
must therefore apply completions and invalidations in the order in which it
accepts them, so that each invalidation also removes what earlier completions
installed. A snoop response waits for the invalidations
ahead of it, so a slow ``tlb_inv_ready`` delays the host's writes to page
tables.

The IOTLB is not reset with the block. After a core reset the first transfer
at ``tlb_inv`` is an invalidation of kind 2, and requests outstanding at the
reset are never completed. The IOTLB reissues them after that invalidation,
and ``tlb_req_ready`` stays low until the block has fetched its registers
and queued it.

3 Fabric side
=============

Each snoop gets one response, and responses keep the order of their snoops.
Bit 0 of the response reports that a cached copy was killed, and bit 1 that a
fill in flight was cancelled. Whatever the bits, once the IOTLB has applied
the invalidations that it accepted, a response means that no translation
built from the line's earlier contents remains in the block or in the IOTLB.
The host may free or reuse the memory that the old entries pointed to once
the response has been accepted.

Every host write that can reach a page-table line must be snooped. A write
that is not snooped leaves the old line cached until software flushes the
block with CTRL.flush.

The block issues no read of a line while a snoop of that line waits for its
response to be accepted. In return, the fabric must return the data of the
snooped write for every read issued after that response. A fabric that
answers the snoop before the write is visible to reads breaks this rule, and
the old line can then stay cached.

``rst_n`` is the ARESETn of the AXI4 port and also resets the snoop port.
Reads and snoops outstanding at a core reset are not answered after it on
either side, so the fabric must drop them with the same reset.

The AXI4 read master uses the attributes of Table 2.

.. table:: Table 2. AXI4 read attributes

   ================ ==================================================
   signal           value
   ================ ==================================================
   axi_araddr       line byte address, bits 5:0 zero
   axi_arlen        0, one beat of 512 bits
   axi_arsize       6, 64 bytes
   axi_arburst      1, INCR
   axi_arcache      4'b0010, normal non-cacheable
   axi_arprot       3'b011, privileged, non-secure, data
   axi_arid         {bank, miss-status register}, 16 reads outstanding
                    at most
   axi_rlast        must be 1
   axi_rresp        2 or 3 ends the walks that wait for the line with a
                    bus error, and the line is not cached
   ================ ==================================================

``axi_rready`` can be low for some cycles while the fill bus is busy.
Read data may return in any order across IDs.

4 Register ring
===============

The block is one node of the 16-bit register ring on ``ring_clk``. Every
flit passes the node in exactly 2 ``ring_clk`` cycles. A read or write frame
is taken by the node where its hop count is 0, and every node before it
decrements the count by one. A frame for this block therefore carries the
number of nodes between the ring master and this block. The registers (CTRL,
BANKDIS, PERR, ID and STATUS) are given in the interface specification,
section 6.2. A write reaches the core within 64 ``clk`` and 16 ``ring_clk``
cycles after its write response leaves the node, and STATUS bit 0 shows when
the core applies the present values.

5 Clocks and resets
===================

``clk`` runs at 1.2 GHz and ``ring_clk`` at 200 MHz, asynchronous to each
other. ``clk`` must run while ``rst_n`` is low, because both edges of the
core reset pass a synchronizer on ``clk``. The minimum lengths of ``rst_n``
and ``ring_rst_n``, and the outcome of each reset alone and of both, are
given in the interface specification, section 8. The resets may be asserted
and released in any order.

The block is closed against the port budgets of Table 3, with a BUFx2
driving each input and 4 fF on each output. The budgets count from the mean
clock arrival at the block's registers. The Liberty views include the block's
clock insertion delay, so the chip balances its clock tree to the block's
``clk`` pin with them.

.. table:: Table 3. External delays

   ================================ ========= ==================
   ports                            edge      outside delay
   ================================ ========= ==================
   ``tlb_*``, ``scan_*`` in func    west      333 ps
   ``snp_*``, ``axi_*``             east      458 ps
   ``ring_data_*``                  south     2.5 ns on ring_clk
   ================================ ========= ==================

6 Scan
======

The block is full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted at up to 100 MHz with both clocks driven by the
tester. ``scan_en`` shifts the chains and opens every clock gate.
``test_mode`` makes both reset synchronizers follow their reset ports
directly, so that the tester controls the resets. In functional use both
must be held at 0. The chain order is frozen at A0 and is the same in B0.

7 Physical
==========

7.1 Outline and pins
--------------------

The outline was fixed at RTL freeze, and the LEF gives it: a die of 400.788
by 267.300 um with a core of 394.308 by 260.820 um inside a 3.24 um margin.
The pins lie on three edges as Table 4 gives.

.. table:: Table 4. Pin edges

   ======= ================================================== =====
   edge    interfaces                                         pins
   ======= ================================================== =====
   west    IOTLB requests, completions and invalidations      354
   east    fabric snoops and responses, AXI4 read master      663
   south   register ring, scan, clocks and resets             70
   north   none                                               0
   ======= ================================================== =====

7.2 Routing over the block
--------------------------

The block uses M1 to M7 for signals and M8 and M9 for its power grid. A third
of its M7 tracks is kept free for top-level nets that cross the block from
north to south. The free tracks form vertical stripes on a 9.6 um pitch,
starting at the west edge of the core: tracks 0 to 49 of every 150-track
column, 3.2 um wide. No shape of the block, supply included, lies on them.
No other layer is free for top-level routing over the block.

7.3 Power
---------

The block's grid ends in a mesh of 1.6 um straps, horizontal on M8 and
vertical on M9, with the straps of each supply every 9.6 um. The chip feeds
VDD and VSS from bumps on M9 at a 48 um pitch for each supply, with the two
arrays offset by 24 um in both directions. The bump rows and columns of both
supplies alternate every 24 um, centred on the core. The block's static drop
of at most 3% of 0.63 V on each rail is signed off with bumps at those
positions as its only sources, so the chip's bump map must place a bump of
the right supply at each of them. The drop above M9, in the bumps and the
package, adds to the block's and belongs to the chip's budget.

The block draws about 132 mW at SS by estimate, 52 mW of it in its macros.
The workload run on the final netlist gives the measured figure.

8 Hand-off views
================

The Makefile builds the views of Table 5 for each revision from the routed
database, without any step by hand.

.. table:: Table 5. Hand-off views

   ============ ===================================================================
   view         content
   ============ ===================================================================
   GDS          the full layout, with the kit's cells and macros merged
   LEF          the abstract, with pins, the outline, obstructions on M1 to M9 that
                leave the free M7 stripes open, and the M8 and M9 supply pins
   Liberty      a timing model for each corner (SS 0.63 V 100 C, FF), written in
                one session for each corner from constraints without port
                driving cells
   netlist      the routed Verilog netlist, macros as instances
   SPEF         the extracted parasitics for each corner
   SDC          the constraints for the func, shift and capture modes
   ============ ===================================================================

The Liberty views leave the port driving cells out so that the top's own
drivers are not counted twice.
