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
