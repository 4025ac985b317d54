=================
Chip integration
=================

``dedup_engine`` is a hard macro with signals on M1 to M7 and its power mesh on M8 and M9. Its
ports, registers and port timing are in the *Borbamarble-DDE interface*, and its floorplan and
clocking in the *Borbamarble-DDE deduplication engine* specification.

Hand-off views
==============

``make views`` builds every view from a clean checkout into build/views, and all timing views
are on the aged view of the kit. Each Liberty view is written in a session that has only its
own corner loaded, from the routed constraints without their port drivers, so its arcs hold
the block alone and the chip's own drivers count once. The kit has one set of extraction
rules, so the SPEF of every corner is the same extraction. The views of the first routed run
(routing_a in runs/) come from a layout that is not signed off.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        the routed block merged with the cell and SRAM layouts
LEF        abstract with pins, obstructions on M1 to M9, supply pins on M9
Liberty    timing abstract at SS, TT and FF of the aged view, one file a corner
netlist    final Verilog netlist with scan
SPEF       extracted parasitics of the routed block, one file a corner
SDC        one file per mode, ``func`` and ``shift``
=========  ==================================================================

The kit-view script that builds the aged view, and a report of the clock-tree layers, come
with the views.

Clocks
======

``clk`` and ``cfg_clk`` must come from one source with ``cfg_clk`` at half rate, its rising
edges on alternate rising edges of ``clk``. The block times paths between them as synchronous,
and assumes that the two arrive together at its pins. The chip clock tree must balance them
there. ``mclk`` is asynchronous to both and drives only the
pass-through registers. In scan shift all three run at 100 MHz.

Power
=====

The supplies are VDD and VSS on the M8 and M9 mesh, and the supply pins are the block's M9
straps, 1.6 um wide with one VDD and one VSS strap in every 5.4 um. The block's share of the
static IR budget is 3% per rail at TT, measured from the chip's bumps, and the chip grid must
deliver the supply at those bumps within its own share. The macros alone draw 44 mW (2.5 mW
per table macro and 2.0 mW per staging macro). The first routed layout drew 254.6 mW with the
sustained workload's activity.

The block's drop is met only with the chip's bumps over it as below, each joined to the M9
strap under it over at least a 1.6 um square. A sparser bump grid, or bumps that land beside
the straps of their rail, moves drop from the chip into the block.

====  =========================  ================  =====
Rail  First bump (x, y in um)    Pitch in x and y  Bumps
====  =========================  ================  =====
VDD   5.78, 5.78                 43.2 um           48
VSS   30.08, 30.08               43.2 um           40
====  =========================  ================  =====

Coordinates are from the block's lower left corner. A bump whose pad covers more than one M9
strap of its rail may join them all, which leaves more margin in the block.

Reset and ready
===============

Both resets are asynchronous at the pins and synchronized inside, assertion and release, so
the chip may drive them from any source. ``rst_n`` must stay low for at least 5 clk cycles and
``cfg_rst_n`` for at least 4 cfg_clk cycles. After ``rst_n`` the block clears its table before
``tu_break_ready`` and ``dm_ready`` rise, which the interface gives to the cycle. Neighbours
must wait for ready and assume no fixed start-up time. The
pass-through bus has no reset and passes data from the first mclk cycle.

Neighbours
==========

The block is correct only if its neighbours keep the obligations that the interface lists
under the requirements on the neighbours, and chip verification must hold each of them to
those. The protocol models assume exactly these, and without the first two they find a page
remapped onto other content or onto a free frame.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Obligation in short
   * - tiering engine
     - reads a page only after it has first offered beat 0, sends a page cut by ``rst_n``
       again from beat 0, and never demotes a page that is still in the engine
   * - snoop source
     - snoops every host write once with its page and frame, and every other write into a
       frame (a copy-on-write fill, the reuse of a freed frame) with that frame
   * - verify memory
     - takes each request and returns its 64 beats within 200 cycles of the first cycle in
       which the request is shown, and includes every write snooped before the read was taken.
       Correctness needs only every beat within 200 cycles of the request's acceptance, also
       across a reset of the engine alone, so a slower memory costs merges and page rate,
       never correctness
   * - translation unit
     - applies every remap in its cycle, orders a write snooped in that cycle after it, keeps
       one handle per frame, breaks every page that leaves a frame with a handle, and ignores
       a remap onto a frame that it has freed
   * - AXI4-Lite master
     - is reset with ``cfg_rst_n``, or drops its outstanding transactions then

Two of them shape the chip around the block: the verify memory's bound on a whole read, and
the translation unit's ordering of remaps against write-breaks. After a reset of the engine
alone the translation unit keeps its mappings while the table starts empty, so some sharing is
lost until those pages are demoted again.
