Held ring writes
================

Four ports backlogged with four-word cells need one read and four words in
every cycle. Before this change the return-path unit test gave 3.9835 words
per cycle at returns of 2 to 64 cycles, and a bench run of four ports with
one-cell packets of 97 to 128 bytes (seed 13) 0.9977 reads and 3.9842 words
per cycle at ``PREFETCH_DEPTH`` = 4. This record measures the repair and the
variants tried on the way. The variants were measured with that bench run on
its own, ``test=full_rate``, with a second case of 128-byte packets. The
sign-off bench allows twelve runs, so the case now ends ``test=port_rate``
(seed 12), and its final figures are given below.

The cause
---------

A ring read waited in every cycle in which its macro took a beat of the port.
With returns that vary, the beats of one port reach a macro in bursts, and a
word entry of position 2 or 3 has three cycles to read its next word of a
four-word cell. Once the port bus is saturated, each cycle that such a read
loses is lost to the port, and the 64-cell windows fill.

The gaps below count cycles in which a port sends no word although the beat
of its next word has been on the return pins for 8 cycles or more. Late gaps
are those in which the beat is younger, which after the warm-up only follows
a read that waited for its bank.

Variants
--------

Each variant was synthesized with ``make synth`` (about 2 minutes at 4
threads) and run on the unit test at seed 1 and on ``test=full_rate`` (seed
13) and ``test=port_rate`` at depth 4.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - RTL
     - Cells
     - Unit, four ports, 2 to 64 cycles
     - ``full_rate``, 97 to 128 and 128 bytes
     - ``port_rate``, 97 to 128 bytes, 2 to 64 cycles
   * - before (``68e24ff``)
     - 93,132
     - 3.9835, 66 gaps
     - 316 and 265 gaps
     - 0.9856
   * - held registers alone, data not inverted
     - 101,790
     - 3.9975
     - not run
     - not run
   * - held registers alone
     - 97,099
     - 3.9975
     - 29 and 16 gaps
     - 0.9912 (with held beats skipped for broadcast loads)
   * - second entries of positions 2 and 3 alone
     - 104,263
     - 3.9998, 1 gap
     - 0 and 0 gaps
     - 0.9984 (unit)
   * - both
     - 108,139
     - 4.0000 (one gap at seed 5 of six)
     - 0 and 0 gaps
     - 0.9994
   * - both, beats taken from the broadcast not held (``c1f3dfe``)
     - 108,847 (108,739 once the held address is compared with every cell
       before the select by the target)
     - 4.0000, no gap at seeds 1 to 6
     - 0 and 0 gaps, also at seeds 14 to 16 and at depth 6
     - 1.0000
   * - as above, second entries of positions 2 and 3 loaded only from the ring
     - 103,067
     - 3.9993 (3 late gaps), gaps at seeds 2, 4 and 6
     - 0 and 0 gaps
     - 1.0000
   * - both with beats held as before, positions 2 and 3 searching two cells
       ahead
     - 106,483
     - 4.0000, gaps at seeds 5 and 6
     - not run
     - 129 to 192 bytes down to 0.96 (unit)

The flops of a held register have inverted outputs in the library, so
without further care each held bit costs a flop and an inverter. Keeping the
held data inverted lets the flop take the return input register's inverted
output and drive the macro pin directly, which saved 4,691 cells.

With a single entry at positions 2 and 3, the held registers remove every
wait for a lone write but not for a burst. A burst of n beats of the port into
one macro still takes n - 1 cycles of writes, and three cycles of read time
do not cover a burst of four. The second entries alone give the read seven
cycles, which is enough in the bench but not in every seed of the unit test.
Loading the second entry only from the ring saves 5,780 cells but sends a
beat that arrives just in time through the ring, and the unit test then shows
gaps at three of six seeds.

Rates of the kept RTL
---------------------

``test=port_rate`` (seed 12), port 0 alone, words per cycle:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Packets (bytes)
     - Returns of 2 to 64 cycles, before
     - Returns of 2 to 64 cycles, after
     - Returns of 2 and 30 cycles
   * - 1 to 32
     - 0.5000
     - 0.5000
     - 0.5000
   * - 33 to 64
     - 0.8359
     - 0.8672
     - 1.0000
   * - 65 to 96
     - 0.9249
     - 0.9941
     - 1.0000
   * - 97 to 128
     - 0.9856
     - 1.0000
     - 1.0000
   * - 65
     - 0.9229
     - 0.9916
     - 1.0000
   * - 129 to 192
     - 0.9382
     - 0.9828
     - 1.0000

The unit test at seed 1 gives 0.8759, 0.9937, 1.0000, 0.9896 and 0.9839 for
33 to 64, 65 to 96, 97 to 128, 65 and 129 to 192 bytes at returns of 2 to 64
cycles (before: 0.8351, 0.9317, 0.9778, 0.9430 and 0.9469), and 1.0000 for
every class at returns of 2 to 6 cycles (before: four cases from 0.9014 to
0.9804). Over seeds 1 to 6, 97 to 128 bytes give 1.0000 five times and 0.9984
once.

Four ports with one-cell packets of four words on random banks, reads and
words per cycle over 20,000 cycles after 40,000. The depth-6 figures come
from a build whose top has 6 as its default, since the bench may not
override a parameter.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Run
     - Depth
     - Before
     - After
   * - ``test=port_rate``, 97 to 128 bytes
     - 4
     - 0.9975, 3.9834, 332 gaps
     - 1.0000, 3.9994, 0 gaps, 13 late
   * - ``test=port_rate``, 97 to 128 bytes
     - 6
     - 0.9999, 3.9901, 197 gaps
     - 1.0000, 4.0000, 0 gaps, 0 late
   * - ``test=full_rate``, 97 to 128 bytes
     - 4
     - 0.9977, 3.9842, 316 gaps
     - 1.0000, 3.9994, 0 gaps, 13 late
   * - ``test=full_rate``, 128 bytes
     - 4
     - 0.9985, 3.9867, 265 gaps
     - 1.0000, 3.9999, 0 gaps, 2 late
   * - ``test=full_rate``, 97 to 128 bytes
     - 6
     - 0.9987, 3.9875, 250 gaps
     - 1.0000, 3.9998, 0 gaps, 3 late
   * - ``test=full_rate``, 128 bytes
     - 6
     - 0.9995, 3.9887, 226 gaps
     - 1.0000, 4.0000, 0 gaps, 0 late

``test=port_rate`` at seeds 13 to 16 and ``test=full_rate`` at seeds 14 to 16
give no gap with the next word in the block at either depth. The unit test
``return_path_full`` gives 3.9903 words per cycle and 39 gaps before and
4.0000 with no gap after, at seeds 1 to 8.

Every other bench run passes, and the largest return latency over the
twelve runs stays 6. The word entry proof passes at depths 4, 6 and 8. At
depth 6 it first failed: a read and a broadcast load chose the same entry for
a beat that the proof returned twice, which the old rule excluded by waiting
for every beat. The broadcast load now also requires that its beat has not
arrived before.

Not adopted
-----------

Together with the moved words of runs/ring_moved.rst, this repair took the
netlist to 113,084 cells and 57.1% starting utilization of the fixed outline,
against the floorplan check's 52% +/- 2 points, and the RTL was returned to
that of ``96191b5``. The record gives the measured figures of the repair.
