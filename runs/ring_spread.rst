Ring macro conflicts of a lone port
===================================

With returns of 2 to 64 cycles, port 0 alone falls short of its issue rate
of one word per cycle for every class from 33 bytes (``test=port_rate``,
seed 12: 0.8359, 0.9249, 0.9856, 0.9229 and 0.9382 for 33 to 64, 65 to 96,
97 to 128, 65 and 129 to 192 bytes). This record finds where the cycles go
and measures the repair.

Where the cycles go
-------------------

``scripts/ring_trace.sv`` is placed beside the return-path unit testbench
as a second top module and prints one line per lone-port phase. A cycle in
which port 0 sends no word while it owes words is counted as lost, under
the position of the word at the cursor and one cause. It is built with the
unit testbench's files and ``-Wno-MULTITOP``.

.. code-block:: text

   TRACE phase 49, 1223 cycles, lost 263: late 62, blocked 197, pending 0, other 0, no table entry 4; lost by position 132 131 0 0; reads that waited 354 355 0 0; reads 477 476 0 0; beats 480 480 480 480
   TRACE phase 50, 1644 cycles, lost 204: late 63, blocked 137, pending 0, other 0, no table entry 4; lost by position 56 26 122 0; reads that waited 244 249 249 0; reads 477 477 477 0; beats 480 480 480 480
   TRACE phase 51, 2034 cycles, lost 114: late 61, blocked 49, pending 0, other 0, no table entry 4; lost by position 50 7 30 27; reads that waited 188 168 161 177; reads 478 479 478 478; beats 480 480 480 480
   TRACE phase 53, 1505 cycles, lost 176: late 57, blocked 115, pending 0, other 0, no table entry 4; lost by position 74 33 42 27; reads that waited 237 194 144 156; reads 476 366 238 238; beats 480 480 480 480

Phases 49 to 53 are the classes 33 to 64, 65 to 96, 97 to 128, 65 and 129
to 192 bytes with returns of 2 to 64 cycles. About 60 late cycles of each
phase are its start, before the first beats are back. Every other lost
cycle follows a read that waited for a write to its macro.

* Two-word cells lose at positions 0 and 1 alike. Macros 0 and 1 take a
  write for each of the 480 cells and a read for nearly every one, and 354
  and 355 of those reads waited. No beat past a cell's end lands on either
  macro, so dropping those writes gains nothing here.
* Three-word cells lose mostly at position 2 (122 of 141), whose single
  entry has two cycles of margin. Macro 3 takes only beats past the end.
* Four-word cells lose at positions 2 and 3 (57). Their cells leave no
  macro free, so spreading cannot reach them.
* Cells of 129 to 192 bytes add writes past the end on macros 1 to 3 (111,
  240 and 240 of the 480), and 46, 78 and 64 reads waited for one of them.

Spreading the words of short cells
----------------------------------

A cell of n words (n < 4) leaves macros n to 3 of its slot with nothing but
beats past its end. The return input was given a bit per port and slot,
written at allocation, that marks cells of two words, and a lookup of it
for the beat on each channel. Channels 0 and 1 send the words of such
cells to macros 2 and 3 of their own slot and to their own macro in turn,
per port, when the spare channel carries no beat to be written, and beats
2 and 3 of a two-word cell are not written. The selection sits in front of
the return input registers, so the broadcast into the macros is unchanged,
and the channel's own register still carries the word to its position, so
a beat that is next in order keeps its path. Each retire unit records per
slot whether word 0 or 1 went to its spare macro, grants a spare read when
the macro takes neither a write nor a read of its own position, and
selects the read data of the macro that was read (commit ``0b340c3``).

Rates of port 0 alone with returns of 2 to 64 cycles, ``test=port_rate``
seed 12 (constant returns of 2 and 30 cycles stay at 1.0000 in every
class):

.. list-table::
   :header-rows: 1

   * - Packets (bytes)
     - Base
     - Writes past the end dropped (``2740304``)
     - Two-word cells spread (``0b340c3``)
   * - 33 to 64
     - 0.8359
     - 0.8359
     - 0.9984
   * - 65 to 96
     - 0.9249
     - 0.9249
     - 0.9335
   * - 97 to 128
     - 0.9856
     - 0.9856
     - 0.9804
   * - 65
     - 0.9229
     - 0.9229
     - 0.9222
   * - 129 to 192
     - 0.9382
     - 0.9583
     - 0.9517
   * - synthesized cells
     - 93,150
     - 97,651
     - 108,154

In the unit testbench, over seeds 1 to 8, two-word cells rose from a mean
of 0.8298 to 0.9988 (four seeds still below 1.0) and the trace shows 1 to 4
cycles per phase lost to waiting reads, against 197.

Variants measured on the way, unit means over 8 seeds at returns of 2 to
64 cycles:

* Spare macro by slot parity instead of in turn: 0.971 for two-word cells.
  The end cells of 129 to 192 bytes all fall on odd slots and crowd
  macro 2, which drops that class to 0.961 and makes it miss at constant
  returns of 2 and 30 cycles.
* One-word cells spread as well: the same misses at constant returns.
* Word 2 of three-word cells to macro 3 as well: 65 to 96 bytes 0.989 and 65
  bytes 0.984, but the return input then needs two bits per slot.
* Three spread positions with the select in every word entry: 120,724
  cells. Two positions with that select: 113,126.

Why it does not fit
-------------------

The ceiling leaves 6,850 cells above the base (93,150 from ``make synth``).
The count table alone costs about 4,500 in the two-bit form that dropping
every write past an end needs. In the spread design the return input grows
from 1,096 to 4,993 cells (module synthesis) with its one-bit table and the
channel selection, because each of the four channels looks up 256
entries. A retire unit grows from 13,975 to 15,132 cells with the spread
records, their lookups at the cursor distances and the read grants, and to
16,723 with the read-data select of positions 0 and 1 (module
synthesis, LVT only). With the select taken out, so that the spare words
are read from the wrong macro and only the size is right, the whole design
still synthesizes to 103,653 cells. Three-word cells need a second table
bit and a third record per slot, and four-word cells leave no macro free,
so 97 to 128 bytes (and the four-word cells of 129 to 192 bytes) cannot be
helped by spreading at any size.

The RTL therefore stays as it was (commit ``b447f5c``), and
``test=port_rate`` and the return-path unit test keep their listed misses.
