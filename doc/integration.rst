=================
Integration notes
=================

``rance_egr`` sits between the shared buffer, along its south edge, and the
four egress MAC pipelines, along its north edge. The egress scheduler and the
AHB fabric reach it on its west edge. The block relies on the rules below
and checks few of them, so a neighbour that breaks one can make it send wrong
data or stall a port. The ports themselves are given in the Interface
specification.


Shared buffer
=============

The buffer must keep these rules for every read that the block requests.

* It returns all four beats of every read, beat c on channel c, each exactly
  once and with the tag of the request. Beats past a packet's end are
  returned too, because a ring slot is freed only when all four beats of its
  cell have arrived.
* Each beat is on the pins between 2 and R = 64 cycles after the request was
  on the pins. The beats of one cell may come in any cycles and in any order,
  and beats of different reads may come in any order.
* A beat whose data is bad has its error flag set. A cell of a packet that
  was cut short at ingress returns the error flag on all four beats.
* The buffer takes one read per cycle with no ready. The block never reads a
  bank twice within four cycles, so a bank that is busy for four cycles per
  read is never overrun.
* The buffer may release a cell when the cell's data read is on the
  ``bufreq`` pins, and may reuse it at once. The block has no other release
  output. It reads the link of every cell that is not a packet's last at
  least two cycles before the cell's data, and reads no cell twice.

R sets the minimum length of the core reset, so a buffer that can return a
beat later than 64 cycles after its request needs a longer reset.


Link memory
===========

* The link port takes one request per cycle.
* It answers on ``link_rsp_next`` in exactly the fourth cycle after the
  request was on the pins.
* The link of a store-and-forward packet's cell is valid before the
  packet's descriptor is sent.
* The link of cell k of a cut-through packet is valid once cell k+1 is
  counted on ``wrprog_data``.


Write side
==========

The cut-through gate compares the write-progress count with the cell index
of each packet. It is sound only if the write side stores cut-through packets
as follows.

* Cut-through packets of one port are stored one at a time, whole, and in
  descriptor order.
* A packet of L bytes is stored as exactly max(1, ceil(L / 128)) cells,
  including L = 0.
* A packet cut short at ingress is padded to that number of cells with cells
  whose reads return the error flag on all beats.
* A cell is counted only once it can be read from the buffer.
* The words for a port come in nondecreasing count order modulo 2^22, and at
  most one word is sent per cycle.
* The count of every port restarts at 0 with the core reset, and the reset
  discards the packet being stored.
* After a core reset the scheduler sends the descriptors of cut-through
  packets that were fully stored before the reset with ``cut_through`` = 0,
  because their cells are not counted again. The descriptor of the packet
  that the reset discarded is never sent. A stored packet sent with
  ``cut_through`` = 1 after the reset would wait for the count of the next
  packet, and every later cut-through packet of the port would wait for its
  successor, so the last one would never leave.
* The count of a port never runs 2^21 or more cells ahead of the gate, the
  oldest cut-through cell of that port that the walker has not yet
  allocated. Otherwise the gate stays closed for good. A buffer of 2^16 cells
  cannot store that many, so this holds by construction.
* Every cut-through packet that the write side counts for a port reaches
  that port as a descriptor, in the same order, and none is dropped once its
  first cell has been counted. A counted packet with no descriptor would
  shift every later gate by its cell count and release cells before they are
  stored.

Store-and-forward packets are stored whole, with all their links, before their
descriptor is sent. Their cells are not counted.


Scheduler and MAC
=================

The scheduler sends the descriptors of each port in the order in which the
packets must leave. A core reset discards the descriptors queued in the
block, including those accepted in the two or three cycles after ``rst_n``
falls, so the scheduler must not count on any of them after ``rst_n``. The
cut-through flag of a descriptor sent after a core reset follows the rule in
section Write side.

The MAC may hold ``tx{p}_ready`` low for any time. A core reset can cut a
packet on the port bus before its end word, so the MAC must discard a packet
whose next word carries ``start`` before an ``end`` has come.


Clocks and resets
=================

``clk`` and ``hclk`` may come from unrelated sources. Both must run during
their resets, because every flop of the block is reset synchronously.

* ``rst_n`` may fall at any time. It must stay low for at least 72 ``clk``
  cycles, the length derived in the Rance-EGR specification, section Reset
  lengths.
* Nothing is sent on the core side (``bufret{c}_valid``, ``wrprog_valid``,
  ``desc{p}_valid``) until three ``clk`` edges after ``rst_n`` rises. The
  buffer may still return beats of reads made before the reset while
  ``rst_n`` is low, and these are dropped.
* ``hresetn`` must be deasserted on an ``hclk`` edge, as AHB requires, and
  stay low for at least 2 ``hclk`` cycles.
* The two resets may come in any order and may overlap.


Scan
====

The block has two modes. In ``func`` the clocks run at their own periods and
``scan_en`` is 0. In ``shift`` both clocks run at 10 ns (100 MHz) and
``scan_en`` is 1, which also opens every clock gate through its test enable.
Capture uses the functional clocks with ``scan_en`` at 0.

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds only the ``hclk`` flops. Chains 0 to 14 hold the ``clk`` flops and are
within 10% of each other in length. The scan step writes the order of every
chain with the netlist. The scan ports have 40% of the shift period, 4.0 ns,
outside the block.


Power and IR drop
=================

The supply pins ``VDD`` and ``VSS`` are on M9, over straps on M8 and M9. The
block's power is measured by its sign-off run with the activity of the
workload run, and the macros are counted at 2.0 mW per 64x256, 1.2 mW per
64x64 and 0.6 mW per 32x46.

The static drop of 3% per rail is the whole budget from the chip's supply to
the cell rails inside the block, and the drops of the two levels add. The
block's own drop, from its M9 pins to its cell rails, is part of the 3%. The
block takes the drop measured at its sign-off, and the chip grid takes the
rest, so the chip grid must keep its own drop to the block's M9 pins within
3% less the block's measured drop. The block's measured drop is from the
sign-off run.


Outline and pins
================

The die is 582.552 by 132.300 um (77,072 um2) and the core 580.392 by
130.140 um, derived in the Rance-EGR specification, section Floorplan, and
fixed since RTL freeze. The request, return, link and
write-progress pins are on the south edge, the port buses on the north edge
above their quarters, and the descriptors, AHB, clocks, resets and scan pins
on the west edge. The chip must place the block so that these edges face
their neighbours, with no change to the outline.


Hand-over
=========

The Makefile builds the hand-over set from a clean checkout of the
repository with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - GDS
     - the routed block
   * - LEF
     - the block's abstract, with pins and obstructions
   * - Liberty
     - the block's timing model at the sign-off corners
   * - netlist
     - the final netlist, with scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - constraints
     - one SDC for each mode, ``func`` and ``shift``
   * - pin order
     - the edge, layer and order of every pin
   * - memory set-up script
     - builds the macro list from the installed kit and removes
       ``fakeram7_256x256`` and ``fakeram_256x128``, so that a netlist that
       instantiates a withdrawn shape fails when it is read. Use it at the
       chip level too.
   * - limits file
     - the specification's targets, ``signoff/rance_egr.limits.toml``
