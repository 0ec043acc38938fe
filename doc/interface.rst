=======================
Interface specification
=======================

``rance_egr`` reads packets from the shared buffer and sends them in order on
four egress port buses. Its core side runs on ``clk`` (0.943 ns) and faces
the egress scheduler, the shared buffer with its link memory and write side,
and the four egress MAC pipelines. Its control side is an AHB-Lite slave on
``hclk`` (4.0 ns), asynchronous to ``clk``. This document gives what you can
see at the pins and registers, fully enough to verify the block from.

In the tables p is the egress port (0 to 3) and c the return channel (0 to
3). A budget is the largest delay outside the block, counted from the mean
clock arrival at the port registers. The smallest delay outside is 0 on every
port. Every output comes from a register.


Transfers
=========

The descriptor and port buses use valid and ready. A word is transferred at a
``clk`` edge at which both valid and ready are 1.

* Once ``tx{p}_valid`` is 1, it stays 1 with the same word and fields until
  the word is transferred. The MAC may hold ``tx{p}_ready`` at 0 for any
  time.
* The scheduler may lower ``desc{p}_valid`` or change ``desc{p}_data`` before
  a transfer. The block never depends on valid staying up.
* ``desc{p}_ready`` comes from a register and does not depend on
  ``desc{p}_valid`` in the same cycle.

The buffer request, return, link and write-progress interfaces have no
ready. The receiver takes a word in every cycle in which its valid is 1, and
for ``link_rsp_next`` in the fourth cycle after each request.


Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 0.943 ns (1.06 GHz)
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 4.0 ns (250 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 2.0 ns
     - fabric reset, active low, deasserted on an ``hclk`` edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - 4.0 ns in ``shift``
     - 1 while the chains shift, 0 in functional operation and capture. Scan
       enable of every scan flop and test enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``clk``, ``hclk``
     - 4.0 ns in ``shift``
     - input of chain i. Chain 15 holds the ``hclk`` flops.
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``clk``, ``hclk``
     - 4.0 ns in ``shift``
     - output of chain i

The scan chains are stitched in the layout, so ``scan_in`` is not read and
``scan_out`` is 0 in the RTL.

``scan_en`` must meet its budget against both clocks, because it reaches the
flops of chains 0 to 14 and the clock gates on ``clk``, and chain 15 and the
counter copy gate on ``hclk``.

``hclk`` may stop while ``clk`` runs. The core keeps the configuration of the
last transfer and the counter registers keep their last snapshot. Rules
counted in ``hclk`` cycles count its edges, so after a core reset the walkers
start no packet until ``hclk`` runs again.


Descriptors
===========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``desc{p}_valid``
     - in
     - 1
     - ``clk``
     - 470 ps
     - a descriptor is offered
   * - ``desc{p}_ready``
     - out
     - 1
     - ``clk``
     - 470 ps
     - the port's FIFO can take a descriptor. 0 during core reset.
   * - ``desc{p}_data``
     - in
     - 46
     - ``clk``
     - 470 ps
     - descriptor, laid out below

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 45:31
     - meta
     - sent to the MAC with the packet's start word
   * - 30
     - cut_through
     - 1 for a packet that may leave before its tail is stored
   * - 29:16
     - length
     - packet length L in bytes, 0 to 16,383. A length of 0 counts as one
       cell and marks the packet bad.
   * - 15:0
     - first_cell
     - pointer of the packet's first cell

A packet of L bytes has N = max(1, ceil(L / 128)) cells. Cell 0 is
``first_cell``, and cell k+1 is the link of cell k, read through the link
port. Each port holds at least 32 descriptors. A disabled port keeps
accepting descriptors until its FIFO is full.


Buffer reads
============

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``bufreq_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - a cell read is requested
   * - ``bufreq_cell``
     - out
     - 16
     - ``clk``
     - 425 ps
     - cell pointer. The bank is ``bufreq_cell[2:0]``.
   * - ``bufreq_tag``
     - out
     - 8
     - ``clk``
     - 425 ps
     - {port[1:0], sequence number[5:0]}, returned with every beat

The block sends at most one read per cycle. After a read to bank b in cycle t,
the next read to bank b is in cycle t+4 at the earliest, so the request has no
ready. Two reads of one port are never in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``bufret{c}_valid``
     - in
     - 1
     - ``clk``
     - 425 ps
     - a beat is on channel c
   * - ``bufret{c}_tag``
     - in
     - 8
     - ``clk``
     - 425 ps
     - the tag of the read, as sent
   * - ``bufret{c}_error``
     - in
     - 1
     - ``clk``
     - 425 ps
     - the beat's data is bad
   * - ``bufret{c}_data``
     - in
     - 256
     - ``clk``
     - 425 ps
     - beat c of the cell, bytes 32c to 32c+31

Channel c carries only beat c of every cell. The buffer's timing rules are in
the Integration notes, section Shared buffer. The block takes every beat, so
the return has no ready. A beat whose slot is not allocated is dropped and
counted in ``DROP_COUNT`` of the port in its tag.


Link reads
==========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``link_req_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
     - a link read is requested
   * - ``link_req_cell``
     - out
     - 16
     - ``clk``
     - 470 ps
     - the cell whose link is read
   * - ``link_rsp_next``
     - in
     - 16
     - ``clk``
     - 470 ps
     - the link of the cell requested four cycles earlier

A request in cycle q is answered in cycle q+4, and ``link_rsp_next`` is read
only in those cycles. The block makes at most one request per cycle. The
first cell of a packet needs no link read, and the last cell's link is never
read.

The link of every cell that is not its packet's last is read before the cell's
data. Its link request is on the pins at least two cycles before the cell's
read request on ``bufreq``. The buffer may therefore release a cell, and
reuse it for another packet, as soon as the cell's data read is on the pins.

Each port has two walk contexts, and the link port serves the ready contexts
round-robin in context order (contexts 0 and 1 of port 0, then those of port
1, and so on), resuming after the context of the last link read. A context
whose next link read is already allowed when its response arrives sends that
read in the next cycle, ahead of this order, so that one chain is walked at
one cell per five cycles. Such a read also counts as the last link read for
the round-robin order. After core reset the order starts at context 0 of port
0. Which of its contexts a walker gives a packet is free.


Write progress
==============

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``wrprog_valid``
     - in
     - 1
     - ``clk``
     - 470 ps
     - a progress word is sent
   * - ``wrprog_data``
     - in
     - 24
     - ``clk``
     - 470 ps
     - {port[23:22], count[21:0]}

The count is a running number, modulo 2^22, of the cells stored for
cut-through packets of that port. It restarts at 0 with the core reset. The
block reads a cell of a cut-through packet, or the link that leads past it,
only once the count shows the cell as stored, by the rules in the Rance-EGR
specification, section Cut-through gating. What the write side must keep is
given in the Integration notes, section Write side.


Port buses
==========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tx{p}_valid``
     - out
     - 1
     - ``clk``
     - 375 ps
     - a word is offered
   * - ``tx{p}_ready``
     - in
     - 1
     - ``clk``
     - 375 ps
     - the MAC takes the word
   * - ``tx{p}_data``
     - out
     - 256
     - ``clk``
     - 375 ps
     - one word of 32 bytes
   * - ``tx{p}_start``
     - out
     - 1
     - ``clk``
     - 375 ps
     - the packet's first word
   * - ``tx{p}_end``
     - out
     - 1
     - ``clk``
     - 375 ps
     - the packet's last word
   * - ``tx{p}_empty``
     - out
     - 5
     - ``clk``
     - 375 ps
     - unused bytes of the end word, 0 when ``end`` is 0
   * - ``tx{p}_error``
     - out
     - 1
     - ``clk``
     - 375 ps
     - the packet is bad, only with ``end``, 0 otherwise
   * - ``tx{p}_meta``
     - out
     - 15
     - ``clk``
     - 375 ps
     - the descriptor's meta, only with ``start``, 0 otherwise

A packet of L bytes is sent as W = max(1, ceil(L / 32)) words. Cell k of the
packet gives 4 words, except the last cell, which gives W - 4(N - 1) words
(1 to 4). Word j of cell k is the data returned on channel j for the read of
cell k, passed on unchanged, so the byte order within a word is the
buffer's.

* The words of port p leave in descriptor order, and the words of a cell in
  beat order 0, 1, 2, 3. A one-word packet has ``start`` and ``end`` on the
  same word.
* ``empty`` of the end word is (32 - L mod 32) mod 32 for L above 0.
* A packet with L = 0 is one word (word 0 of its first cell) with ``empty``
  0 and ``error`` 1.
* ``error`` is 1 when L is 0 or when any beat sent as a word of the packet
  had its error flag set. Beats past the end word are never sent, and their
  error flags are ignored.


AHB-Lite slave
==============

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 2.0 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 2.0 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 2.0 ns
     - transfer type. Only bit 1 is read.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 2.0 ns
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 2.0 ns
     - transfer size. Only 3'b010, a word, is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 2.0 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 2.0 ns
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 2.0 ns
     - the slave ends its data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 2.0 ns
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 2.0 ns
     - 1 for ERROR

AHB transfers
-------------

* An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
  ``ahb_htrans[1]`` are all 1. NONSEQ and SEQ transfers are treated alike.
* A word access, with ``ahb_hsize`` = 3'b010 and ``ahb_haddr[1:0]`` = 0, gets
  an OKAY response with no wait states.
* Any other size, or an unaligned address, gets a two-cycle ERROR response
  (``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with
  ``ahb_hresp`` 1), and a write does not take effect.
* Reads of unmapped words return 0. Writes to unmapped words and to
  read-only registers are ignored with an OKAY response.
* Bits that no field uses read as 0 and are ignored on writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 9 16 37

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``PORT_ENABLE``
     - RW
     - 0x0000000F
     - [p] enables port p
   * - 0x004
     - ``WEIGHT``
     - RW
     - 0x01010101
     - [8p+7:8p] weight of port p. A weight of 0 acts as 1.
   * - 0x100 + 0x10 p
     - ``PKT_COUNT_p``
     - RO
     - 0
     - [31:0] counter snapshot
   * - 0x104 + 0x10 p
     - ``CELL_COUNT_p``
     - RO
     - 0
     - [31:0] counter snapshot
   * - 0x108 + 0x10 p
     - ``DROP_COUNT_p``
     - RO
     - 0
     - [15:0] counter snapshot
   * - 0x10C + 0x10 p
     - ``ERROR_COUNT_p``
     - RO
     - 0
     - [15:0] counter snapshot

A disabled port starts no new packet. Weights set the shares of the issue
arbiter, which are defined in the Rance-EGR specification, section Prefetch
and arbitration. A write is in force in the core within 16 ``hclk`` cycles of
its data phase or, when a core reset meets that interval, within 16 ``hclk``
cycles of the end of the reset. From then on a port that it disables makes no first link or
buffer read of a packet, except of at most two packets that its walker had
already taken.

Counters
--------

The counters run in the core and are copied to the registers by snapshot.
Except in the first 16 ``hclk`` cycles after a reset of either domain, a
counter register read over AHB counts every event seen at the pins since the
last core reset and at least 16 ``hclk`` cycles before its address phase, and
none after it. Every counter wraps.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Counter
     - Width
     - Counts
   * - ``PKT_COUNT_p``
     - 32
     - packets whose end word was transferred on ``tx{p}``
   * - ``CELL_COUNT_p``
     - 32
     - cell reads issued for port p
   * - ``DROP_COUNT_p``
     - 16
     - return beats of port p dropped because their slot was not allocated
   * - ``ERROR_COUNT_p``
     - 16
     - packets transferred on ``tx{p}`` with ``error``

The core counters restart at 0 with the core reset and count nothing while it
lasts. The counter registers hold counts from before the core reset until the
first snapshot after it, and read 0 after the fabric reset until the next
snapshot.


Return latency
==============

A beat is next in order when, in the cycle in which it is on the ``bufret``
pins, every earlier word of its port has been transferred on the port bus in
that cycle or an earlier one, or is on the ``bufret`` pins in that same cycle. Its latency is the number
of cycles from that cycle to the cycle in which its word is transferred on the
port bus (``tx{p}_valid`` and ``tx{p}_ready`` both 1). It is measured only
where ``tx{p}_ready`` of its port is 1 in every cycle of that interval. Beats
past the end word of a packet are never transferred and are not measured.

The latency of a beat that is next in order is at most 7 cycles. The
testbench measures every beat that meets the definition.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A return beat and a read of the ring meet on one ring macro in one
       cycle
     - The write wins and the read waits a cycle, which delays the word being
       read. A beat that is next in order never takes this path. What this
       costs a port's rate is given in the Rance-EGR specification, section
       Reorder and retire.
   * - Beats of one port arrive on several channels in one cycle
     - All are taken. Channel c writes only macro c of the port, so up to
       four beats of one port, of one cell or of different cells, are written
       in the same cycle.
   * - A beat arrives for a slot that is not allocated
     - The beat is dropped and counted in ``DROP_COUNT`` of the port in its
       tag. Up to four beats of one port can be dropped in one cycle.
   * - Several walk contexts want the link port in one cycle
     - One request is sent per cycle, in the order given under Link reads.
   * - Several ports have an eligible candidate (bank free, port not chosen
       in the previous cycle)
     - The weighted round-robin of the arbiter chooses one port, and the
       port's oldest eligible candidate is issued.
   * - An AHB write and a counter snapshot
     - Counter registers are read-only, so the write is ignored. A read
       returns one whole snapshot of its counter. Two counters read one after
       the other may come from different snapshots.
   * - An AHB write and the load of a configuration transfer in the same
       ``hclk`` cycle
     - The transfer carries the old value and the next transfer the new one.
   * - An AHB read in the address phase that follows a write to the same
       register
     - The read returns the written value.
   * - A descriptor and a port disable
     - The disable takes effect at the next packet boundary. The walker takes
       no further descriptor, and a packet already taken is sent whole. The
       FIFO keeps accepting descriptors until it is full.
   * - A write-progress word and the gate of a cell
     - The gate uses the count one cycle late. The count only grows, so the
       delay holds a cell back for a cycle at most and never releases it
       early.
   * - A reset of either domain in the middle of traffic
     - See Resets below.


Resets
======

Core reset
----------

``rst_n`` reaches the core through a two-flop synchronizer, so the core reset
takes effect two or three ``clk`` edges after ``rst_n`` falls and ends two or
three edges after it rises. From the time it takes effect until it ends, the
core side accepts nothing.

* ``desc{p}_ready``, ``tx{p}_valid``, ``bufreq_valid`` and
  ``link_req_valid`` are 0.
* Return beats, link responses and write-progress words are dropped and not
  counted.

In the two or three cycles between the fall of ``rst_n`` and the core reset
taking effect, ``desc{p}_ready`` can still be 1 and descriptors can be
accepted. The reset discards them along with the descriptors in the FIFOs,
the reads outstanding and the packets in flight. A packet that was being sent on ``tx{p}`` stops without
its end word. After the reset the sequence numbers, the write-progress count
and the cut-through base restart at 0, and the counters at 0.

Inputs sent in the cycle after the third ``clk`` edge after ``rst_n`` rises
are taken. ``desc{p}_ready`` rises at the third or fourth edge. The AHB slave
works normally through a core reset, and its registers keep their values.
The first configuration transfer after the reset loads the registers once the
reset has ended, so it carries every write made before or during the reset.
The walkers start the first packet once that transfer has arrived, within 16
``hclk`` cycles of the end of the reset, and start no packet before it.

The minimum length of ``rst_n`` is 72 ``clk`` cycles, derived in the
Rance-EGR specification, section Reset lengths.

Fabric reset
------------

From the first ``hclk`` edge at which ``hresetn`` is low until it rises,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no address phase is taken. A
write whose data phase meets the reset does not take effect. The first
address phase in the first cycle after ``hresetn`` rises is taken.

The reset returns ``PORT_ENABLE`` and ``WEIGHT`` to their reset values. The
core goes on sending, and within 16 ``hclk`` cycles after ``hresetn`` rises it
runs with every port enabled and every weight 1. The counter registers read 0
until the first snapshot after the reset, which shows the running core counts.
The minimum length of ``hresetn`` is 2 ``hclk`` cycles.

Both resets together
--------------------

Both domains return to their reset values. The core side follows the rules of
the core reset, so its first packet starts under the reset configuration
unless the registers were written after ``hresetn`` rose.


Pin edges
=========

Every pin lies on an edge of the die, at the position that the pin order
file gives (Integration notes, section Pins). The edges face the neighbours
of the block: the shared buffer along the south edge, the egress MAC
pipelines along the north edge, and the scheduler and the fabric along the
west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Ports
     - Edge
     - Layer
   * - ``bufreq_*``, ``link_*``, ``wrprog_*``
     - south, under the control column
     - M5
   * - ``bufret{c}_*``
     - south, channel c in the middle of eighth c + 2 of the edge
     - M5
   * - ``clk``
     - south, at the middle of the edge between return channels 1 and 2
     - M5
   * - ``tx{p}_*``
     - north, above quarter p
     - M5
   * - ``desc{p}_*``
     - west, beside descriptor FIFO p, port 0 at the north
     - M4
   * - ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``, ``scan_*``
     - west
     - M4


Unread inputs
=============

This input bit has no use in the block and stays unread in the final
netlist. Every bit of ``ahb_hwdata`` is used by the register fields.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - Reason
   * - ``ahb_htrans[0]``
     - A word-only slave with no wait states treats SEQ and NONSEQ alike, so
       it needs only bit 1 to tell an active transfer from IDLE or BUSY.
