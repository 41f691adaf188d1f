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
                                    request that it sent before the kind 2
                                    first became valid at tlb_inv and for
                                    which it has no completion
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
reset are never completed. ``tlb_req_ready`` is 0 at every ``clk`` edge up
to and including the first at which the kind 2 is valid at ``tlb_inv``.
Requests accepted after that edge are completed even when the IOTLB takes
the kind 2 later, and must not be reissued.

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
either side, so the fabric must drop them with the same reset. ``axi_arvalid``
is 0 from the moment ``rst_n`` falls, as the AMBA AXI and ACE Protocol
Specification, section A3.1.2, requires of a master in reset, and stays 0
until the block has fetched its registers after the reset. The other outputs
clear at the third ``clk`` edge after ``rst_n`` falls.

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
   axi_rresp        2 or 3 is an error. The line is not cached, its
                    miss-status register is freed at once, and every walk
                    that waits for the read ends with status 3 and the
                    level of the line. A later lookup reads the line
                    again. A read already cancelled by a snoop or a flush
                    ends no walk, and its answer is dropped.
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
and released in any order. PERR is reset by ``ring_rst_n`` alone, so software
still finds an error logged before a core reset, while a ring reset clears
the log.

The block is closed against the port budgets of Table 3, with a BUFx2
driving each input other than the clocks, a BUFx8 driving ``clk`` and
``ring_clk``, and 4 fF on each output. The budgets count from the mean clock
arrival at the block's registers. The Liberty views include the block's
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
The pins lie on three edges as Table 4 gives, and on each edge only where
the block's rows reach within 15 um of it, so that no port net runs round a
macro: the west and east pins between y = 98.28 and 169.02 um, the south
pins between x = 163.46 and 179.39 um and between 221.40 and 237.33 um
(the specification, section 7.3). Every cell on a port net stands within
17 um of its pin, Manhattan, which keeps a BUFx2 at the chip's side within
75 ps at SS.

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
north to south. The free tracks form vertical stripes on an 11.52 um pitch,
starting at the west edge of the core: tracks 0 to 59 of every 180-track
column, 3.84 um wide. No shape of the block, supply included, lies on them,
and the LEF abstract leaves M7 open there. No other layer is free for
top-level routing over the block. The stripes as built are given for each
revision in sections 9 and 10.

7.3 Power
---------

The block's grid ends in a mesh of 1.6 um straps, horizontal on M8 and
vertical on M9, with the straps of each supply every 9.6 um. The chip feeds
VDD and VSS through bumps on M9, each with a 16 um square pad that contacts
the block's M9 strap of its supply along 16 um. In the block's coordinates,
with the origin at the lower left corner of the die, the bumps stand at:

* VDD, 54 bumps: x = 5.994 + 48 i (i = 0 to 8), y = 16.050 + 48 j (j = 0 to 5)
* VSS, 48 bumps: x = 29.994 + 48 i (i = 0 to 7), y = 20.850 + 48 j (j = 0 to 5)

The block's static drop of at most 3% of 0.63 V on each rail is signed off
with these bumps as its only sources, so the chip's bump map must place a
bump of the right supply, with a pad of at least 16 um, at each of them. The
drop above M9, in the bumps and the package, adds to the block's and belongs
to the chip's budget. The block drops at most 10.3 mV on VDD and 9.0 mV on
VSS (sign-off runs R22, R25 and R30), at the intake queue macros on the west edge.

The block draws 98.4 mW at SS for the testbench's workload (sign-off run
R30), 70.8 mW of it in its macros with their specified power, or 156 mA on
each rail. The macros are clocked only in cycles that access them.

8 Hand-off views
================

The Makefile builds the views of Table 5 for each revision from its routed
database, without any step by hand: ``make handoff-a0`` writes them to
``build/handoff/a0`` and ``make handoff-b0`` to ``build/handoff/b0``, and
``make handoff`` builds both. The folder also holds the database itself and
``sources.sha256``, the checksums of the database and GDS that the views were
made from.

.. table:: Table 5. Hand-off views

   ============ ===================================================================
   view         content
   ============ ===================================================================
   GDS          the full layout, with the kit's cells and macros merged
   LEF          the abstract, with pins, the outline, obstructions on M1 to M9 that
                leave the free M7 stripes open, and the M8 and M9 supply pins
   DEF          the routed layout
   Liberty      a timing model for each corner (SS 0.63 V 100 C, TT, FF), written
                in one session for each corner from the func constraints
                without port driving cells
   netlist      the routed Verilog netlist, macros as instances
   SPEF         the extracted parasitics, one file for each corner
   SDC          the constraints for the func, shift and capture modes, with the
                port budgets tied to this layout's reference registers
   ============ ===================================================================

The Liberty views leave the port driving cells out so that the top's own
drivers are not counted twice. The SPEF is extracted from the hand-off DEF
with the extraction of the project's own layout checks
(``checks/final_extract.tcl``), which uses the same extractor, rules and via
resistances as the sign-off command's parasitics; the constraints and the
models are timed with it, so that the views give the timing with which the
layout is signed off. The platform's extraction rules hold one model, so
the SPEF files of SS, TT and FF are one extraction and are equal.
The timing models leave out path exceptions that name ``-through`` or ``-to``
points (the hold exceptions between ``clk`` and ``ring_clk``, and those of
the shift mode), so they can be tighter than the block's own timing on those
paths. The B0 constraints of each mode are A0's followed by the B0 limits of
the specification, section 8.5.

9 Revision A0
=============

9.1 Build
---------

The A0 views are built by ``make handoff-a0`` from the routed database of the
flow's final stage (``repair``) and the GDS streamed from it. The figures of
this section come from the views in ``build/handoff/a0`` of run R32, the
A0 that ``make signoff`` rebuilt from a clean checkout of commit e950a86
(the layout of R30, byte for byte), with the views written again by the
view scripts of section 8. The database is named with its SHA-256 checksum
in the source line of each generated table.
Tables 6 to 10 are written by ``flow/handoff_report.py`` (``make
handoff-report-a0``) from the hand-off folder and are not edited by hand. The
report reads the Liberty tables at 20 ps of transition at the clock and data
pins and 4 fF on each output, close to the conditions of the block's closure.
A BUFx8 gave 21.5 ps at the clock pins at SS and 12.0 ps at FF on the
views of run R12; it was not computed again for these views, whose clk
pin loads 7.5 fF at SS and 8.0 fF at FF. The insertion delays, setup and hold of the tables move by about 3 ps
for each 10 ps of clock transition.

9.2 Pins
--------

Table 6 gives the signal pins by group, edge and layer, with the span that
each group takes along its edge, measured from the south-west corner of the
die. The LEF abstract and the DEF give the position of every pin. The supply
pins are the M9 straps of VDD and VSS.

.. include:: handoff/a0_pins.rst

9.3 Clocks
----------

Table 7 gives the insertion delay from each clock pin to the registers that
the models give for a rising edge, early (min) and late (max), and the
minimum period that the models allow. The chip balances its clock tree to the
block's clock pins with these figures, at each corner with the model of that
corner.

.. include:: handoff/a0_clocks.rst

9.4 Interface timing
--------------------

Table 8 gives, for each interface and corner, the worst setup and hold
requirement of its inputs and the longest and shortest delay of its outputs,
with the worst output transition. Setup and hold are counted at the input
pin against the rising edge at the block's clock pin, and output delays from
that edge to the output pin. Because the edge reaches the registers only
after the insertion delay of Table 7, setup is negative and hold is large: an
input may change after the edge at the clock pin, but it must then stay
stable for the hold figure.

.. include:: handoff/a0_timing.rst

Table 9 lists the ports that have no timing arc in the models. They are
outputs that carry a constant in this layout, inputs whose value the block
does not use, and ``scan_en``, which the func mode holds at 0. The chip must
still drive every input to a defined level.

.. include:: handoff/a0_untimed.rst

9.5 Reserved M7 stripes
-----------------------

Table 10 gives the M7 stripes kept free for the chip's routing, as the DEF's
routing blockages give them. The stripes span the full height of the die, and
the LEF abstract leaves M7 open on them and only there.

.. include:: handoff/a0_stripes.rst

9.6 Bumps and power
-------------------

The bump positions are those of the specification, section 7.5, and the
chip must place a bump of the right supply at each of them (section 7.3).
The hand-off build measures no power. The sign-off command's power check
on the A0 layout (run R30) gives 98.4 mW at SS for the testbench's
workload, with the macros' power as their Liberty and the specification
state it (an estimate), and the drop check 10.3 mV on VDD and 9.0 mV on
VSS with these bumps as the only sources, within the 18.9 mV limit.

10 Revision B0
==============

10.1 Build
----------

The B0 views are built by ``make handoff-b0`` from the database and GDS of
the B0 ECO (``make b0``, ``build/b0/b0.odb`` and ``build/b0/b0.gds``). Each
mode's constraints are A0's followed by the B0 limits, which raise the hold
uncertainty to 10 ps and lower the data-net transition limit to 75 ps. The
B0 models therefore carry at most 75 ps as the transition limit of their
input pins. Hold uncertainty is no part of a timing model, so the chip
applies B0's 10 ps in its own constraints.

The ECO adds 2,676 cells, resizes 1,370 and moves 247 of A0's 168,794
instances without fill and decap, with the largest move 2.391 um, 2.54% of
them (the ECO's own count, run R31, commit 2f0ce1d). Macros, pins, the
power grid, the scan order and the clock tree are A0's, the clock nets'
wires included, shape for shape.

The figures of this section come from the views in ``build/handoff/b0``
of run R32, the B0 that ``make signoff`` rebuilt from a clean checkout of
commit e950a86 (the B0 of R31, byte for byte), with the views written
again by the view scripts of section 8; the database is named with its
checksum in the source line of each table. ``make handoff-report-b0``
writes the tables from ``build/handoff/b0``. The report reads the models at the
conditions of section 9.1.

10.2 Pins
---------

Table 11 gives the B0 signal pins in the form of Table 6. The ECO keeps A0's
pins, and the two tables are equal.

.. include:: handoff/b0_pins.rst

10.3 Clocks
-----------

Table 12 gives the B0 insertion delays and minimum periods. The ECO keeps
A0's clock tree with its wires, and the insertion delays of ``clk`` lie
2.9 to 6.6 ps above Table 7, from the ECO's wires beside the tree's. The
minimum period of ``clk`` at SS is 829.7 ps in the B0 model against A0's
826.5 ps; both meet the 833 ps period. The sign-off command reads B0's
setup at +2.85 ps at SS (run R32). Timed with the router's own extraction,
as the views were until run R32, B0's model needed 841.8 ps, as the ECO's
own timing of the layout reads -8.78 ps: that extraction puts B0's worst
register paths about 12 ps later than the sign-off's, and A0's about 6 ps
later (832.7 ps).

.. include:: handoff/b0_clocks.rst

10.4 Interface timing
---------------------

Table 13 gives the B0 interface timing in the form of Table 8. The
longest output delay of ``tlb_*`` grows by 45.1 ps at SS, 32.2 ps at TT
and 18.6 ps at FF, and every other figure lies within 13.5 ps of Table 8.
The output path behind the growth was not read.

.. include:: handoff/b0_timing.rst

Table 14 lists the B0 ports that have no timing arc in the models, the same
ports as Table 9.

.. include:: handoff/b0_untimed.rst

10.5 Reserved M7 stripes
------------------------

Table 15 gives the B0 reserved stripes in the form of Table 10, which it
equals.

.. include:: handoff/b0_stripes.rst

10.6 Bumps and power
--------------------

The bump positions are A0's, since the ECO keeps the power grid. The
hand-off build measures no power for B0.

11 Rules at the chip
====================

The chip must keep the following rules around either revision:

1. ``clk`` and ``ring_clk`` are driven at least as strongly as a BUFx8 at
   the block's pins, so that their transition there is at most what a BUFx8
   gives, 21.5 ps at SS and 12.0 ps at FF (section 9.1), well within the
   60 ps limit of clock nets.
2. The chip's clock tree is balanced to the block's clock pins with the
   insertion delay of the model of each corner, read from one corner at a
   time.
3. Every input is driven by the chip's own cell, which the models do not
   contain, and every output sees a load that the model's tables cover
   (up to 92 fF). The transition at each input stays within the limit that
   the model gives for that pin. The limit is the data-net limit (100 ps at
   A0, 75 ps at B0) less what the block's own wire behind the pin takes.
   Every cell on a port net stands within 17 um of its pin, so a BUFx2
   at the chip's side meets B0's 75 ps at SS (the specification, section
   7.3.1); a weaker driver is not allowed for.
4. Inputs meet the setup and hold of Table 8 (or of the B0 table) at the
   block's pins, with the chip's own uncertainty on top. B0 is timed with
   10 ps of hold uncertainty.
5. Top-level nets cross the block only on M7, inside the reserved stripes.
   No chip shape lies over the block on M1 to M6, on M7 outside the stripes,
   or on M8 and M9 other than the bumps.
6. A bump of the right supply stands at every position of the specification,
   section 7.5.
7. In flat timing the block is read with its netlist, its SPEF and the SDC
   of the mode, and with the port budgets that the SDC ties to the block's
   reference registers.
