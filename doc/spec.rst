=======================
Rance-EGR specification
=======================

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s
shared-buffer switch. It takes packet descriptors from the egress scheduler,
reads each packet's cells out of the shared buffer, puts the returning data
back in order and hands it to four 200G egress MAC pipelines. The chip holds
64 instances, so each instance serves 800 Gb/s. The block is one flat level,
``rance_egr``, built in ASAP7 for a core clock ``clk`` of 1.06 GHz (0.943 ns)
with 24 SRAM macros of the new memory release.

The block issues one 128-byte cell read per cycle and retires one 256-bit word
per cycle on each of its four port buses. At 1.06 GHz one cell per cycle is
1.09 Tb/s of reads, and each port bus carries 271 Gb/s, 36% more than its
port. Line rate needs 800 Gb/s, which is 0.74 full cells per cycle. The goal
of 0.9 issues per cycle leaves the difference for partly filled end cells.

The ports, registers and the exact latency definition are given in the
Interface specification. The rules that the neighbouring blocks must keep are
given in the Integration notes.


Data flow
=========

A packet passes through seven steps.

Descriptor
   The egress scheduler sends one 46-bit descriptor per packet. It names the
   packet's first cell, its length in bytes, a cut-through flag and 15 bits of
   meta data for the MAC. Each port queues its descriptors in a 32-entry FIFO.

Walk
   The port's walker takes the descriptor and follows the packet's link list
   through the shared link-read port, one cell pointer per read. The first
   cell needs no link read. For a cut-through packet the walker also waits
   until the write side reports each cell as stored.

Allocation
   Once a cell pointer is known and the cell may be read, the cell gets the
   port's next sequence number, which is also its ring slot, and its cell
   table entry is written. The cell then waits in the port's prefetch
   entries as a candidate for issue.

Issue
   The issue arbiter sends one cell read per cycle to the buffer. It chooses
   a port by weighted round-robin among the candidates whose bank is free.
   The request carries the port and the sequence number as its tag.

Return
   The buffer returns every cell as four tagged beats of 32 bytes, beat c on
   return channel c, in any cycles and in any order.

Reorder
   Each beat is steered into its port's reorder ring, a 64-slot store indexed
   by sequence number, and its arrival is recorded.

Retire
   Each port sends its words in sequence order on its 256-bit port bus,
   marked with start, end, empty, error and meta.


Units
=====

Every unit below is one SystemVerilog module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Copies
     - Job
   * - ``egr_desc_fifo``
     - 4
     - Descriptor input register and queue on a two-port 32x46 macro
   * - ``egr_walker``
     - 4
     - Two walk contexts, sequence numbers, cell table entries, cut-through
       gating, window check
   * - ``egr_link_port``
     - 1
     - Shares the link-read port among the eight walk contexts and routes
       each response back
   * - ``egr_prefetch``
     - 4
     - ``PREFETCH_DEPTH`` cell candidates per port, in age order
   * - ``egr_issue_arb``
     - 1
     - Bank-busy state, weighted round-robin, one read per cycle
   * - ``egr_ret_in``
     - 1
     - Return input registers, tag decode, broadcast of the four channels
   * - ``egr_ring``
     - 4
     - Four 64x256 ring macros and the 64x64 cell table, write and read
       control
   * - ``egr_retire``
     - 4
     - Arrival and error bits, six word entries at four positions, read-ahead,
       two-entry output stage, slot freeing
   * - ``egr_ahb_regs``
     - 1
     - AHB-Lite slave on ``hclk`` with port enables, weights and counter
       registers
   * - ``egr_cfg_sync``
     - 1
     - Configuration handshake from ``hclk`` into ``clk``
   * - ``egr_count_sync``
     - 1
     - Counter snapshots from ``clk`` into ``hclk``
   * - ``egr_sync``, ``egr_reset_sync``, ``egr_clock_gate``
     - as needed
     - Two-flop synchronizer, reset synchronizer and clock gate wrappers
   * - ``egr_sram_64x256``, ``egr_rf_64x64``, ``egr_rf_32x46``
     - 16, 4, 4
     - Macro wrappers

The top level ``rance_egr`` has one parameter, ``PREFETCH_DEPTH``. It is 4 as
planned, and values from 2 to 6 are accepted.


Memories
========

The block uses three macro shapes of the new memory release, 24 macros in
all. Sizes are those of the kit's LEF views. The powers are the memory
release's figures for IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 8 14 10 16

   * - Macro
     - Ports
     - Size (um)
     - Count
     - Area (um2)
     - Power (mW)
     - Use
   * - ``fakeram7_64x256``
     - single port
     - 33.25 x 46.80
     - 16
     - 24,898
     - 2.0 each
     - ring data, four per port
   * - ``fakeregfile_64x64``
     - 1 read, 1 write
     - 8.36 x 28.00
     - 4
     - 936
     - 1.2 each
     - cell table, one per port
   * - ``fakeregfile_32x46``
     - 1 read, 1 write
     - 6.08 x 16.80
     - 4
     - 409
     - 0.6 each
     - descriptor FIFO, one per port
   * - Total
     -
     -
     - 24
     - 26,242
     - 39.2
     -

The release withdraws ``fakeram7_256x256`` and ``fakeram_256x128``, which the
first architecture had used for the rings. The rings are rebanked on the
64x256 shape at the same latency. The technology set-up script builds the
macro list from the installed kit and removes the two withdrawn shapes, so a
netlist that instantiates one fails when it is read.

The kit ships no usable simulation model for these three macros, so the
project keeps its own, each held to the macro's LEF pins and Liberty arcs.
They behave like the kit's single-port family. Read data changes on every
enabled clock, writes included, and is unknown when the macro is not enabled.
A register-file read of the address written at the same edge returns unknown
data. The design never relies on read data holding on a macro's pins, and
never reads a register-file entry in the cycle that it is written.

Ring data
   Port p owns four 64x256 macros. Beat b of every cell of port p lives in
   macro b at the address of the cell's sequence number. Return channel c
   feeds only macro c of each port, so a ring macro takes at most one write
   per cycle. A write never waits. A read that meets a write to the same
   macro in the same cycle waits a cycle. Read data is captured into a
   word-position register in the cycle after the read.

Cell table
   The walker writes a cell's entry when the cell is allocated. The retire
   unit reads the entries ahead into a two-entry queue that holds the
   entries of cells r and r+1 (see Reorder and retire). A read is started
   when the queue and the read in flight together hold fewer than two
   entries, and its data is captured in the next cycle. With one entry, the
   entry of cell r+1 is late when a group of beats that are next in order
   spans two cells. The read address is always an allocated cell, so it
   never meets the write of an allocation. The entry is laid out as
   follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - first, the cell is cell 0 of its packet
   * - 1
     - last, the cell is the packet's last cell
   * - 3:2
     - number of words of the cell, minus 1
   * - 8:4
     - empty bytes of the end word (last cell only, else 0)
   * - 23:9
     - meta (first cell only, else 0)
   * - 24
     - bad, the descriptor's length was 0
   * - 63:25
     - 0

Descriptor FIFO
   The descriptor inputs are registered before the FIFO macro, so no macro is
   a port register. The FIFO holds 32 descriptors besides its input register
   and output staging.

The macros' timing views are typical only. Every macro timing figure in this
specification (a clock-to-read-data delay of 218 ps, setup and hold of 50 ps)
is therefore an estimate.


Issue path
==========

Walk contexts and the link port
-------------------------------

Each walker runs two contexts, one for the current packet and one for the
next. A context follows one chain at one cell per five cycles. Its link
request is on the pins in cycle q, the next pointer comes back on
``link_rsp_next`` in cycle q+4, and the context's next request is on the pins
in cycle q+5. To reach five cycles the response is loaded from the pins
straight into the link request register in cycle q+4, when the context's next
link read is already allowed by registered state. Otherwise the context
arbitrates again in the normal way.

The second context walks the next packet while the first finishes its own, so
the next packet's first cells are known by the time the current packet's last
cell is allocated, and a packet boundary costs no walk time. The first cell of
every packet needs no link read. Within one packet a port is held to the chain
rate of 0.2 cells per cycle, a little below the 0.25 cells per cycle at which a
port retires full cells. Short packets make up the difference, and long
packets are the slow case described under Throughput.

The link port takes one request per cycle. Its order among the ready
contexts is given in the Interface specification, section Link reads.

Cut-through gating
------------------

Store-and-forward packets are stored whole before their descriptor is sent
and are never gated. For cut-through packets the walker follows the
write-progress stream. Each port keeps a 22-bit count, the last count received
on ``wrprog_data`` for that port, which is 0 after core reset. Each
cut-through packet has a 22-bit base. The base of the port's first cut-through
packet after core reset is 0, and every cut-through packet adds its cell
count N to the base of the port's next cut-through packet, modulo 2^22.
Store-and-forward packets do not move the base.

With d(k) = (count - base - k) modulo 2^22, the rules are:

* cell k of the packet may be allocated and issued once d(k) lies between 1
  and 2^21 - 1
* the link of cell k, which gives cell k+1, may be requested once d(k+1)
  lies between 1 and 2^21 - 1.

A cell that is not its packet's last is also allocated only after its own
link read has been granted, for stored and cut-through packets alike. The
buffer may release a cell once its data read is on the pins, and another
packet can then write a new link into it, so a link read after the data read
could follow a foreign chain. The walker counts, per context, the link reads
granted beyond the cell at its push index, and pushes a cell only while that
count is not 0 or the cell is the packet's last. The grant is registered
before the push, so the link request is on the pins no later than the push
and at least two cycles before the data read. For a cut-through packet, cell
k that is not the last therefore leaves only once cell k+1 is counted.

The window of half the count range makes the comparison correct across the
wrap of the count. The count can never run 2^21 cells ahead of a cell that
waits, because cell pointers have 16 bits and the buffer holds at most 65,536
cells. Because the count only grows, the gate flag may be registered one
cycle late without releasing a cell early. The gate is sound only if the write
side keeps the rules in the Integration notes, section Write side.

Window and allocation
---------------------

Sequence numbers are 6 bits per port. A cell is allocated when it is pushed
into the port's prefetch entries. It then gets the port's next sequence
number, and its cell table entry is written. Cells are allocated in packet
order and in cell order within a packet, so the numbers are consecutive
modulo 64. They restart at 0 after core reset.

A port holds at most 64 allocated cells, counted from allocation until the
slot is freed. The walker keeps a 7-bit allocation count ``tail``, and the
retire unit sends it ``retire_head``, a registered 7-bit count of the slots
freed so far. ``tail - retire_head`` modulo 128 is the number of allocated
cells, and allocation stalls while it is 64 or the prefetch entries are full.

A disabled port starts no new packet, because its walker takes no
descriptor from the FIFO. A packet already taken is walked, issued and retired
whole. After core reset the walkers take no descriptor until the first
configuration transfer has arrived from ``hclk``, so that a disabled port
cannot start a packet under the reset configuration.

Prefetch and arbitration
------------------------

Each port offers ``PREFETCH_DEPTH`` candidates in age order. An entry holds
the cell pointer (16 bits), the sequence number (6 bits) and the bank as a
one-hot vector of 8 bits, made from ``cell[2:0]`` when the entry is written.

The arbiter keeps a busy state for the eight buffer banks. A read to bank b
in cycle t makes b busy in cycles t+1, t+2 and t+3, so the next read to b is
in cycle t+4 at the earliest. A candidate is eligible when its bank is free and
its port was not chosen in the previous cycle. A port contends when it has an
eligible candidate.

The port is chosen by weighted round-robin on credits. Each port holds a
credit from 0 up to its weight, which is 0 after core reset. In a cycle with
contenders the arbiter ranks them by these keys, in this order:

#. a heavy port with a credit above 0 before any other
#. the larger credit
#. cyclic port order, starting at the port after that of the most recent read
   (port 0 after core reset).

The first contender in this order wins. It loses one credit if it has any,
and a read taken without credit costs nothing. Because no port is chosen in
two consecutive cycles, taking the largest credit first spends every credit of
a round while no port holds more than the others together plus one. No port is
then left alone with credit at the end of a round. A port takes a read without
credit only when no port with credit is eligible, because their candidates
wait for busy banks or they were chosen in the previous cycle. The read would
otherwise be lost. It is not charged, because a debt would be repaid at the
port's own weight per round and would hold a port of small weight back long
after the blocking that caused it.

A port with a candidate in its prefetch entries is heavy when its weight is at
least the sum of the weights of the other ports with one. A port without a
candidate is not heavy. The heavy ports are decided at the end of every cycle
from the ports holding a candidate in it, and the next cycle's choice and
refill use them. A port whose backlog starts after the others', or whose
prefetch entries were empty at the last refill, is therefore heavy from the
cycle after its first candidate. A heavy port can take at most every other
read, so its remaining credit would only hand the reads between its own to
ports without credit.

The credits are refilled at the end of a cycle when no port with a candidate
in its prefetch entries, other than a heavy port, still has a credit above 0,
or when a weight differs from the one in force since the last refill. At a
refill every port's credit is set to its weight, where a weight of 0 acts as
1, so an idle port never saves more than its weight. The choice in the next
cycle uses the refilled credits. A weight written over AHB takes effect at the refill that its arrival
in the core starts.

While every weight is below the sum of the others, backlogged ports receive
reads in proportion to their weights, except that a read that no port with
credit can take goes to a port without credit, on top of its share. A heavy
port is held to about half of the reads, and the other ports share the
remaining half in proportion to their weights. With only some ports
backlogged, the same rules apply to the weights of those ports. A heavy port
misses its turn when all its candidates wait for busy banks, so it falls a
little short of half (about 0.01 at ``PREFETCH_DEPTH`` = 4 and 0.05 at depth
2). No backlogged port is starved.

The arbiter unit testbench (``issue_tb``) measures the shares with backlogged
ports over 20,000 cycles and checks them against the limits below, at
``PREFETCH_DEPTH`` = 2, 4 and 6. Shares are counted over the reads charged to
credit. A round is the sum of the weights of the backlogged ports, in which a
port held to half counts as the other ports together. A wait is counted in
cycles without a read of the port between two of its reads. The testbench
also drains every port, starts ports 1 to 3 and then port 0 with a weight of
255 against weights of 1 (or of 0) 100 or 2 cycles later, and measures over
4,000 cycles from port 0's start.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Limit
   * - Share, weights in proportion
     - within 0.01, besides the reads taken when no port with credit can take
       one
   * - Share, one port held to half
     - within 0.025 (0.07 at ``PREFETCH_DEPTH`` = 2)
   * - Longest wait of a backlogged port
     - 8 rounds + 16 cycles
   * - Lowest credit of any port
     - not below -4 rounds

The table gives the shares of the ``issue_depth4`` unit test
(``PREFETCH_DEPTH`` = 4, candidate banks drawn at random from all eight unless
the row says two banks per port, which are banks 2p and 2p+1 in turn). The
credit never falls below 0 in any row. The last column counts the reads taken
without credit in the window.

.. list-table::
   :header-rows: 1
   :widths: 24 20 26 14 16

   * - Weights, ports 0 to 3
     - Expected shares
     - Measured shares
     - Longest wait (cycles)
     - Reads without credit
   * - 1, 1, 1, 1
     - 0.25 each
     - 0.2500, 0.2500, 0.2500, 0.2500
     - 7
     - 185
   * - 0, 0, 0, 0
     - 0.25 each
     - 0.2501, 0.2500, 0.2500, 0.2499
     - 9
     - 231
   * - 4, 3, 2, 1
     - 0.4, 0.3, 0.2, 0.1
     - 0.4000, 0.3000, 0.2000, 0.1000
     - 19
     - 113
   * - 1, 2, 3, 4
     - 0.1, 0.2, 0.3, 0.4
     - 0.1000, 0.2000, 0.3000, 0.4000
     - 15
     - 98
   * - 2, 1, 1, 1
     - 0.4, 0.2, 0.2, 0.2
     - 0.4000, 0.2000, 0.2000, 0.2000
     - 11
     - 168
   * - 0, 2, 1, 0
     - 0.2, 0.4, 0.2, 0.2
     - 0.2000, 0.4000, 0.2000, 0.2000
     - 9
     - 174
   * - 3, 3, 1, 1
     - 0.375, 0.375, 0.125, 0.125
     - 0.3750, 0.3751, 0.1250, 0.1250
     - 14
     - 115
   * - 7, 1, 1, 1
     - 0.5, 0.167, 0.167, 0.167
     - 0.4961, 0.1680, 0.1680, 0.1680
     - 15
     - 150
   * - 1, 7, 1, 1
     - 0.167, 0.5, 0.167, 0.167
     - 0.1682, 0.4953, 0.1683, 0.1683
     - 16
     - 120
   * - 1, 1, 1, 7
     - 0.167, 0.167, 0.167, 0.5
     - 0.1683, 0.1683, 0.1683, 0.4950
     - 17
     - 123
   * - 255, 1, 1, 1
     - 0.5, 0.167, 0.167, 0.167
     - 0.4958, 0.1681, 0.1681, 0.1681
     - 15
     - 115
   * - 15, 1, 7, 3
     - 0.5, 0.045, 0.318, 0.136
     - 0.4932, 0.0461, 0.3225, 0.1382
     - 36
     - 62
   * - 1, 10, 10, 10
     - 0.032, 0.323, 0.323, 0.323
     - 0.0322, 0.3226, 0.3226, 0.3226
     - 58
     - 24
   * - 1, 8, 8, 8
     - 0.04, 0.32, 0.32, 0.32
     - 0.0400, 0.3199, 0.3200, 0.3200
     - 45
     - 52
   * - 1, 255, 255, 255
     - 0.0013, 0.333, 0.333, 0.333
     - 0.0013, 0.3329, 0.3328, 0.3330
     - 1,499
     - 10
   * - 255, 255, 1, 1 (10,000 cycles)
     - 0.498, 0.498, 0.002, 0.002
     - 0.4980, 0.4981, 0.0020, 0.0020
     - 696
     - 266
   * - 1, 10, 10, 10 on two banks per port
     - 0.032, 0.323, 0.323, 0.323
     - 0.0323, 0.3226, 0.3226, 0.3226
     - 30
     - 0
   * - 255, 255, 1, 1 on two banks per port
     - 0.498, 0.498, 0.002, 0.002
     - 0.4980, 0.4980, 0.0019, 0.0019
     - 511
     - 0
   * - 7, 1, 1, 1, written over 1, 1, 1, 7 while backlogged
     - 0.5, 0.167, 0.167, 0.167
     - 0.4953, 0.1683, 0.1682, 0.1683
     - 21
     - 114
   * - 1, 2, 3, 4, written over 7, 1, 1, 1 while backlogged
     - 0.1, 0.2, 0.3, 0.4
     - 0.1000, 0.2000, 0.3000, 0.4000
     - 15
     - 123
   * - 1, 1, 1, 1, written over 1, 255, 255, 255 while backlogged, from 300 cycles after the write (10,000 cycles)
     - 0.25 each
     - 0.2499, 0.2501, 0.2499, 0.2501
     - 8
     - 90
   * - 1, 1, 1, 1, written over 255, 255, 1, 1 while backlogged, from 300 cycles after the write (10,000 cycles)
     - 0.25 each
     - 0.2499, 0.2500, 0.2500, 0.2500
     - 9
     - 128
   * - 7, 1 with ports 2 and 3 idle
     - 0.5, 0.5
     - 0.5072, 0.4928
     - 18
     - 2
   * - 255, 1, 1, 1, port 0 from 100 cycles after ports 1 to 3 (4,000 cycles)
     - 0.5, 0.167, 0.167, 0.167
     - 0.4923, 0.1692, 0.1692, 0.1692
     - 11
     - 17
   * - 255, 1, 1, 1, port 0 from 2 cycles after ports 1 to 3 (4,000 cycles)
     - 0.5, 0.167, 0.167, 0.167
     - 0.4931, 0.1691, 0.1689, 0.1689
     - 10
     - 14
   * - 255, 0, 0, 0, port 0 from 2 cycles after ports 1 to 3 (4,000 cycles)
     - 0.5, 0.167, 0.167, 0.167
     - 0.4955, 0.1682, 0.1682, 0.1682
     - 9
     - 27

In the top-level testbench (``test=registers``) every port reads single-word
store-and-forward cells from two banks of its own. With each beat returned 2
to 3 cycles after its request, every weight set of the run, among them
1, 10, 10, 10, 255, 255, 1, 1, 7, 1, 1, 1 and 1, 7, 1, 1, gets exactly its
shares. With returns of 2 to 64 cycles every weight set of the run, among them
7, 1, 1, 1 and 255, 255, 1, 1, gets its shares within its limit.

The oldest eligible candidate of the chosen port is issued through the
registered ``bufreq_valid``, ``bufreq_cell`` and ``bufreq_tag``. The rank of the
ports is computed from the credit registers and the port of the last read,
beside the bank eligibility, and the choice and the busy update must close in
one cycle.

A port needs only one cell in four, so the rule against choosing a port twice
in a row costs no issue rate. It keeps the return bursts of one port short,
which protects the latency bound.


Return path
===========

Pipeline
--------

A beat that is next in order passes the return path in the edges below,
counted from cycle i, in which the beat is on the ``bufret{c}`` pins.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Stage
     - Place
   * - i+1
     - Return input register (``egr_ret_in``, gated per channel on valid),
       tag decoded, broadcast to the four rings
     - south band, middle of the ring region
   * - i+2
     - Macro c of port p written at the sequence number, arrival bit and
       error bit of the beat set. If position register c is free and waits
       for this beat, the beat is loaded into it too.
     - port quarter, channel
   * - i+3
     - First entry of the output stage loaded from the position register of
       the next word
     - north band, above the channel
   * - i+4
     - Word transferred on ``tx{p}`` if ``tx{p}_ready`` is 1
     - north edge

Reorder and retire
------------------

The retire unit of each port keeps a cursor (r, w), the sequence number r of
the cell being sent and the index w of its next word. Each port has word
positions 0 to 3 at the north end of its channel. Positions 0 and 1 have two
256-bit entries each, and positions 2 and 3 one, so a port holds six words
ready. Every entry has an error bit, a valid bit and the distance of its cell
from the cursor (0, 1 or 2). A free entry whose search would reach the cell
at distance 3 waits for nothing until the cursor moves. The entries of
position b hold word b of the
next cells that have a word b, in cell order. An entry is free when it holds
no word and waits for none, and also in the cycle in which its word goes to
the output stage. A free entry waits for the first cell that the cell table
does not show to end before word b, counted from the cell after the last one
that the position keeps (the cell of its other entry, or its own cell when
its word is leaving), or from cell r when the position is empty and word b of
r has not left. A cell whose table entry has not been read yet is taken to
have a word b.

The second entry is needed because a packet's words restart at position 0.
Back-to-back 129-byte packets have five words each, at positions 0, 1, 2, 3
and 0, so position 0 sends in cycles 0, 4 and 5. A single entry whose word
leaves in cycle 4 is read from the macro in cycle 4, captured in cycle 5 and
sent in cycle 6, a cycle late for every packet. Packets of 161 to 192 bytes
meet the same limit at positions 0 and 1. With the second entry the word of
the cell after next is read while the first entry still waits to be sent.
Positions 2 and 3 send at most once in three cycles. Their single entry is
read again in the cycle its word leaves, and its next word is due three
cycles later at the earliest, so one write of the port to the macro in that
cycle delays the read without delaying the word.

An entry waits for its cell only while that cell is allocated, between the
head and the tail. Otherwise it waits for nothing and takes neither a
broadcast beat nor a macro read. The guard is needed when the window is full,
because the slot of t_b then still belongs to the head cell, which has left
but can still wait for a late beat past its end. Without the guard the
position would load that stale word as a word of the new cell.

A free entry of position b is loaded in one of two ways. A position takes at
most one broadcast load and one ring read per cycle, so the two entries of
position 0 or 1 can be filled at the same edge, one by the broadcast and the
other by the capture of the previous cycle's read.

* From the broadcast, when channel b carries beat b of the cell that the
  entry waits for and the entry is free.
* Otherwise from macro b at that cell's address, when the arrival bit of the
  beat is set, the entry is free and no read of the position is pending. The
  read is made only in a cycle in which channel b writes no beat of port p,
  and the read data is captured in the next cycle, never later.

A beat that is next in order therefore never takes the ring path. Error bits
follow their word. A word loaded from the broadcast takes the beat's own
error flag, and a word read from the macro takes the error bit stored with
its beat.

When an entry of position w that holds cell r is valid and the output stage
has room, the word goes to the output stage with its start, end, empty and
meta fields from the cell table entry of cell r and with the packet's error
so far. When the last word of cell r leaves, the cursor moves to (r+1, 0) and
every entry's distance falls by one. Entries that still hold cell r then
hold or wait for beats past the end of the cell, so they are cleared at that
edge and any read pending for them is cancelled. An entry whose cell the cell
table shows to end before its word is cleared the same way. The clear wins
over a broadcast load or a read capture at the same edge.

With ``tx{p}_ready`` high and the beats already in the ring, a port sends one
word every cycle with no gap between packets at every packet length, and
single-word packets from the broadcast at 0.5 cells per cycle.

A port alone gets at most one read in two cycles, its issue rate. That is 0.5
words per cycle with one-word cells and, with longer cells, at least the one
word per cycle that the port bus carries. The top-level run
``test=port_rate`` sends stored packets on port 0 alone with ``tx0_ready``
high and measures the words per cycle on ``tx0`` between two end words. The
first belongs to one of the 16 packets after the first 96 cells, which leaves
start-up out, and the last to a packet at least 320 cells later. Of these
pairs the one is taken whose lags (cycles from the read of the packet's last
cell to its end word) differ least, the last never below the first, so the
reorder delay at the two ends never raises the figure. When no such pair
exists, the run fails the case and gives the figure from the first of the 16
packets over the first span. The run fails a case below its issue rate, and
from 33 bytes a case below 200G line rate, (L + 20) x 8 / 200 ns per packet
of L bytes. The return-path unit testbench (tests/unit/return_path_tb.sv)
measures the same cases, and also returns of 2 to 6 cycles, with one read in
two cycles. Because ``test=port_rate`` fails on the delays that vary, the
cases at constant delays of 2 and 30 cycles also run where every case has to
pass: at the end of ``test=latency``, and alone in the unit test
``return_path_constant``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 21 21

   * - Packets (bytes)
     - Issue rate
     - Returns of 2 to 64 cycles, random
     - Returns of 2 cycles
     - Returns of 30 cycles
   * - 1 to 32
     - 0.5
     - 0.5000
     - 0.5000
     - 0.5000
   * - 33 to 64
     - 1.0
     - 0.8359
     - 1.0000
     - 1.0000
   * - 65 to 96
     - 1.0
     - 0.9249
     - 1.0000
     - 1.0000
   * - 65
     - 1.0
     - 0.9229
     - 1.0000
     - 1.0000
   * - 97 to 128
     - 1.0
     - 0.9856
     - 1.0000
     - 1.0000
   * - 129 to 192
     - 1.0
     - 0.9382
     - 1.0000
     - 1.0000

200G line rate is held at every length from 64 bytes. One-word cells hold the issue
rate at every return delay, and so does every length at a constant delay. With
returns that vary from beat to beat, cells of two words or more fall short of
the issue rate, and ``test=port_rate`` fails those five cases. At
returns of 2 to 6 cycles the unit test measures 0.90 to 0.98 for four of them.
The cause is the single port of the ring macro. A word whose beat arrives
before its entry is free costs its macro a write and a read, and the read
waits for every write of a beat of the port to that macro. With two-word cells
at one word per cycle, macros 0 and 1 each need a write and a read in every
cycle, so every read that waits costs the port a cycle. Longer cells leave the
macros cycles to spare, but the single entry of position 2 or 3 has one cycle
of margin, so two writes in a row to its macro still leave a gap on the bus.

The limit is kept because removing it takes more area than the outline
leaves. The outline is fixed from 52% starting utilization, and the
floorplan check holds the placed netlist within 2 points of it (51.7% for route 8's netlist).
A held register of one beat beside each ring macro, written in a cycle
without a read so that a read waits only for a burst of the port's beats,
and a second entry at positions 2 and 3 bring four ports with four-word
cells to one read and four words per cycle, and one port alone to one word
per cycle with four-word cells. Moving the words of every other two-word
cell into macros 2 and 3, which such a cell leaves unused, brings 33 to 64
bytes to 1.0000. Cells of three, five and six words still fall short
(0.9892, 0.9856 and 0.9872 at 65 to 96, 65 and 129 to 192 bytes). That
netlist has 113,084 cells and starts at 57.1% utilization of the outline
(runs/ring_held.rst, runs/ring_moved.rst).

The output stage is a two-entry skid buffer, so ``tx{p}_ready`` goes only into
a register.

Slots are freed in sequence order. The head pointer (7 bits) advances past
slot s once all four beats of s have arrived and all its words have passed
to the output stage. The decision is registered a cycle ahead from the next
head, the arrival bits and this cycle's beats, and a one-hot copy of the head
slot gives the 64-bit mask that clears the slot's bits, so the free path
starts at flops. The arrival and error bits of the slot are cleared when it is freed. Because the
buffer returns all four beats of every read, beats past a packet's end also
arrive before their slot is reused. A beat whose slot is not allocated is
dropped and counted.

The error of a packet is the bad flag of its descriptor joined with the error
flags of the beats that are sent as its words. Error flags of beats past the
end word are ignored.

The seven-cycle bound
---------------------

The return latency and the bound of seven cycles are defined in the
Interface specification, section Return latency. The pipeline above sets the
expected values.

* A single beat that is next in order is in the return input register at edge
  i+1, in its position register at i+2 and in the output register at i+3. It
  is on the port bus in cycle i+3, so its latency is 3.
* When a whole cell arrives in one cycle and its beat 0 is next in order,
  all four beats count as next in order. Their words leave one per cycle in
  cycles i+3 to i+6, so the last beat's latency is 6.

In general a beat that is next in order is transferred within 3 + k cycles,
where k is the number of earlier words of its port on the ``bufret`` pins in
the same cycle (0 to 3). The testbench can check every such beat against
3 + k as well as against 7.

The remaining cycle of margin is for one repeater register in the broadcast,
which is not planned because the broadcast has an estimated slack of about
400 ps (see Timing). Two repeaters would break the bound. The testbench prints
the largest latency that it measures as ``FIGURE return_latency``. Over the
twelve runs of the sign-off bench check the largest is 6, and 3 for a single
beat.


Throughput
==========

The sustained issue rate is measured on a uniform random bank workload, the
bench run ``test=workload``:

* all four ports enabled with weight 1 and backlogged, so that no
  descriptor FIFO runs empty
* store-and-forward packets of a length uniform from 1 to 1024 bytes
* random distinct cell pointers, so the banks are uniform
* a random return delay from 2 to 64 cycles for every beat
* ``tx{p}_ready`` always 1.

The issue rate is the number of cycles with ``bufreq_valid`` high divided by
the number of cycles, over a window that starts after warm-up at cycle 1000.
The run prints it as ``FIGURE issue_rate``.

Bank conflicts cost little. Three banks are busy at any time, and with
``PREFETCH_DEPTH`` = 4 the three ports that may be chosen offer twelve
candidates. All twelve land on busy banks with a probability of (3/8)^12,
about 8e-6. The rate is therefore set by the supply of candidates from the
walkers, the shared link port and the 64-cell window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Figure
     - Run
     - Goal
     - Measured
   * - issue rate, ``PREFETCH_DEPTH`` = 4
     - ``test=workload``
     - at least 0.9
     - 0.984
   * - issue rate, maximum-length packets
     - ``test=max_length``
     - stated, no goal
     - 0.805

Four ports backlogged with one-cell packets of four words need one read and
four words in every cycle, a word per port. The last case of the bench run
``test=port_rate`` sends one-cell packets of 97 to 128 bytes on all four
ports, on random banks, with returns of 2 to 64 cycles and every
``tx{p}_ready`` at 1. It counts the reads and the words over 20,000 cycles
after 40,000, long enough for the 64-cell windows to fill if the words leave
too slowly, and prints them as ``FIGURE four_port_reads`` and
``FIGURE four_port_words``. The case fails when more than 2 reads are lost,
since a read lost to busy banks is never made up and at depth 4 such a cycle
is expected about 0.16 times in the span. It also fails on any cycle in which
a port sends no word although the beat of its next word has been on the
return pins for 8 cycles or more, one past the seven-cycle bound, because
that word was in the block and only the retire path held it back. The
return-path unit test runs the same case alone with ``+full``
(``return_path_full``), with one read per cycle in turn and no banks, over
4,000 cycles after 2,000, at returns of 2 to 64, 2 to 6, 2 and 30 cycles,
and requires one read per cycle and no gap with the next word in the block.

Both fail at returns of 2 to 64 cycles. The bench case (seed 12,
``PREFETCH_DEPTH`` = 4) gives 0.9980 reads and 3.9842 words per cycle with
315 cycles in which a port waited for a word already in the block, and the
unit test 3.9903 words per cycle with 39 such cycles. The cause is the ring
read that waits for every write of the port's beats to its macro (Reorder
and retire). With returns of 2 to 6, 2 and 30 cycles the unit test gives
4.0000.

One port alone holds 200G at every length from 64 bytes (see Reorder and
retire for the measured rates). The four ports hold it together only while
their packets need at most one read per cycle in all, 4N reads for packets of
N cells in (L + 20) x 8 / 200 ns, which excludes for example 64 to 74 and 129
to 168 bytes.

Packets of the maximum length, 16,383 bytes or 128 cells, are the slow case.
Sequence numbers are allocated in packet order, so the second context can
only read ahead the first cells of the next packet. For almost all of every
packet the port walks one chain at one cell per five cycles, and with such
packets on all four ports the rate is close to 4 x 0.2 = 0.8 issues per
cycle. The run ``test=max_length`` sends them on all four ports and prints
``FIGURE issue_rate_max_length``. No limit applies to this figure.


Clocks and resets
=================

Clock domains
-------------

``clk`` (0.943 ns) drives everything except the AHB slave, which runs on the
fabric clock ``hclk`` (4.0 ns, 250 MHz). The two clocks are asynchronous.
Three things cross between them, and nothing else does.

* The configuration (36 bits, four port enables and four 8-bit weights)
  crosses from ``hclk`` to ``clk`` by a four-phase request and acknowledge
  handshake over held data.
* The counters (384 bits) cross from ``clk`` to ``hclk`` as snapshots, by the
  same handshake in the other direction.
* ``rst_n`` enters the core through a two-flop reset synchronizer.

Every request and acknowledge passes a two-flop ``egr_sync``.

Configuration transfer
----------------------

The ``hclk`` side loads the held register from the AHB registers and raises
its request. The core side captures the held data when its synchronized
request is 1 and its acknowledge is 0, then raises the acknowledge and sets
``cfg_valid``. The ``hclk`` side lowers the request when it sees the
acknowledge, the core lowers the acknowledge when it sees the request fall,
and the ``hclk`` side then reloads the held register and raises the request
again. Transfers repeat without end. The held data never changes while the
request is up.

One transfer takes about six ``hclk`` cycles. Each crossing of the request
into ``clk`` takes up to three ``clk`` cycles (2.8 ns, within one ``hclk``
cycle), and each crossing of the acknowledge into ``hclk`` takes up to three
``hclk`` edges. A write that just misses a load of the held register is
carried by the next transfer, about seven ``hclk`` cycles after its data phase.
A write, or the end of a reset of either domain, is in force in the core
within 16 ``hclk`` cycles (64 ns). About eight are needed, and the rest is
margin.

A counter snapshot follows the same scheme. The ``hclk`` side raises the
request, the core copies all counters at one edge into a held snapshot
register and raises its acknowledge, and the ``hclk`` side copies the snapshot
into the counter registers and lowers the request. A counter register
therefore shows a core count that is at most 16 ``hclk`` cycles old.

Reset of the core alone
-----------------------

``rst_n`` is an asynchronous input, and its assertion and release both pass
the two synchronizer flops. All flops use synchronous reset, because the
kit's scan flops have no asynchronous reset, so ``clk`` must run during the
reset. The core reset clears the core state, sets the counters to 0, and
returns the core copy of the configuration to its reset values with
``cfg_valid`` at 0.

The ``hclk`` side is not reset. The AHB registers keep their values and AHB
accesses go on with no wait states, so you can write the configuration during
the reset. The core reset sets the configuration acknowledge and its request
synchronizer to 1, the state after a capture. The ``hclk`` side sees the
acknowledge and lowers its request, and the core lowers the acknowledge only
once it has seen the request low after the reset. The ``hclk`` side then loads
the held register from the AHB registers and raises the request. The first
capture after the reset therefore carries every write made before or during
the reset, never held data from before it, and is in force within 16 ``hclk``
cycles of the end of the reset (about four are needed). The walkers start no
packet before that. If ``hclk`` is stopped, its request can still be up when
the reset ends, and the core takes nothing until ``hclk`` runs again.

The snapshot handshake is reset in the same way. Its acknowledge and request
synchronizer are set to 1, so the core takes no snapshot until the ``hclk``
side has seen the acknowledge high, copied the snapshot register and lowered
its request. The snapshot register has no reset and is not loaded during the
reset, so that copy is the last snapshot taken before the reset. Because a
reset never lowers the acknowledge, it cannot leave a one-cycle acknowledge
behind that opens the copy gate while the core captures again, even if
``hclk`` stops and restarts around the reset. The first snapshot after the
reset carries the restarted counts and is in the counter registers within 16
``hclk`` cycles of the end of the reset (about seven are needed).

The port behaviour during and after the reset is given in the Interface
specification, section Resets.

Reset of the fabric side alone
------------------------------

``hresetn`` is deasserted on an ``hclk`` edge, as AHB requires, so it is used
directly as a synchronous reset of the ``hclk`` domain, without a synchronizer,
and the first address phase after it is captured. It returns the AHB
registers to their reset values (all ports enabled, every weight 1), clears
the counter registers and lowers both handshake requests.

The core is not reset. It keeps its copy of the configuration and goes on
counting. The next transfer carries the reset values, so every port is
enabled with weight 1 within 16 ``hclk`` cycles after ``hresetn`` rises. The
counter registers read 0 until the first snapshot after the reset, which
shows the running core counts.

The held register of the configuration has no reset, so a fabric reset never
changes it under a capture in the core. If the reset cuts a transfer, the core
takes either the whole programmed configuration or nothing, and the next
transfer carries the reset values. The synchronizer of the acknowledge on the
``hclk`` side resets to 1, so after the reset the request waits until the
core's acknowledge is seen low, and no transfer starts out of step.

Both resets together return every register of both domains to its reset
value. The first transfer after both are released carries the reset values,
unless the registers were written after ``hresetn`` rose.

Reset lengths
-------------

``rst_n`` must stay low for at least 72 ``clk`` cycles. The length must cover
the buffer's longest return time R = 64 cycles, given in the Integration
notes, section Shared buffer, so that every beat of a read issued before the
reset arrives while the core is still in reset and is dropped. Otherwise an
old beat could land in the slot of a new cell with the same sequence number.

Let e0 be the first ``clk`` edge at which ``rst_n`` is sampled low and e1 the
first at which it is sampled high again. The synchronizer output falls at
edge e0+1, so the core flops are first reset at edge e0+2. The last read can
be loaded into the request register at edge e0+1 and is on the pins in the
cycle after it. Its last beat is on the pins at most R cycles later, and is
captured at edge e0+2+R at the latest. The synchronizer output rises at edge
e1+1, so the return input register is still reset at that edge and drops
every beat captured up to it. The condition is e0+1+R <= e1, so ``rst_n``
must be low for at least R + 1 = 65 cycles. The specification asks for 72,
which leaves seven cycles of margin.

``hresetn`` must stay low for at least 2 ``hclk`` cycles. It has no
synchronizer, so one edge with ``hresetn`` low resets every ``hclk`` register
and lowers both handshake requests. The core sees a request fall within three
``clk`` edges and lowers its acknowledge at the fourth, 3.8 ns later and
before the second ``hclk`` edge of the reset. With two cycles the ``hclk``
side therefore leaves reset with both acknowledges already low, and its first
transfers start at once, unless the core is in reset too. A shorter reset
would only delay them, because the acknowledge synchronizers reset to 1.

The handshakes set no bound of their own on either length. During a core
reset of 72 cycles the ``hclk`` side sees both acknowledges within four
``hclk`` cycles and lowers both requests, so the first transfers after the
reset are not delayed.


Protocol models
===============

Two Murphi models in model/murphi check the return path, the reorder ring,
the core reset and the cut-through gate at small sizes. ``make model`` runs
them with rumur. They are not part of the test command.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Model
     - Size
     - States
     - Time
   * - ``egr_messages.m``
     - 1 port, 2 slots, 4 beats, packets of 1 or 2 cells, last cell of 1 or
       4 words, write-progress count modulo 4, return time R of 2 steps, one
       core reset per run
     - 2,747,075
     - 140 s
   * - ``egr_ring_pipeline.m``
     - 1 port, 2 slots, 3 beats, cells of 1 to 3 words
     - 381,704
     - 206 s

The message model treats every event of the protocol as a message of its own.
The pipeline model steps the ring and retire logic of one port cycle by
cycle. A 4-beat version of the pipeline model, run outside ``make`` without
the liveness check, reached 6,382,456 states in 41 minutes and found no
error.

The models settled the following rules, each stated in its section.

* A word position waits for its target cell only while that cell is
  allocated (Reorder and retire). The rule without the guard loaded a stale
  word when the window was full.
* The cell-table read-ahead holds the entries of cells r and r+1 (Memories).
* A beat that is next in order is transferred within 3 + k cycles (The
  seven-cycle bound).
* The clear of positions past the end word wins over a load at the same
  edge, a macro read is made only in a cycle with no write from its port and
  is captured in the next cycle, and error bits follow their word (Reorder
  and retire).
* ``rst_n`` must be low for at least R + 1 = 65 cycles (Reset lengths).
* The write side never runs 2^21 or more cells ahead of the gate, and every
  cut-through packet that it counts reaches the walker as a descriptor, in
  order (Integration notes, section Write side).

The models leave out the other ports, the descriptor FIFO, the link port and
the arbiter, more than one core reset, the fabric reset and the clock-domain
crossings. The message model has no last cells of 2 or 3 words, and the
pipeline model run by ``make`` has no fourth channel. These are left to the
testbenches.


Clock gating and scan
=====================

Clock gates are ``ICGx*`` cells behind the ``egr_clock_gate`` wrapper, with
their test enable on ``scan_en``. They gate the return input registers of
each channel (enabled by the channel's valid), the output stage of each port,
the prefetch entries and the counters (enabled on an increment). Together
these hold about 4,200 of the core's flops.

Every flop is scanned. Project scripts on the database swap the flops for
scan flops after the floorplan (flow/scan_swap.tcl) and stitch 16 chains by
location before detailed placement (flow/scan_stitch.tcl), from
``scan_in[i]`` to ``scan_out[i]``. The 498 ``hclk`` flops (the AHB
registers, the counter registers and the held configuration) form chain 15
alone, so that no chain crosses between the two clock domains. The 16,480
``clk`` flops are split into the 15 chains 0 to 14 of 1,098 or 1,099 flops.
The core is cut into 15 horizontal bands of equal flop count, and each chain
runs east along its band and back west, so both of its ends lie near the
scan pins on the west edge. No chain ends within three flops of a
synchronizer's first stage. The scan flops of ASAP7 have only an inverted
output, so the data is inverted at every flop of a chain. A chain of 1,099
flops shifts in 11 us at the shift clock of 100 MHz.

Once the clock tree is built, each chain is ordered again with the same flops
and ends (flow/post_cts.tcl, by the same script). Its flops are grouped by
their clock leaf net, the leaves are split into four rows by their clock
arrival at SS, latest first, and each row is crossed along the band. A link
inside a leaf then sees no skew, and a link between leaves mostly meets a
capture clock no later than its launch clock. Ordered by location alone, 11,209
of the 16,964 links joined flops on different leaves; ordered by leaf, 2,368.
The first flop of a chain is a port register of its scan input, so it is
taken from the westmost leaf within 10 ps of the chain's mean clock and not
from the latest leaf. On route 6's tree the first flops of chains 0, 1 and 8
lay about 50 ps after the port registers' mean at SS, beyond the sign-off
window.
The order after the tree is recorded in ``scan_chains_cts.txt`` and
``scan_chains_cts.order``, which the shift simulation reads.

The scan shift simulation (``make scan-sim``) builds the netlist with
Verilator and cell models read from the kit's Liberty at run time, shifts a
random stream through every chain with both clocks at 10 ns, and checks each
chain's length, inversion and data against the stitch record. Its self-test
(``make scan-sim-test``) shows it failing on a wrong length and on two
swapped links.

In the ``shift`` mode both clocks run at 10 ns, and scan ports have 40% of
the shift period, 4.0 ns, outside the block. ``scan_en`` is not held by case
analysis in this mode, so its setup and hold are timed at the SE pin of every
scan flop and the test enable of every clock gate. It has an arrival on each
clock, so the ``hclk`` flops and gate are timed on ``hclk`` and not through
the bounds of the clock crossing. The ``func`` mode holds ``scan_en`` at 0,
because it never changes in functional operation.

The repairs after the clock tree read the ``func`` constraints with
``scan_en`` free. They give its setup the shift mode's check, its 4.0 ns
budget and a bound of one 10 ns period, because its setup against the core
period has no meaning. Its hold is the same check in both modes. Buffered for
slew and load alone, as ``repair_design`` does, the net gets 1,560 buffers,
mostly in long chains, and misses the shift setup by 181 ps at the retire
flops of return channel 3 on placement estimates.

The scan enable check (``make scan-enable-trial check-scan-enable``, run by
``make ci-flow``) starts from the placed database, where ``scan_en`` is still
one net of 17,038 pins. The trial buffers it and repairs setup with the
constraints of the repairs, as the steps after the tree will, with ideal
clocks. The check then reads the result with the ``shift`` constraints. It
fails unless every SE pin and test enable has a setup and a hold check from
``scan_en`` on its own clock, with no slack below 0, and it prints the worst
slacks. Its self-test shows it failing with ``scan_en`` held at 1, with no
``hclk`` arrival, and with the setup of ``scan_en`` cut in the repairs.


Floorplan
=========

The outline is close to 4 to 1. The shared buffer lies along the south edge,
the egress MAC pipelines along the north edge, and the scheduler and fabric on
the west edge. The main sizes are derived below from the cell area of the
synthesis after the second review's fixes, and the outline is fixed at RTL
freeze.

Core height and width
---------------------

Each port's four ring macros stand in a stack two high, so the macros need
2 x 46.8 um = 93.6 um. Halos of 2 um below, between and above the macros add
6 um. The two rows of a stack stand 0.27 um (one cell row) apart: turned as
the floorplan turns them, a south macro's ``rd_out[0]`` pin lies 0.048 um
below its top edge, and where the rows abutted, the detailed route of route 5
left that pin's M4 wire within spacing of the obstruction of the macro above
it, once in each of the eight columns. A south band and a north band of 15 um each hold the return input
registers and broadcast, and the output stages. The total is 93.6 + 6 + 30 =
129.6 um, which is rounded up to 482 whole rows of 0.27 um, 130.14 um.

The macros cover 26,242 um2, and the netlist has 13,032 um2 of cells once
every flop is a scan flop (see Size). At a starting utilization of 52% the
core needs (26,242 + 13,032) / 0.52 = 75,528 um2, which at 130.14 um high is
580.4 um wide (10,748 sites of 0.054 um). The core is therefore 580.4 by
130.1 um and the die 582.6 by 132.3 um, a ratio of 4.4 to 1.

A taller core of 137.4 by 549.6 um (4 to 1) was placed too. Its global
placement spread the retire logic of ports 1 and 3 over most of the core
(worst slack -2.2 ns after resizing), while the 130.1 um core gave -5.5 ps,
so the height stays that of the stack and bands.

Columns and quarters
--------------------

From west to east the core holds a control column of about 40 um and then the
quarters of ports 0 to 3, 135.1 um each (40 + 4 x 135.1 = 580.4 um).

The control column holds the four descriptor FIFO macros, stacked at the
middle of the west edge between the two rows of bumps,
the descriptor input registers, the walkers, the link port, the prefetch
entries, the arbiter, the AHB slave and the handshakes. The arbiter's choice
and its bank-busy update close in one cycle and read the candidates of all
four ports, so the prefetch entries, the arbiter and the busy state stand
together here rather than in the port quarters.

In each quarter the four 64x256 macros stand two by two around a central pin
channel. The 64x64 cell table (8.36 um wide) stands beside the stack near the
north band, four halos of 2 um separate the macros, and the channel takes the
rest of the quarter, 135.1 - 2 x 33.25 - 8.36 - 8 = 52.2 um. The channel must
be at least 28 um (see Channel width). The retire logic of the port, with its
word entries and word select, is placed in the channel and the bands above
and below it, and the output stage under the port's pins. The return input
registers sit in the south band across the middle of the ring region.

The column under each cell table, between the east macro column of one
quarter and the west column of the next, is kept free of cells. A word
register placed there takes its 256 read-data bits sideways across the east
macro column on M6, the only free horizontal layer over the stack. The first
global route, on the earlier outline, overflowed in exactly those columns.

The bands below and above the stack hold at most 70% of their sites in
global placement. Left to itself, the placer drew the return input
registers, the arrival bits of all four ports and their tag decode to the
middle of the south band, 47 to 66% of the area in 20 by 10 um bins, and
the word-position registers to the north end of each channel, up to 78%,
while each band as a whole held about 25%. Two thirds of route 4's detailed
routing violations lay in those spots. The limit is a partial placement
blockage over each band. Global placement fills 30% of its sites with dummy
cells, so at a target density of about 0.63 a band bin takes at most 44% of
cells. The blockages are lifted before detailed placement. On route 4's
netlist the limit brought the densest band bins to 47% and the worst setup
slack after resizing from -25.0 to +22.4 ps (route 5).

Macro orientation
-----------------

In its LEF view (R0) the 64x256 macro has all its signal pins on its west edge,
with the read data at the bottom, the write data in the middle, and the
address, enables and clock at the top. The left column of each stack is
placed R180, which puts the pins on the east edge, facing the channel, and
the read data at the top. The right column is placed MX, which keeps the pins
on the west edge, facing the channel, and also moves the read data to the
top. Every macro's pins therefore face the channel, and its read data leaves
at the end nearest the word-position registers.

Channel width
-------------

The macros block M1 to M4. Over the 93.6 um stack, M5 and M7 run vertically
and M8 carries power, so M6 is the only free horizontal layer. It gives
93.6 / 0.064 = 1,462 tracks, about 1,100 after the router's stock 25%
adjustment, against 1,064 broadcast bits. The broadcast therefore also runs
on M4 and M6 in the south band, which adds 15 / 0.048 + 15 / 0.064 = 547
tracks, about 410 after adjustment. Every joint of the macro power grid to a
macro's M4 straps blocks M6 tracks over the macro, so the grid joins as few
M4 straps as the IR limit allows.

The 1,024 read-data nets of a port run north inside the channel to the
word-position registers. A 20 um channel would give 20 / 0.036 + 20 / 0.048 +
20 / 0.064 = 1,285 vertical tracks on M3, M5 and M7, about 960 after
adjustment, fewer than the nets. A 28 um channel gives 1,799 tracks, about
1,350 after adjustment, 32% more than the nets, and the 52.2 um channel of the
outline gives 3,353, about 2,500 after adjustment. Because the word select sits
at the north end of the channel, only about 300 bits (one word with its
fields) leave the channel northward in place of 1,024.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 36 18 16 18

   * - Edge
     - Ports
     - Pins
     - Span
     - Mean pitch
   * - south
     - ``bufreq_``, ``link_``, ``wrprog_``, under the control column
     - 83
     - 8 um
     - 0.096 um
   * - south
     - ``bufret{c}``, channel c in the middle of eighth c + 2 of the edge
     - 266 per channel
     - 64 um
     - 0.24 um
   * - south
     - ``clk``, at the middle of the edge between channels 1 and 2
     - 1
     -
     -
   * - north
     - ``tx{p}``, above quarter p
     - 281 per port
     - 27 um
     - 0.096 um
   * - west
     - ``desc{p}``, ``ahb_``, ``hresetn``, ``scan_``, ``hclk``, ``rst_n``
     - 314
     - 91 um
     - 0.29 um

Pins on the south and north edges are on M5, and pins on the west edge are
on M4. Every pin is placed from the pin order file (``flow/pin_order.csv``),
which gives its side, layer and position and is handed over with the block.
The return pins stand five M5 tracks (0.24 um) apart, so that their input
registers and port buffers spread along the south band. Packed as a group two
tracks apart, each channel took 25 um, and the cells under it filled the band
to 94% after hold repair. The clock pin stands where the tree has the shortest
way to both ends of the block (see Clock plan). Each ``desc{p}``
group lies beside its FIFO macro.


Power
=====

The core grid has cell rails on M1 and M2, M8 straps of 2.0 um every 12 um
and M9 straps of 1.6 um every 5.4 um, each pitch holding one VDD and one VSS
strap, with the block's supply pins on M9. The rails reach M8 through M7
straps of 0.288 um every 5.4 um, which stop 1 um from every macro. These
straps are part of the rail connection, not of the grid: M2 rails and M8
straps both run horizontally, so a rail can reach M8 only through a vertical
strap below it. The requirement of power on M8 and M9 is read as the grid's
straps on M8 and M9, with these stitching straps as sparse as the IR limit
allows. The
pitch is close to a twenty-fifth of a quarter, so the rows cut short between
two macro columns meet at least two straps. At 10.8 um the rows beside the
cell tables met one, 10 um from their far end, and dropped 3.6% on an
earlier grid. With the present grid and two-cut stacks, 10.8 um gave 2.81%
on VDD and 2.48% on VSS in the analysis below, too near the limit. A stack
from an M2 rail straight to M9 cannot pass an M8 strap of the other net, so
without them every rail under an M8 strap would be left unfed (pdngen stops
with PDN-0179). Signals use M2 to M7.

Each stack from a rail to a stitching strap is two cuts wide
(``-max_columns 2``). pdngen otherwise fills the crossing with four cuts
side by side, and their pads on M3 to M6 are 0.26 to 0.29 um wide, one every
0.54 um under each strap. In clock tree 6's detailed route they blocked
about 8 of the 150 M3 tracks under each strap of a 5.4 um pitch, and every
M3 violation between a signal and the grid lay within 0.15 um of a strap
(runs/, clock tree 6, detailed route). A two-cut stack leaves pads of about
0.12 um on M3 to M5 (0.03 to 0.05 um with one cut). A stack carries about
12 uA at the workload (214.3 mW at 0.7 V shared over the 25,800 stacks of a
net). OpenROAD's grid analysis on clock tree 6's placement (SS, 200 mW at an
activity of 0.2, sources on the M9 straps, M8 and M9 given M7's sheet
resistance) compared the three:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cuts side by side in a rail stack
     - VDD drop
     - VSS drop
   * - four (routes 2 and 3)
     - 1.14%
     - 1.10%
   * - two (taken)
     - 1.34%
     - 1.23%
   * - one
     - 1.72%
     - 1.48%

Two cuts keep most of the four's margin and free about half of the blocked
M3 tracks. In route 4's detailed route, the first with two-cut stacks, the
M3 shorts after iteration 1 came down from 5,241 to 1,664 (runs/, route 4). The comparison is relative; the sign-off IR check on the routed
database has not yet measured the grid with two-cut stacks.

Over each macro, M5 straps join the macro's M4 straps, 0.12 um wide every
8 um on a 64x256 and 0.216 um wide every 0.75 um on a register file, and meet
M8 through stacks of three cuts on a 64x256 and six rows of cuts on a register
file (more rows would make M6 pads taller than M6.W.2 allows). A FIFO macro
draws about 9 mA at the workload over 6 um, and with 0.12 um straps every
1.5 um the FIFO macros dropped 6%. A stack over a 64x256
blocks about five M6 tracks, so about 40 of the 731 M6 tracks and 20 of the
519 M7 tracks over each ring macro are lost (see Channel width).

Static IR drop must stay within 3% per rail at the power of the workload run.
The macros are counted at the memory release's figures, 2.0 mW per 64x256,
1.2 mW per 64x64 and 0.6 mW per 32x46, 39.2 mW in all. The power and the drop
of the cells come from the sign-off run on the final netlist with the
activity of ``test=workload``. The sign-off run feeds the grid from bumps of
16 um on rows 50 um apart, with VDD and VSS alternating every 25 um along a
row, and the rows at 40 and 90 um, the position that gives the block the
fewest bumps (``make power-sources`` writes the feed points). How the 3% is
shared with the chip grid is given in the Integration notes, section Power
and IR drop.

The first sign-off run, on route 1 (see runs/), measured the figures below.
Its worst drop is at the descriptor FIFO macros, which draw 6.4 mW each at
the workload, their Liberty view's power and the release's 0.6 mW together. Macro power
figures rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - total power at the workload
     - none
     - 214.3 mW (route 1)
   * - static IR drop, VDD
     - 3%
     - 6.04% (route 1, not met)
   * - static IR drop, VSS
     - 3%
     - 5.86% (route 1, not met)


Timing
======

Every target holds at SS, 0.63 V, 100 C with OCV, and hold also at FF. The
setup uncertainty is 30 ps and the hold uncertainty 8 ps.

Port budgets
------------

A budget is the largest delay outside the block, counted from the mean clock
arrival at the port registers. What is left inside at SS is the period minus
the budget and the setup uncertainty. The minimum delay outside is 0 on every
port. The registers on port paths must lie within 30 ps of the mean clock
arrival, which is why no macro is a port register.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Budget
     - Left inside
     - Path inside
   * - ``bufreq_*``
     - 425 ps
     - 488 ps
     - arbiter output register in the control column to the south pins
       below it
   * - ``bufret{c}_*``
     - 425 ps
     - 488 ps
     - south pins to the return input registers just above them
   * - ``link_req_*``, ``link_rsp_next``
     - 470 ps
     - 443 ps
     - link request register to the south pins, and the response into the
       same register through its select
   * - ``wrprog_*``
     - 470 ps
     - 443 ps
     - south pins to the write-progress register in the control column
   * - ``desc{p}_*``
     - 470 ps
     - 443 ps
     - west pins to the descriptor input registers, and ``desc{p}_ready``
       from its register
   * - ``tx{p}_*``
     - 375 ps
     - 538 ps
     - output register in the north band to the pins above it, and
       ``tx{p}_ready`` into its register
   * - ``ahb_*``, ``hresetn``
     - 2.0 ns
     - 1.97 ns
     - half the ``hclk`` period, AHB registers in the control column
   * - ``scan_*`` in ``shift``
     - 4.0 ns
     - 5.97 ns
     - 40% of the 10 ns shift period, ``scan_en`` against both clocks

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Clock plan
----------

``clk`` enters at the middle of the south edge, between the pins of return
channels 1 and 2, and ``hclk`` enters on the west edge beside the AHB slave.
The tree builder starts its H-tree at the pin, so from the middle no register
is farther than about 290 um along the block and 130 um across it. With the
pin on the west edge, as in routes 1 and 2, the tree ran 290 um from the pin
to the middle of the block before its first branch, and it reached the
control column at the west end last. On route 2's placement the move alone
took the mean register clock from 643.7 to 568.5 ps at SS and from 334.8 to
281.6 ps at FF (clock tree 5).

The distribution is built in five steps after placement.

1. The tree builder makes an H-tree of ``BUFx12`` cells for the free
   registers, one below each clock gate for its registers, and one that feeds
   the gates. Clock wires are estimated on M5. The gate wrapper's RVT
   ``ICGx1`` is replaced by an LVT ``ICGx2``, because the ``ICGx1`` took
   65 ps at SS with a 50 ps output slew in route 1.
2. Each macro gets a ``BUFx12`` of its own at its clock pins. Its input taps
   the tree net whose arrival gives the macro's target at FF: the mean
   register clock for the cell-table and FIFO macros, and the ring macro
   offset ahead of it for the ring macros.
3. A register more than 40 um from the driver of its clock net moves to the
   nearest net below the same gate or root that drives registers only, when
   that net's driver is at least 20 um nearer. The tree builder left two
   registers of route 4 97 um from their drivers, with clock pin slews of
   78.8 and 97.8 ps at SS.
4. The free leaves of the control column are hung on spine buffers of at
   most 12 leaves each, grouped by height and fed from one root buffer. The
   H-tree divides the block by geometry and served the column's 1,800
   registers from buffers 80 um east of it, 44 to 85 ps late. With one spine
   buffer for each quarter of the column height, one of them drove 46 leaves
   at 61.5 ps of slew in route 4.
5. Every clock gate, every leaf buffer that clocks port registers or whose
   registers lie more than 30 ps from the mean register clock, and the
   spine are branches. Each branch is moved, through a ``BUFx12`` of its own, to the tree
   net that brings the mean of its registers nearest its aim. The aim is the
   mean register clock, 30 ps ahead of it for branches that clock mostly
   input port registers and 10 ps after it for output port registers, at SS.
   A gate or the spine aims that way only if port registers are at least
   half of its registers. The error of a branch is the mean of its error at
   SS and its error at FF scaled to SS by the ratio of the mean register
   clocks, because wire delay does not shrink at FF as cell delay does.
   The branches furthest off choose first. A branch whose nets in reach all
   come too early takes one through up to four more ``BUFx12`` stages of
   about 20 ps each at SS. A stage is charged the branch budget of 8 ps in
   the choice, so only a branch that can't meet its aim otherwise takes one.
   On route 6's placement the balance could bring three port leaves at the
   north end of port 3's channel only to the gate tree's leaf, which took
   two of them 87 and 92 ps early, or to a register net behind a long-wire
   buffer, which left the third 79 ps late (runs/, clock tree 9). Route
   8's tree hung one leaf of walker and counter registers 132 um from its
   parent behind a long-wire buffer, 80 ps after the mean register clock,
   which is why far leaves without port registers are branches too.

Step 5 exists because the tree builder balances the gates' trees against the
free tree only roughly. After route 2's tree the registers below one gate
arrived within 10 ps of each other, but the gates' means lay from 60 ps early
to 83 ps late, and the descriptor input registers at the west end came up to
71 ps late. Such a spread costs hold buffers on every path between two
branches and breaks the port window. Balanced at SS alone, the branches of
route 4's placement needed 3,593 hold buffers after the tree (clock tree 7),
and with the error taken at both corners 2,902 (clock tree 8).

Budget
~~~~~~

The budget is stated at SS unless a corner is named. The derates are 5% late
and 5% early on every clock cell and wire, so a check between two registers
loses 10% of the clock path that they don't share. Two registers at opposite
ends of the block share only the pin and the first buffers, and at 570 ps of
insertion they lose about 50 ps at SS and 30 ps at FF. A port shares nothing
with its registers, because its budget counts from the reference register's
clock, so an input port register at the mean clock needs about 30 ps of hold
delay at FF even with a hold budget of 0. That is why input port registers
aim 30 ps ahead of the mean. Output port registers aim only 10 ps after it,
because their own clock-to-output delay covers most of the same OCV at the
next level, and a later aim costs hold buffers on the paths into them. Two
registers on one leaf lose about 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Figure
     - Budget
     - Reason
   * - mean register clock (insertion)
     - 600 ps, 350 ps at FF
     - ten buffer levels and a gate from the middle of the south edge
   * - registers below one branch
     - 10 ps
     - leaf clusters of at most 50 um
   * - branch mean against its aim
     - 8 ps
     - step 5
   * - port registers against their mean, every corner
     - 47.15 ps
     - 5% of the period, the sign-off window. With about as many input as
       output port registers, their mean lies about 10 ps ahead of the
       register mean, so the aims put them about 20 ps from it. With the
       branch error of 8 ps that leaves 19 ps for the change of the tree
       from corner to corner.
   * - ring macro clock ahead of the registers, FF
     - 20 ps, 0 to 40 ps allowed
     - hold of the ring macro inputs (below)
   * - ring macro clock ahead of the registers, SS
     - about 28 ps, 0 to 80 ps allowed
     - paid by the broadcast (see Broadcast budget)
   * - clock pin slew, TT
     - 60 ps
     - sign-off

Measured after the tree
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the project's clock report (``4_cts_clock.rpt``)
after the tree and its repair on placement parasitics: route 3's committed
tree, clock tree 6, the same step on the same placement with the ``HB``
delay cells free for hold repair, and route 9, with far leaves balanced as
in step 5. TT is not loaded in the flow, so the sign-off run gives the TT
figures.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Figure
     - Budget
     - Route 3, SS / FF
     - Clock tree 6, SS / FF
     - Route 9, SS / FF
   * - mean register clock
     - 600 / 350 ps
     - 583.9 / 338.2 ps
     - 592.5 / 341.8 ps
     - 538.5 / 309.7 ps
   * - skew of the late arrivals
     -
     - 101.8 / 66.9 ps
     - 99.0 / 79.0 ps
     - 76.6 / 41.9 ps
   * - port registers beyond 47.15 ps of their mean
     - 0
     - 53 of 2,496, worst -58.1 ps / 0
     - 13 of 2,496, worst -48.4 ps / 0
     - 0 of 2,491, worst -40.4 ps / 0, worst +22.3 ps
   * - ring macro clock ahead of the registers
     - 25 to 80 / 15 to 55 ps
     - 38.6 to 85.2 / 21.4 to 46.3 ps
     - 30.4 to 85.2 / 15.5 to 47.7 ps
     - 11.9 to 61.4 / 7.2 to 40.0 ps
   * - clock pin slew
     - 60 ps at TT
     - at most 51.7 / 42.0 ps
     - at most 51.7 / 42.0 ps
     - at most 35.2 / 25.0 ps
   * - hold buffers
     -
     - 4,562
     - 2,709 (3,736 after global route)
     - 2,833

In clock tree 6 the 13 port registers outside the window at SS are return
input registers of channel 3, and the one ring macro beyond 80 ps at SS is
port 3's beat 3 macro (85.2 ps); port 3's four ring macros lie 64.1 to
85.2 ps ahead, the other twelve 30.4 to 68.2 ps.

Ring macro offset
~~~~~~~~~~~~~~~~~

The 16 ring macros take their clock ahead of the register tree by an offset
of 20 ps, stated at FF with OCV. The offset pays for much of the macros' hold
requirement, so that the 4,224 ring macro inputs (256 write data, 6 address,
write enable and chip enable on each macro) need few hold buffers. A ring
macro input must stay stable for 50 ps after the macro clock (typical view,
an estimate) plus 8 ps of hold uncertainty, 58 ps in all. The offset is about
40% larger at SS, about 28 ps, and the broadcast pays for it. The cell-table
and FIFO macros stay on the register tree, and hold repair buffers their 984
inputs, because an early clock pays only where many inputs share it.

The offset was first set at 35 ps, from the shortest launching path, an LVT
scan flop next to the macro with a clock-to-output delay of about 29 ps at FF.
Measured on clock tree 6's global routes with wires estimated from the
placement (``scripts/ring_slack_report.tcl``, runs/), the macros came out
30 to 85 ps ahead of the registers at SS, and the read side kept 429.2 to
721.3 ps at SS while the write side kept 52.4 to 120.7 ps. The worst write
hold at FF was 37.0 ps (35.6 ps with wires estimated from the global
routes, where write setup was 39.6 ps after repair to its 40 ps margin and
read setup 423.6 ps). The offset that would make the worse of the two setup
sides largest puts the macro clocks 188 ps after the registers, so write
hold sets the bound. At 20 ps the worst write hold at FF comes to about
20 ps, which covers the 10 ps hold repair margin and the 8 ps to which the
tree places a macro clock, so the ring inputs still need no hold buffers,
and the broadcast gains about 20 ps at SS. These figures rest on placement
and global-route estimates and the typical macro views.

Route 5 showed, extracted, that an offset set at FF does not hold at SS. The
broadcast launches from the return input data registers, which take their
clock behind their channel's clock gate and three buffer levels, 524 ps at
SS on the worst path, while the ring macro that it writes took its clock
from a leaf of the ungated tree through a chain of lightly loaded delay
buffers at 394 ps: 130 ps ahead, not the 28 ps planned. Per ring macro
(``make ring-slack`` on route 5's final database), the write setup at SS was
-143.5 to +117.8 ps, the read setup 564.5 to 696.7 ps, the write hold at FF
21.9 to 129.0 ps and the read hold at FF 87.0 to 140.5 ps. The two branches
scale differently from FF to SS, so the offset set at FF leaves the write
side short at SS while the read side has about 560 ps to spare. The tree
takes the offset from the mean clock of the return input data registers
(``RING_OFFSET_REFERENCE``); on route 6's placement that mean lay within
1 ps of the mean of all registers at FF (282.4 and 281.8 ps), so the
reference alone does not close the gap. On a routed database the ECO stage
therefore takes a ring macro's clock later, by up to six delay cells after
its clock buffer, where its write side misses setup on extracted
parasitics, while its write data pins keep 20 ps of hold and its read side
the setup margin. A buffer of the clock buffer's own cell ends the chain and
drives the macro's clock pin, so the pin keeps the slew of a strong driver,
and the clock buffer's input stays on its routed tree net. The address,
write enable and chip enable pins that lose hold by it are left to hold
repair. The stages are counted on the extracted database in an OpenROAD
session of their own and inserted before the stage's extraction (run 16 of
the ECO stage on route 5). Port 0's beat 0 macro (-83.4 ps) can take none
within its write data's hold.

Broadcast budget
~~~~~~~~~~~~~~~~

The broadcast runs from the return input registers in the south band to the
ring macros of all four ports and to the word-position registers at the
north end of each channel. Its longest branch, from channel 3 to port 0's
beat 3 macro, is about 340 um. At SS the macro's write pins leave the data
path 943 - 30 - 50 - 28 - 35 = 800 ps: the period less the setup
uncertainty, the macro setup of 50 ps (typical view), the ring macro offset
of 28 ps and the OCV of 35 ps on the clock paths that the register and the
macro don't share. The register's clock-to-output delay takes about 60 ps
into a local buffer, which leaves about 740 ps for 340 um of wire. Repeated
on M6 every 60 to 80 um by ``BUFx6f`` or larger, a stage takes about 35 ps,
so the wire needs about 200 ps and the path should keep about 540 ps. Route
1 showed what happens without that buffering. Its data path took 957 ps
extracted on ``BUFx5`` and ``BUFx2`` stages of up to 216 ps, which no repair
had seen on global-route parasitics, and the path read -148.9 ps on global
route parasitics and -240.6 ps extracted. The flow therefore repairs setup on
global-route parasitics with a margin of 40 ps (``flow/route_hook.tcl``).

The margin does not cover long routes. Route 4's worst broadcast path read
+73.0 ps on its global routes and -104.5 ps extracted. The platform's layer
values give 12 to 26% less capacitance per micron on M3 to M7 than the
extraction of the block (``make layer-rc`` fits them), but with the fitted
values the same path still reads +37.6 ps. Most of the rest is the
resistance of the vias that the detailed route adds on a long net (135 to
174 vias over 170 to 220 um on that path, about 15 ohm each), which a global
route doesn't see. A broadcast branch must therefore be repeated before its
wire is long enough for that resistance to matter, as planned above.

The macro read path, from the ring macro's read pins to the word-position
register about 60 um away, has 943 + 28 - 30 - 218 - 26 = 697 ps at SS (macro
read 218 ps and flop setup 26 ps, typical macro view). The ring macro offset
helps it by the same amount that it costs the broadcast. Both figures rest on
the typical macro views and are estimates.

Threshold voltages
------------------

Most logic is LVT. SLVT is used only on the critical loops (the arbiter's
choice and busy update, the broadcast into the macros and the macro read
path), on at most 28% of the cells. RVT stays in the library set for two
uses. The port driver of the constraints is an RVT buffer, and RVT hold
buffers add delay with little leakage. The SLVT share comes from the sign-off
run.


Size
====

The first synthesis is the flow's synthesis step at the slow corner with
``PREFETCH_DEPTH`` = 4. Its report gave 72,044 cells, of which 14,074 were
flops. The fixes of the second review (see the Design review) added the
second word entries of positions 0 and 1, the registered slot free and the
registered cell-table view in the retire unit, and the synthesis of the
current RTL gives 93,150 cells, of which 16,978 are flops. The project's flop
count (scripts/count_flops.sh, which keeps the hierarchy and so merges fewer
registers) splits the flops by module as below.

.. list-table::
   :header-rows: 1
   :widths: 24 9 12 55

   * - Module
     - Copies
     - Flops
     - Content
   * - ``egr_retire``
     - 4
     - 12,196
     - per port: six word entries of 256 bits with their flags, arrival and
       per-beat error bits 512, allocated map and one-hot head 128, cell-table
       queue and registered view about 180, output stage 560, and the cursor,
       head and pending reads
   * - ``egr_walker``
     - 4
     - 1,308
     - two walk contexts, write-progress count, cut-through base and tail
   * - ``egr_count_sync``
     - 1
     - 1,178
     - 4 ports x 96 counter bits three times (core counters, snapshot,
       counter registers), the registered count events, and the handshake
   * - ``egr_ret_in``
     - 1
     - 1,068
     - 4 channels x (256 data, 8 tag, error, valid)
   * - ``egr_prefetch``
     - 4
     - 496
     - 4 ports x (4 entries x 30 bits + 4 valid)
   * - ``egr_desc_fifo``
     - 4
     - 448
     - input register, output staging and pointers
   * - ``egr_link_port``
     - 1
     - 96
     - link pipeline and request register
   * - ``egr_issue_arb``
     - 1
     - 103
     - bank-busy state, credits, last port and request register
   * - ``egr_cfg_sync``
     - 1
     - 75
     - held configuration, core copy, request and acknowledge
   * - ``egr_ahb_regs``
     - 1
     - 72
     - 36 configuration bits, read data, response and write flags
   * - ``egr_sync``, ``egr_reset_sync``
     - as needed
     - 10
     - synchronizer flops
   * - Total
     -
     - 17,050
     -

The first plan expected about 11,000 flops and, with about 25,000 logic cells,
about 50,000 placed cells. Both figures were too low. The error bits are kept
per beat rather than per cell, the counters are held three times, and the
logic around the 4,096 word-position bits (the bypass and macro-load
multiplexers) is larger than planned, and the second word entries add about
2,000 flops with their multiplexers. The size of record is therefore the
current synthesis. It stays under the ceiling of 100,000 cells in the limits,
and the clock tree and repair buffers are added at placement.

The cells other than the macros have a Liberty area of 11,074 um2, and the
whole netlist, macros included, 37,317 um2. SLVT cells are 7.4% of the
logic cells. The floorplan uses the area with scan flops (see Core height
and width).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Measured
   * - flops
     - about 11,000
     - 14,074 at the first synthesis, 16,978 now
   * - synthesized cells
     - about 36,000
     - 72,044 at the first synthesis, 93,150 now
   * - cell area besides the macros
     - about 6,500 um2
     - 9,290 um2 at the first synthesis, 11,177 um2 now
   * - placed cells
     - 45,000 to 55,000
     - from the placement run
   * - utilization at start
     - 52%
     - from the placement run

``PREFETCH_DEPTH`` stays at 4. At 2 the netlist has 70,400 cells, only 2.3%
fewer, but the issue rate of ``test=workload`` fell to 0.947 on the frozen RTL,
and the arbiter misses its share and wait limits when one small weight meets
three large ones (``issue_depth2``, see Prefetch and arbitration). The small
saving in area does not pay for that loss.
