Moved words of two-word cells
=============================

Port 0 alone gets one read in two cycles. With returns of 2 to 64 cycles it
stayed below its issue rate for cells of two, three, five and six words
(``test=port_rate``, seed 12: 0.8672, 0.9941, 0.9916 and 0.9828 words per
cycle for 33 to 64, 65 to 96, 65 and 129 to 192 bytes). This record measures
the repair of the two-word cells on the RTL of ``cf839ea`` and the variants
tried for the others.

The cause
---------

A two-word cell read every two cycles needs one word per cycle. Nearly every
word arrives long before the cursor reaches it, so macros 0 and 1 each need a
write and a read for every cell, which leaves a single-port macro no spare
cycle. ``scripts/ring_trace.sv`` on the return-path unit test (seed 1) shows
161 cycles of the two-word phase at 2 to 64 cycles lost to reads that waited
for a write, all at positions 0 and 1, with 251 waiting reads on each of the
two macros. The other classes lose 26 to 38 cycles per phase to the same
waits, spread over positions 0 to 2, where a burst of the port's beats into
one macro outlasts the two entries of its position.

The change
----------

A two-word cell leaves macros 2 and 3 of its slot unused. The ring keeps a
bit per slot that marks two-word cells, written at allocation and looked up
for every beat of the port on the broadcast. Held beats 0 and 1 of such
cells go in turns to macros 2 and 3 of their slot (commit ``c2db113``).

* A move takes the target macro ahead of its reads. It waits while that
  macro holds a beat of its own, and a moving beat that a new beat displaces
  before then is written to its own macro.
* Beats 2 and 3 of a two-word cell are not written, since they would
  overwrite a moved word.
* The retire unit records the moved words per slot and reads them from macro
  2 or 3, ahead of that macro's own position. The read data of positions 0
  and 1 is selected by a register that notes where the read went.

Macros 0 and 1 then take a write and a read for half the two-word cells, and
the trace shows no lost cycle from a waiting read in that phase (84 and 76
reads still wait, against 251).

Rates
-----

``test=port_rate`` (seed 12), port 0 alone, words per cycle. Constant
returns of 2 and 30 cycles give 1.0000 in every class from 33 bytes and
0.5000 at 1 to 32 bytes, before and after.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Packets (bytes)
     - Before (``cf839ea``)
     - After (``c2db113``, ``c2e5ed1``)
   * - 1 to 32
     - 0.5000
     - 0.5000
   * - 33 to 64
     - 0.8672
     - 1.0000
   * - 65 to 96
     - 0.9941
     - 0.9892
   * - 97 to 128
     - 1.0000
     - 1.0000
   * - 65
     - 0.9916
     - 0.9856
   * - 129 to 192
     - 0.9828
     - 0.9872

The return-path unit test at returns of 2 to 64 cycles, seed 1 and the mean
and the number of misses over seeds 1 to 8. At returns of 2 to 6 cycles every
class holds at every seed except 129 to 192 bytes, which misses at three
seeds before (0.9977 to 0.9989) and at one after (0.9989). Returns of 2 and 30
cycles give 1.0000 in every class.

.. list-table::
   :header-rows: 1
   :widths: 22 13 26 13 26

   * - Packets (bytes)
     - Before, seed 1
     - Before, mean and misses
     - After, seed 1
     - After, mean and misses
   * - 33 to 64
     - 0.8759
     - 0.8686, 8 of 8
     - 1.0000
     - 0.9992, 3 of 8 (0.9969 to 0.9984)
   * - 65 to 96
     - 0.9937
     - 0.9890, 8 of 8
     - 0.9928
     - 0.9898, 8 of 8
   * - 97 to 128
     - 1.0000
     - 0.9998, 1 of 8
     - 1.0000
     - 1.0000, 0 of 8
   * - 65
     - 0.9896
     - 0.9910, 8 of 8
     - 0.9909
     - 0.9906, 8 of 8
   * - 129 to 192
     - 0.9839
     - 0.9832, 8 of 8
     - 0.9890
     - 0.9912, 8 of 8

The three remaining misses of two-word cells lose one or two cycles to beats
that reach the pins less than four cycles before their word is due, which the
trace counts as late, not to a waiting read.

Four ports with one-cell packets of 97 to 128 bytes at returns of 2 to 64
cycles, the last case of ``test=port_rate``, give 1.0000 reads (19,999 of
20,000) and 3.9980 words per cycle with no gap while the next word is in the
block, against 1.0000 and 3.9987 before, with 40 late gaps against 26. At
``PREFETCH_DEPTH`` = 6 (a build whose top has 6 as its default) the case
gives 1.0000 reads and 3.9994 words per cycle with no gap while the next word
is in the block and 12 late gaps, against 4.0000 and none before. The unit test
``return_path_full`` gives 4.0000 words per cycle with no gap at seeds 1 to 8.
The largest return latency over the twelve bench runs stays 6.

Variants
--------

Each variant was run on the unit test and synthesized with ``make synth`` at
4 threads, all with the lookups as 64-way multiplexers. The parent
synthesizes to 108,439 cells on the same flow (the recorded 108,739 came from
an earlier run).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - RTL
     - Cells
     - Rates at 2 to 64 cycles, 33 to 64, 65 to 96, 65 and 129 to 192 bytes
   * - kept, two-word cells moved (``c2db113``, multiplexer lookups)
     - 126,898
     - unit seed 1: 1.0000, 0.9928, 0.9909, 0.9890; bench: 1.0000, 0.9892,
       0.9856, 0.9872
   * - as kept, with the last word of every slot, every beat past a cell's
       end left unwritten, word 0 of one-word cells moved to macro 2 and
       word 1 of three-word cells to macro 3
     - 130,040
     - unit seed 1: 1.0000, 0.9973, 0.9920, 0.9918; bench: 1.0000, 0.9903,
       0.9907, 0.9967, and one four-port gap with the next word in the block
   * - as above, and words 0 to 2 of a three-word cell moved to macro 3 in
       turn by slot number, so that no macro is busy in much more than half
       the cycles
     - 141,716
     - unit seed 1: 0.9969, 0.9969, 0.9959, 0.9938; seeds 2 to 5: from
       0.9938 to 1.0000, every seed with a miss
   * - as above, but a word of a three-word cell moves only when a new beat
       displaces it and no other word of its cell has moved
     - not synthesized
     - unit seeds 1 to 8: 0.9816 to 0.9990 for three-word cells and 129 to
       192 bytes, every seed with a miss
   * - kept, with a second held beat at every ring macro, so that a read
       waits only for a new beat while two are held
     - not synthesized
     - unit seeds 1 to 4: seed 3 holds every class, the others miss one to
       three classes by 0.0010 to 0.0047
   * - the 141,716-cell variant with a second held beat at every ring macro
     - not synthesized
     - unit seeds 1 to 8: seeds 1 and 8 hold every class, the others miss one
       to four classes by one or two cycles (0.9969 to 0.9990)

Moving three-word cells into macro 3 needs every beat's cell length, a
select of four sources at macro 3's write pins and of three read sources at
position 0. A three-word cell has only macro 3 free, so its three words can
never all move, and the moves lower each macro's load to about half but
leave bursts. A second held beat per macro would cost about 512 flops and a
256-bit select at each of the 16 ring macros, and still leaves misses, also
together with the moves of three-word cells. Its queue delays some beats that
are needed next, which costs two-word cells a cycle at more seeds.

Size and timing
---------------

``make synth`` on ``c2db113`` gave 126,898 cells, of which 24,134 are flops,
against 108,439 and 23,318 for the parent (+18,459 cells, +816 flops). Most of
the growth was the four 256-bit selects of each port, at the write pins of
macros 2 and 3 and at the read captures of positions 0 and 1, each about 2.5
cells per bit with its buffers, and the lookups of the new per-slot bits.

Each lookup of a per-slot bit was a 64-way multiplexer, and the retire unit
makes 40 of them per port for the cells from the cursor (arrival and error
bits at four positions, moved bits at two, each for four cells). Commit
``c2e5ed1`` decodes the four cells' slots once and takes every lookup as an
AND with that one-hot and an OR, and the ring does the same for the two-word
bit. The unit test gives the same figures line for line.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Cells
     - Flops
     - Area with macros (um2)
   * - parent (``cf839ea``)
     - 108,439
     - 23,318
     - 40,221
   * - parent with one-hot lookups
     - 99,206
     - 23,318
     - 39,589
   * - moved words (``c2db113``)
     - 126,898
     - 24,134
     - 42,023
   * - moved words with one-hot lookups (``c2e5ed1``)
     - 113,084
     - 24,134
     - 41,044

The moved words therefore cost about 13,900 cells, and the current RTL is
4,645 cells above the parent.

With ideal clocks and no wires at SS, the paths that the moved words touch
arrive as below. The worst path of the netlist still runs from the retire
unit's registers through the send to a ring macro's address pins, and now
passes the read of a moved word, which chooses the address of macro 2 or 3.
The lookup of the two-word bit sits on the broadcast between the return
input register and the held flags. No path from the broadcast reaches a
macro pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Parent
     - ``c2db113``
     - ``c2e5ed1``
   * - retire unit's registers to a ring macro's address pins
     - 629 ps, 234 ps slack
     - 660 ps, 203 ps slack
     - 626 ps, 237 ps slack
   * - broadcast sequence number to the held flags
     - not a path
     - 529 ps
     - 560 ps, 344 ps slack
   * - ring macro's read pins to a word-position register
     - 269 ps
     - 345 ps
     - 345 ps, 560 ps slack

Not run
-------

The change is not laid out, so placement, routing and the gate-level runs
were not made. The sign-off coverage and mutant checks need every bench run
to pass and were not run, since ``test=port_rate`` still fails its three
classes.

Not adopted
-----------

The placed-design check of the flow (``make ci``, from a clean checkout of
``b5107ac``) failed on utilization:

.. code-block:: text

   check_floorplan: utilization: FAIL 57.1% at the start, 59.6% with added buffers, of 75532 um2, target 52% +/- 2 points

The outline is fixed from 52% starting utilization of the netlist at RTL
freeze (51.7% for route 8's netlist), so the repair of this record and of
runs/ring_held.rst needs more area than the outline gives. The RTL was
returned to the retire unit and ring of ``96191b5`` in the commit after
``b5107ac``. The tests that the repair passes, the four-port case of
``test=port_rate`` and ``return_path_full``, stay in and fail as listed
misses. The one-hot lookups alone, which save about 9,200 cells on the
parent, were not measured on the returned RTL.
