=================
Integration notes
=================

``rance_egr`` sits between the shared buffer, along its south edge, and the
four egress MAC pipelines, along its north edge. The egress scheduler and the
AHB fabric reach it on its west edge. The block relies on the rules below
and checks few of them, so a neighbour that breaks one can make it send wrong
data or stall a port. The ports themselves are given in the Interface
specification.

The block is not signed off. The views of the hand-off set come from the
final database of route 8, the layout of the current RTL, whose sign-off run
failed (run record Route 8). ``make handoff`` writes them again from each
newer database.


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

.. list-table::
   :header-rows: 1
   :widths: 10 32 10 48

   * - Clock
     - Pin
     - Period
     - Mean register clock arrival at SS, TT and FF
   * - ``clk``
     - south edge, M5, x = 291.276 um
     - 943 ps
     - 514.7 ps at SS and 302.7 ps at FF (route 8, hand-off set); 520.1,
       383.8 and 308.0 ps on route 5
   * - ``hclk``
     - west edge, M4, y = 69.324 um
     - 4.0 ns
     - 253.3 ps at SS and 138.9 ps at FF (route 8, hand-off set); 242.5,
       172.3 and 133.2 ps on route 5

The mean register clock arrival is the insertion delay that the chip sees.
It is counted from the clock pin, driven as in the constraints by a
``BUFx2_ASAP7_75t_R``, to the clock pins of the block's registers, averaged
over the registers at each corner. Balance the chip's clock tree so that the
registers facing the block are clocked at this arrival, because every port
budget counts from it. The timing models give the spread as the early and
late clock tree path of each clock pin, for ``clk`` 288.0 to 508.6 ps at SS
and 190.3 to 334.9 ps at FF, for ``hclk`` 154.8 to 182.4 ps at SS and 95.1 to
115.4 ps at FF (route 8, hand-off trial). The hand-off set's manifest gives the
mean arrivals at SS and FF; TT was not measured on route 8.

The clock tree of route 8 was built from the pins in the table. The figures
change with every new clock tree, and the views of the next route replace
them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - Reset
     - Active
     - Shortest assertion
     - Release
   * - ``rst_n``
     - low
     - 72 ``clk`` cycles
     - at any time, asynchronous to both clocks
   * - ``hresetn``
     - low
     - 2 ``hclk`` cycles
     - on an ``hclk`` edge, as AHB requires

``clk`` and ``hclk`` may come from unrelated sources. Both must run during
their resets, because every flop of the block is reset synchronously.
``hclk`` may stop while ``clk`` runs. The core keeps the configuration of the
last transfer and the counter registers keep their last snapshot. Rules
counted in ``hclk`` cycles count its edges, so after a core reset the walkers
start no packet until ``hclk`` runs again.

* ``rst_n`` may fall at any time. Its length of 72 ``clk`` cycles is
  derived in the Rance-EGR specification, section Reset lengths.
* Nothing is sent on the core side (``bufret{c}_valid``, ``wrprog_valid``,
  ``desc{p}_valid``) until three ``clk`` edges after ``rst_n`` rises. The
  buffer may still return beats of reads made before the reset while
  ``rst_n`` is low, and these are dropped.
* The two resets may come in any order and may overlap.
* You can write the configuration registers while ``rst_n`` is low. The
  walkers start no packet after the reset until the registers as they stand
  then are in force.


Port timing
===========

The port budgets of the Interface specification count from the mean
register clock arrival. The hand-off constraints give them as plain delays
at the block's pins, so that they name no register and need no
script of the block's flow. An input delay is the budget plus the mean
arrival, and an output delay the budget less the mean arrival. The minimum
delays are the mean arrival for inputs and its negative for outputs. Because
the arrival differs by corner, each corner has an SDC of its own, and the
numbers change with every new clock tree. The table gives the maximum delays
of the ``func`` mode in route 5's hand-off set.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 14 14 14

   * - Ports
     - Dir
     - Clock
     - Budget
     - Delay at SS
     - Delay at FF
   * - ``bufreq_*``
     - out
     - ``clk``
     - 425 ps
     - -95.1 ps
     - 117.0 ps
   * - ``bufret{c}_*``
     - in
     - ``clk``
     - 425 ps
     - 945.1 ps
     - 733.0 ps
   * - ``link_req_*``
     - out
     - ``clk``
     - 470 ps
     - -50.1 ps
     - 162.0 ps
   * - ``link_rsp_next``, ``wrprog_*``
     - in
     - ``clk``
     - 470 ps
     - 990.1 ps
     - 778.0 ps
   * - ``desc{p}_valid``, ``desc{p}_data``
     - in
     - ``clk``
     - 470 ps
     - 990.1 ps
     - 778.0 ps
   * - ``desc{p}_ready``
     - out
     - ``clk``
     - 470 ps
     - -50.1 ps
     - 162.0 ps
   * - ``tx{p}_*`` outputs
     - out
     - ``clk``
     - 375 ps
     - -145.1 ps
     - 67.0 ps
   * - ``tx{p}_ready``
     - in
     - ``clk``
     - 375 ps
     - 895.1 ps
     - 683.0 ps
   * - ``ahb_*`` inputs, ``hresetn``, ``scan_in[15]``
     - in
     - ``hclk``
     - 2000 ps
     - 2242.5 ps
     - 2133.2 ps
   * - ``ahb_*`` outputs, ``scan_out[15]``
     - out
     - ``hclk``
     - 2000 ps
     - 1757.5 ps
     - 1866.8 ps
   * - ``scan_in[14:0]``, ``scan_en``, ``rst_n``
     - in
     - ``clk``
     - 471.5 ps
     - 991.6 ps
     - 779.5 ps
   * - ``scan_out[14:0]``
     - out
     - ``clk``
     - 471.5 ps
     - -48.6 ps
     - 163.5 ps

In the ``shift`` mode every port has 4.0 ns outside the block, moved to the
pins the same way. ``rst_n`` keeps its bound of 943 ps to its synchronizer,
and the crossings between ``clk`` and ``hclk`` keep their bounds of one core
period. ``scan_en`` has a delay on each clock in both modes. The ``func``
constraints hold it at 0, and the ``shift`` constraints time its setup and
hold at every scan flop and clock gate.

The timing models hold the functional and the scan arcs, since they were
written with ``scan_en`` free, and they already contain the block's derates
(5% on cells and nets, 10% on the memory macros). Keep the chip's derates on
the block's instance as on any cell. A model has one delay table for each arc
and no early and late clock, so it is optimistic against flat timing of the
netlist with its SPEF. In the hand-off trial of route 8 the models were up to
49.4 ps optimistic in setup (``ahb_hsel`` at SS) and up to 34.7 ps in hold
(``link_rsp_next*`` at SS); route 5's trial gave 46.5 and 33.5 ps. Use the
models for planning, and time the port paths flat with the netlist and SPEF
of the set to sign the chip off. Flat timing of route 8 meets every setup
and hold budget at SS and FF. The smallest margins are 45.2 ps of setup on
the descriptor valid inputs at SS and 0.8 ps of hold on the port bus valid
outputs at FF. The trial times no scan port; in route 8's sign-off run every
scan input has a port buffer and no scan port misses hold. The trial of
route 5's set is recorded in the run record Hand-off trial; route 8's was
run by ``make handoff-trial`` and is summarized here and in the run record
Route 8.

Scan
====

The block has two modes. In ``func`` the clocks run at their own periods and
``scan_en`` is 0. In ``shift`` both clocks run at 10 ns (100 MHz) and
``scan_en`` is 1, which also opens every clock gate through its test enable.
Capture uses the functional clocks with ``scan_en`` at 0. Drive ``scan_en``
within its 4.0 ns budget of both clocks, since its setup and hold are signed
off against ``clk`` and ``hclk`` in the ``shift`` mode.

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds only the ``hclk`` flops. Chains 0 to 14 hold the ``clk`` flops and are
within 10% of each other in length. The scan step writes the order of every
chain with the netlist. The scan ports have 40% of the shift period, 4.0 ns,
outside the block.


Outline and pins
================

The die is 582.552 by 132.300 um (77,072 um2) and the core 580.392 by
130.140 um, with the die's lower left corner at the origin. The outline is
derived in the Rance-EGR specification, section Floorplan, and fixed since
RTL freeze. Place the block so that its south edge faces the shared buffer,
its north edge the MAC pipelines and its west edge the scheduler and the
fabric, with no change to the outline and no rotation. The abstract
obstructs the whole outline on M1 to M9, so nothing of the chip routes over
the block.

The pin order file ``pin_order.csv`` gives every signal pin's edge, layer,
centre and size, in order along each edge. The floorplan places each pin
from this file, so the layout and the file agree. Pins on the south and
north edges are 0.024 by 0.084 um on M5, and pins on the west edge 0.084 by
0.024 um on M4. The table gives the span of each interface from the file,
which holds the pins of route 2's floorplan with ``clk`` moved. The abstract
of route 8 holds all 2,586 signal pins on the edges and layers that the file
gives and in its order along each edge (route 8, hand-off trial).

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``bufreq_*``
     - south
     - M5
     - 25
     - x = 33.900 to 36.204
   * - ``link_req_*``
     - south
     - M5
     - 17
     - x = 28.332 to 29.868
   * - ``link_rsp_next``
     - south
     - M5
     - 16
     - x = 29.964 to 31.404
   * - ``wrprog_*``
     - south
     - M5
     - 25
     - x = 31.500 to 33.804
   * - ``bufret0_*``
     - south
     - M5
     - 266
     - x = 150.252 to 213.852
   * - ``bufret1_*``
     - south
     - M5
     - 266
     - x = 223.068 to 286.668
   * - ``bufret2_*``
     - south
     - M5
     - 266
     - x = 295.884 to 359.484
   * - ``bufret3_*``
     - south
     - M5
     - 266
     - x = 368.700 to 432.300
   * - ``clk``
     - south
     - M5
     - 1
     - x = 291.276
   * - ``tx0_*``
     - north
     - M5
     - 281
     - x = 95.244 to 122.124
   * - ``tx1_*``
     - north
     - M5
     - 281
     - x = 230.316 to 257.196
   * - ``tx2_*``
     - north
     - M5
     - 281
     - x = 365.388 to 392.268
   * - ``tx3_*``
     - north
     - M5
     - 281
     - x = 500.460 to 527.340
   * - ``desc0_*``
     - west
     - M4
     - 48
     - y = 90.732 to 95.244
   * - ``desc1_*``
     - west
     - M4
     - 48
     - y = 73.164 to 77.676
   * - ``desc2_*``
     - west
     - M4
     - 48
     - y = 56.556 to 61.068
   * - ``desc3_*``
     - west
     - M4
     - 48
     - y = 40.812 to 45.324
   * - ``ahb_*``
     - west
     - M4
     - 86
     - y = 61.164 to 131.436
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - M4
     - 33
     - y = 61.356 to 131.340
   * - ``hclk``
     - west
     - M4
     - 1
     - y = 69.324
   * - ``rst_n``
     - west
     - M4
     - 1
     - y = 64.044
   * - ``hresetn``
     - west
     - M4
     - 1
     - y = 68.940

The return channels are five M5 tracks (0.240 um) apart and the other
groups two tracks. The west edge holds the descriptor groups beside their
FIFO macros, port 0 at the north, and the other west pins interleaved among
them.

Power and IR drop
=================

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
and running the height of the core (y = 1.071 to 131.229 um), one of each
net in every 5.4 um. The abstract of route 8 has 107 ``VDD`` and 108 ``VSS``
straps (route 8, hand-off trial). Connect the chip's bumps to these straps
from above.

The block's sign-off feeds the grid from bumps of 16 um on rows 50 um apart,
with VDD and VSS alternating every 25 um along a row, and the rows at y = 40
and 90 um of the block. That phase leaves the block the fewest bumps. Place
the block under the chip's bumps at this pitch, or have the block's drop
measured again with the chip's bump positions. The block's power is measured
by its sign-off run with the activity of the workload run, with the macros
counted at 2.0 mW per 64x256, 1.2 mW per 64x64 and 0.6 mW per 32x46. The
sign-off run of route 8 gave 209.6 mW (route 5: 214.5 mW).

The static drop of 3% per rail is the whole budget from the chip's supply to
the cell rails inside the block, and the drops of the two levels add. The
block's own drop, from its M9 pins to its cell rails, is the figure measured
at its sign-off, and the chip grid must keep its own drop to the block's M9
pins within 3% less that figure. Route 8's sign-off run measured 2.73% on
VDD and 2.68% on VSS (route 5: 2.72% and 2.68%, worst at the descriptor FIFO
macros), which leaves the chip grid 0.27% on VDD and 0.32% on VSS.

Memories and the set-up script
==============================

The block holds 24 macros of the new memory release: sixteen
``fakeram7_64x256``, four ``fakeregfile_64x64`` and four
``fakeregfile_32x46``. Their timing views are typical only. The kit has no
layout of any of the three shapes, so the block's GDS holds empty cells for
them. Merge their layout from the memory release when you stream out the
chip.

The set-up script ``tech_setup.sh`` builds the macro list from the installed
kit and removes ``fakeram7_256x256`` and ``fakeram_256x128``, which the
release withdraws, so that a netlist that instantiates a withdrawn shape
fails when it is read. Run it at the chip level too, as ``tech_setup.sh
KIT_FOLDER``, with ``FLOW_HOME`` or ``PLATFORM_DIR`` pointing at the
platform. It writes ``macros.mk`` and ``macros.tcl`` with the macro names and
their LEF and Liberty files.

Hand-off set
============

``make handoff`` writes the set into ``build/handoff/`` from the final
database of the build (``6_final.odb`` and ``6_final.gds``). It never runs the
flow and stops if either file is missing. Each corner is written in an
OpenROAD session of its own, because with both corners loaded the fast model
would get the slow clock-to-output delays. Name the run that made the
database with ``HANDOFF_SOURCE``. On route 1 the target took 15 minutes at 4
threads, most of it in the two extractions, and ``make handoff-trial`` then
read the set as the chip would in 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``rance_egr.gds``
     - the routed block, with empty cells for the memory macros
   * - ``rance_egr.lef``
     - the abstract: outline, signal pins, supply pins on M9 and
       obstructions over the whole outline on M1 to M9
   * - ``rance_egr_slow.lib``, ``rance_egr_fast.lib``
     - timing models at SS and FF from the routed, extracted block, written
       from the ``func`` constraints without port drivers
   * - ``rance_egr.v``
     - the final netlist with the scan chains, without physical-only cells
   * - ``rance_egr_slow.spef``, ``rance_egr_fast.spef``
     - parasitics extracted from the routed block
   * - ``rance_egr_func_slow.sdc``, ``rance_egr_func_fast.sdc``,
       ``rance_egr_shift_slow.sdc``, ``rance_egr_shift_fast.sdc``
     - constraints of each mode, with the port delays at the pins for each
       corner (see Port timing)
   * - ``pin_order.csv``
     - the edge, layer, position and order of every signal pin
   * - ``tech_setup.sh``
     - the memory set-up script
   * - ``rance_egr.limits.toml``
     - the specification's limits for sign-off
   * - ``README``
     - the manifest: every file with its size and checksum, the commit, the
       database and its checksum, the mean register clock arrival at each
       corner, and the estimates below

The views are estimates in these respects:

* The memory macros have typical views only. No port path of route 8 passes
  through a macro, so the models' arcs do not rest on them, but the block's
  internal timing does.
* ASAP7 has one set of extraction rules, so the two SPEF files differ only
  in their date line.
* The port delays of the SDC files follow the clock tree of the database.
* The timing models are optimistic against flat timing (see Port timing).
* Route 8 is not signed off. Inside the block its sign-off run misses hold
  at FF by 0.6 ps on one endpoint, 49 pins are over the slew limit at SS,
  and of the 2,494 port registers 28 are clocked more than 47.15 ps from
  their mean at SS and one at TT. The run record Route 8 gives the details.
