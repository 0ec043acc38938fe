Route 4
=======

The fourth pass of the frozen RTL (``21d97cc``), from the floorplan with the
rail stacks held to two cuts and the ring macro offset at 20 ps at FF
(commit ``aa1648f``). Clock tree 6's detailed route had kept about 5,000
M3 shorts against the four-cut stacks under the M7 stitching straps, so the
pass asks whether the router converges once those pads are narrower. It
ran in a build of its own at 8 threads up to global routing and 10 for the
detailed route.

Placement
---------

Synthesis gave the same netlist as route 3, and synthesis and placement to
the resized database (``3_4``) took 23 min 19 s. Global routing's resource table shows the
narrower stacks: M3 has 2,347,569 track units before derating against
2,206,120 for route 3's grid (+6.4%), and M5 2,176,651 against 2,087,124.
Placement did not repeat route 3's, which is expected because its
routability mode reads those resources. Setup at SS after resizing was -25.0 ps (TNS -83.8 ps)
against route 3's +5.8 ps.

Clock tree
----------

The committed tree scripts ran as for clock tree 6 (``make cts``, 24 min
27 s), with the ring macros aimed 20 ps ahead of the mean register clock at
FF.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, ``4_cts_clock.rpt``)
     - Clock tree 6
     - Route 4
   * - mean register clock SS / FF
     - 592.5 / 341.8 ps
     - 582.6 / 337.4 ps
   * - skew SS / FF
     - 99.0 / 79.0 ps
     - 127.2 / 89.0 ps
   * - clock pin slew at SS, max
     - 51.7 ps
     - 97.5 ps
   * - ring macros ahead of the registers at FF
     - mean 34.2 ps (15.5 to 47.7)
     - mean 20.8 ps (7.6 to 36.5)
   * - ring macros ahead of the registers at SS
     - mean 54.9 ps (30.4 to 85.2)
     - mean 29.9 ps (13.7 to 69.4)
   * - port registers beyond 47.15 ps at SS, FF
     - 13, 0
     - 22, 1 (worst +64.4 ps at SS, a retire head register of port 0)
   * - setup at SS after repair
     - +0.5 ps
     - -0.6 ps (TNS -1.1 ps)
   * - hold at SS, FF after repair
     - +13.4, +9.0 ps
     - +1.6, +3.0 ps, no stall (RSZ-0064 not reported)
   * - hold buffers
     - 2,709
     - 3,504

The lead of the ring macros came down as set. The skew and the clock pin
slew grew. The slowest clock pins were two registers that the tree builder
had hung 97 um from their drivers: return channel 3's input register
``data[218]`` straight on an upper net of its gate's tree (97.8 ps at SS) and
a control register on a leaf whose other sinks lie 90 um away (78.8 ps).
The post-tree hook now moves every register more than 40 um from its driver
to the nearest leaf of its own tree that is at least 20 um nearer (commit
``4325b56``). Run on this ``4_cts.odb`` by a script of the run, the step
moved seven of the nine such registers, and the two that stayed had the
slowest clock pin slew left among them, 50.9 ps at SS. Route 4 itself was built before that
step.

Global route
------------

The flow's global-route step (``do-5_1_grt``, 8 threads, 67 min 46 s) with
its repairs and the second repair of ``flow/route_post_hook.tcl``. Global
routing reached 0 overflow after 10 extra iterations (11 min 49 s,
2,011,997 um of wire, M6 at 40.8% and M7 at 6.5% of their tracks), against
15 for clock tree 6.

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Clock tree 6
     - Route 4
   * - slew violations found by the stock repair
     - 231, 326 buffers
     - 209, 300 buffers
   * - setup endpoints before the repair at a 40 ps margin
     - 958, worst -66.4 ps
     - 1,498, worst -108.2 ps (port 3's beat 1 ring macro write data)
   * - hold endpoints before the stock hold repair
     - 1,112, worst -48.2 ps
     - 983, worst -39.8 ps (return channel 1's input registers)
   * - setup at SS after the stock step
     - -2.5 ps
     - -30.3 ps (TNS -55.8 ps)
   * - hold at SS, FF after the stock step
     - +9.4, +7.5 ps
     - +15.3, -10.2 ps
   * - after the second repair: setup at SS
     - -2.5 ps
     - +24.8 ps (TNS 0)
   * - after the second repair: hold at SS, FF
     - +10.0, +10.0 ps
     - +15.3, -10.2 ps
   * - after the second repair: slew, capacitance violations
     - 0, 0
     - 0, 0
   * - cells named ``hold`` in ``5_1_grt.odb``
     - 3,736
     - 4,535
   * - of them in the lowest 10 um of the core
     - 1,048
     - 1,490 (793 at x = 200 to 300 um)

The hold miss at FF is one endpoint, port 3's descriptor input register
``g_issue[3].u_desc_fifo.in_valid``. Both hold repairs stopped on it with
RSZ-0064 and left it at -10.2 ps. Read on the same database at FF, the
path runs from ``desc3_valid`` through one hold buffer (``HB4xp67``,
47.4 ps), the input buffer and an ``AND3x1`` to the register, 84.9 ps after
the port's reference clock (300.3 ps). The register's own clock arrives at
381.7 ps, 81 ps after that reference and 44 ps after the mean register
clock at FF (337.4 ps), through the control column's spine, whose second
buffer drives 46 leaves with a 61.5 ps slew. Its setup slack at SS is
118.0 ps, so the setup margin of 40 ps did not stop the repair, and why
hold repair added no second buffer was not found. The cause of the miss is
the spine's lateness at FF, which the branch balance, aimed at SS, does not
see.

The ring macro slacks on the same database, with wires estimated from the
global routes (``scripts/ring_slack_report.tcl`` run by a script of the run
after ``estimate_parasitics -global_routing``):

.. code-block:: text

   worst write setup 34.6 ps, worst read setup 520.5 ps
   write setup at SS  34.6 to  85.0 ps over the 16 macros
   read setup at SS  520.5 to 706.2 ps
   write hold at FF   11.1 to 114.6 ps
   read hold at FF    95.9 to 141.0 ps

Write hold at FF came down from 35.6 ps (clock tree 6) to 11.1 ps, as the
smaller offset intended, and stays above the 10 ps repair margin. Write
setup ends where the repair at a 40 ps margin leaves it (39.6 ps on clock
tree 6, 34.6 ps here), so the final figure does not show the gain of the
smaller offset. The repair started from -108.2 ps here against -66.4 ps on
clock tree 6, on a different placement.

Detailed route
--------------

The flow's detailed-route step (``do-5_2_route``, 10 threads) on route 4's
``5_1_grt.odb``, the router saving its database after each iteration. It
was stopped early in iteration 2, so that the session could end between
runs; ``drt_iter1.odb`` holds the route after iteration 1.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Clock tree 6 (four-cut stacks)
     - Route 4 (two-cut stacks)
   * - 0
     - 73,488 violations, 48 min
     - 63,672 violations, 46 min
   * - 1
     - 22,364, 62 min
     - 16,236, 59 min
   * - M3 shorts after iteration 1
     - 5,241
     - 1,664
   * - M3 spacing after iteration 1
     - 2,531
     - 848
   * - peak memory
     - 46.2 GB of 47 GB
     - 45.7 GB

The router's count after iteration 1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16236.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    400      0    304      0     78      0     17      0
   EOL                  0    737      0    329      0    421      0     81      0     38      0      1
   Metal Spacing       17    309      0    848      0    466      0    153      0    487      0      2
   Recheck              8    489      0    349      0     41      0      0      0      0      0      0
   Short                0    998     44   1664     11    820      9     77      2    141      1      3
   eolKeepOut           0   2982      0   1100      0   2184      0    423      0    198      0      3

The narrower stacks took two thirds of the M3 shorts and spacing
violations away, and iteration 1 ended 27% below clock tree 6's. The
end-of-line keep-out rules on M2 and M4 (2,982 and 2,184) and the M2 and M4
shorts are now most of what is left. Each iteration still took about an hour with
the whole core in play, so at this pace a finished route needs most of a
session, and the demand on M2 to M4 is the next thing to lower.

The router's checker (``drt::check_drc_cmd``) on the same strip as for
clock tree 6 (x = 250 to 280 um, full height) of ``drt_iter1.odb`` found
4,461 violations, 97 s at 4 threads. Those between a signal and ``VDD`` or
``VSS`` came down from 1,399 (clock tree 6 after iteration 2) to 795, and
M3 shorts from 765 to 352. The rest grew, so the strip still holds 27% of
the core's count in 5% of its width. By height, 3,060 of the 4,461 lie in
the lowest 20 um of the core (the south band, with the return input
registers and 793 of the hold cells in x = 200 to 300 um) and 847 between
y = 110 and 130 um (the north band, with the word-position registers), and
only 554 over the macro stacks between them.

Detailed route with the jemalloc allocator
------------------------------------------

The same step on the same ``5_1_grt.odb`` at 10 threads, started again with
``LD_PRELOAD`` naming the jemalloc library of the Debian package
``libjemalloc2``. The router repeated the first run's counts exactly, and
its memory changed as follows:

.. list-table::
   :header-rows: 1

   * - Iteration
     - glibc allocator
     - jemalloc
   * - 0
     - 63,672 violations, 46 min, 40.2 GB held after it, peak 42.9 GB
     - 63,672 violations, 48 min, 4.6 GB held after it, peak 40.1 GB
   * - 1
     - 16,236, 59 min, 41.8 GB held, peak 45.7 GB
     - 16,236, 61 min, 4.9 GB held, peak 40.7 GB

With glibc's allocator the router kept the memory that its workers had
freed. With jemalloc the memory in use rose and fell with each batch of
workers (from about 7 to 32 GB at one-minute samples of ``free``), so the
peak is the workers' own. ``make route`` now runs with the library
preloaded and stops when it is missing.

The route then went on past the point where the earlier runs had been
stopped:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 2
     - 14,114
     - 41 min
   * - 3
     - 3,024
     - 21 min
   * - 4
     - 1,657
     - 9 min
   * - 5
     - 1,136
     - 6 min
   * - 6
     - 892
     - 5 min
   * - 7
     - 678
     - 6 min
   * - 8
     - 560
     - 8 min
   * - 9
     - 492
     - 13 min
   * - 10
     - 324
     - 16 min
   * - 11
     - 224
     - 17 min
   * - 12
     - 185
     - 18 min
   * - 13
     - 171
     - 17 min
   * - 14
     - 150
     - 29 min

From iteration 3 on the count fell quickly, and what was left gathered in
one place. The router's report after iteration 10 puts 303 of its 324
violations in the south band at x = 260 to 280 um, shorts and end-of-line
keep-outs on M2 to M4 among port 0's arrival bits and head-slot registers
and the buffer trees of the tag decode (one ``BUFx10`` there drives 80
loads, read from ``drt_iter12.odb`` by a script of the run). Those
iterations used about 1.3 of the 10 threads (20 min of CPU time in 17 min),
because the work left sat in a few neighbouring tiles. The step was stopped
early in iteration 15 so that the session could end between runs;
``drt_iter14.odb`` holds its route. The same spot is the densest bin of
route 4's placement (66%), and route 5 holds it to 34%.

A resumed route from ``drt_iter12.odb`` (``flow/route_resume.tcl``, 3
threads, in a build of its own) was started beside it to see whether the
router keeps the saved routes. It reached its iteration 0 after 22 minutes
of pin access and track assignment and printed no progress in the 6
minutes after that, when the kernel ended it for memory, so the question
stays open.

Global-route trials of the layer reserve
----------------------------------------

Global routing keeps 25% of M2, M3, M5 and M7 back, 15% of M4 and none of
M6. Route 4's global route used 38.4% of M2, 37.1% of M3 and 40.7% of M4
but only 6.5% of M7. Two trials on route 4's ``4_cts.odb`` (a script of the
run: pin access, then global routing alone with 30 extra iterations at
most, 4 threads each) kept more of the lower layers back, to push wiring
up from the layers where the violations lie:

.. list-table::
   :header-rows: 1

   * - Reserve
     - Result
   * - M2 0.5, M3 0.4, M4 0.15, M5 0.25, M6 0, M7 0.25
     - overflow left after 28 extra iterations, stopped
   * - M2 0.65, M3 0.5, M4 0.15, M5 0.15, M6 0, M7 0.15
     - overflow left after 28 extra iterations, stopped
   * - as built (M2 0.25, M3 0.25)
     - 0 overflow after 10 extra iterations

Both trials were stopped after about 40 minutes with their last iterations
taking over two minutes each, so their final overflow was not read. The
trials suggest that the wiring on M2 and M3 in the dense bands is mostly
local and cannot move up, so the demand there has to come down at placement
(the south band's cell density and its hold cells) instead.

Clock tree 7
------------

Route 4's placement (``3_place.odb``) with the committed tree scripts of
this record's end: the far-register step of commit ``4325b56`` and the
control column's spine split into buffers of at most 12 leaves in place of
one for each quarter of the column height. It ran in a build of its own at
4 threads beside route 4's detailed route (``make cts``, 25 min 12 s, then
the flow's global-route step, 75 min).

The far-register step moved seven registers, among them the two that had
hung 97 um from their drivers, and left two retire registers of port 3 at
64.8 and 48.4 um. The spine came out as twelve buffers of 11 or 12 leaves
each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Clock tree 7
   * - clock pin slew at SS, max (``4_cts_clock.rpt``)
     - 97.5 ps
     - 49.0 ps
   * - clock pin slew at FF, max
     - 82.6 ps
     - 39.4 ps
   * - skew at SS, FF
     - 127.2, 89.0 ps
     - 127.2, 89.0 ps
   * - port registers beyond 47.15 ps at SS, FF
     - 22, 1
     - 20, 1
   * - hold buffers after the tree
     - 3,504
     - 3,593
   * - global route overflow
     - 0 after 10 extra iterations
     - 0 after 13 extra iterations
   * - after the second repair: setup at SS
     - +24.8 ps
     - +40.1 ps
   * - after the second repair: hold at SS, FF
     - +15.3, -10.2 ps
     - +12.4, +7.0 ps
   * - cells named ``hold`` in ``5_1_grt.odb``
     - 4,535
     - 4,428
   * - of them in the lowest 10 um at x = 200 to 300 um
     - 793
     - 627

The clock pins that the tree builder had left far from their drivers are
gone, and the global route ends with no negative slack at either corner.
The skew did not change, because its late end is not in the column. The
latest registers at SS hang on level-6 buffers of the register tree that
stand in port 2's channel at y = 80 to 92 um, while their leaves sit in the
south band at y = 10 to 46 um, and those leaves are 74 to 117 ps late at
SS. They clock no port register, so the branch balance does not move them.

Port 3's descriptor input register ``in_valid`` still misses hold at FF on
the tree's own placement estimates, by 28.4 ps, and hold repair at global
routing left 7.0 ps where it aims at 10 ps (RSZ-0064). Read on
``4_cts.odb`` (a script of the run, placement parasitics), its clock
arrives at 431.5 ps at FF through the spine root, a spine buffer and a
leaf, against the port's reference of 333.4 ps, while at SS the same
register is 16 ps ahead of the mean. The spine root taps a net of the macro
tree that reaches it through 92 ps of mostly wire delay at FF. Wire delay
does not shrink at FF as cell delay does, so a branch balanced at SS alone
on such a net comes late at FF.

Clock tree 8
------------

Clock tree 7's scripts with the branch balance aimed at both corners: the
error of a branch is the mean of its error at SS and its error at FF scaled
to SS by the ratio of the mean register clocks (``flow/clock_balance.tcl``).
Route 4's placement again, in a build of its own at 4 threads (``make cts``,
21 min 53 s).

.. code-block:: text

   clock_balance: spine_clkbuf_root clocks 1874 registers (252 input, 34 output), +95.1 ps at SS and +56.9 ps at FF from the mean
   clock_balance: spine_clkbuf_root on clknet_leaf_2_clk, registers -4.4 ps at SS and +7.4 ps at FF from the mean
   post_cts: slow setup WNS -1.5 ps, TNS -1.5 ps, hold WNS 10.3 ps
   post_cts: fast setup WNS 205.4 ps, TNS 0.0 ps, hold WNS 6.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (``4_cts_clock.rpt``)
     - Clock tree 7
     - Clock tree 8
   * - hold buffers after the tree
     - 3,593
     - 2,902
   * - skew at SS, FF
     - 127.2, 89.0 ps
     - 129.3, 90.2 ps
   * - port registers beyond 47.15 ps at SS, FF
     - 20, 1
     - 20, 1
   * - ring macros ahead of the registers at FF
     - mean 21.4 ps (8.4 to 37.0)
     - mean 21.3 ps (9.1 to 37.3)

Over the 90 branches the largest offset from the mean register clock left
was 60.1 ps at SS and 34.5 ps at FF, aims included. Hold repair needed 19% fewer buffers than after clock tree 7's tree,
with the skew and the port window as before.

The flow's global-route step then ran on it (4 threads, 67 min 52 s):

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Clock tree 7
     - Clock tree 8
   * - overflow
     - 0 after 13 extra iterations
     - 0 after 13 extra iterations
   * - after the second repair: setup at SS
     - +40.1 ps
     - +34.1 ps
   * - after the second repair: hold at SS, FF
     - +12.4, +7.0 ps
     - +10.2, -4.8 ps
   * - slew violations left
     - 0
     - 2
   * - cells named ``hold`` in ``5_1_grt.odb``
     - 4,428
     - 3,915

The hold miss at FF is a write-progress input register,
``u_link_port.progress_count[17]`` (-4.75 ps, and ``[16]`` at -1.29 ps),
where both hold repairs stopped with RSZ-0064. Clock tree 7's repair had
stalled on the same register at -8.5 ps before it ended at +7.0 ps. Why
the repair stops on input port paths whose setup has hundreds of ps to
spare, here and on the descriptor input register of route 4, was not found.
