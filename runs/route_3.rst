Route 3
=======

The third pass of the frozen RTL (``21d97cc``), aimed at the clock
distribution. Route 2's tree was the cause of most of what stayed open after
it: a skew of 151.7 ps at SS, 9,737 hold buffers, 372 port registers outside
the sign-off window and hold repair stuck on the descriptor input registers.
The tree trials ran on route 2's placement, and route 3 itself ran from the
floorplan with the pin order file, each in a build of its own, at 4 to 6
threads up to the tree and 8 for global routing.

Where the skew came from
------------------------

A script read the late arrival at SS of every register clock pin of route 2's
tree (mean 639.9 ps), grouped by the clock gate above it, and by position for the free
registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Spread inside the group
     - Group mean against all registers
   * - each of 57 clock gates (16 to 384 registers)
     - 0.3 to 10 ps, 45 ps below channel 3's gate
     - -60 to +83 ps
   * - free registers, x 0 to 50 um (control column, 1,813)
     - 100 ps
     - +46 ps
   * - free registers, x 350 to 400 um (1,204)
     - 20 ps
     - -31 ps

The registers below one gate arrive together, so the skew lies between the
gates and along the free tree. The free registers passed 14 or 15 buffers
(8 or 9 tree levels, balancing buffers at the root and the wire from the
pin), and the tree's root wire ran from the west pin to the middle of the
block and back to the control column, which therefore came last.

Clock tree 5: the pin at the middle
-----------------------------------

The clock pin was moved to the middle of the south edge on route 2's placed
database, and the tree was built with the same scripts as on the west pin.

.. list-table::
   :header-rows: 1

   * - ``clk`` pin
     - Mean register clock SS / FF
     - Early to late at SS
     - Setup SS after repair
     - Hold FF after repair
     - Hold buffers
   * - west edge, as route 2
     - 643.7 / 389.7 ps
     - 514.1 to 730.9 ps
     - -35.6 ps
     - -11.2 ps (RSZ-0064)
     - 7,747
   * - middle of the south edge
     - 568.5 / 329.5 ps
     - 454.2 to 667.7 ps
     - -102.2 ps
     - -45.4 ps (RSZ-0064)
     - 9,581

The pin at the middle takes 75 ps of insertion off at SS, but the skew stayed
at about 150 ps and hold got worse. Hold repair started at -155 ps on the
descriptor input registers of port 1, whose leaf came 131 ps after the
reference register at FF behind a long-wire buffer (``BUFx16f``) and a leaf
of 77 ps. The move is kept for its insertion, and the skew is taken on
separately below.

``-balance_levels``, which gives gated and free branches equal buffer
levels, was tried once on the same placement: the gates' means then lay from
-55 to +98 ps, wider than without it, and it was dropped.

Balancing the branches
----------------------

Route 2 moved only the gates of port registers, one at a time with an
estimate and a full timing update for each, about 5 minutes a gate. The
step now treats every clock gate, and every leaf buffer of the free tree that
clocks a port register, as a branch (138 on route 3), and moves all of them
in rounds with one estimate and one measurement a round.

Hung straight on the chosen tree net, the branches did not converge: the
worst error after four rounds went from 85 to 124 ps with the gates alone
and from 162 to 181 ps with the leaves. A branch's wire of up to 100 um can
double the load of a leaf net and so shifts every register below it,
including other branches. Each moved branch now has a ``BUFx12`` of its own
at the driver of the net it taps, so a tap adds one buffer input. The first
run of that also closed a clock loop: two leaves tapped each other's output
nets, and two leaf inputs had no clock arrival. No branch now taps a net
below another branch.

After route 3's first tree (below) a branch that ends further from its aim
than it started goes back to its own net, the aims became 30 ps early for
input port registers and 10 ps late for output port registers, in place of
20 ps each way, and the control column got a spine of its own.

The far west end
----------------

The control column's leaves stayed 44 to 80 ps late after balancing. The
tree builder's H-tree divides the region by geometry, so the control column,
1,800 registers in a 40 um strip at the west edge, hangs on level-6 buffers
at x = 80 um, and their leaves sit 92 um away at x = 12 to 16 um. The chain
to one of them at SS:

.. code-block:: text

   delaybuf_38_clk         (284.6, 16.5)  A  88.3   Y 143.1
   delaybuf_40_clk         (260.7, 49.7)  A 180.2   Y 209.9
   clkbuf_0_clk_regs       (260.7, 66.4)  A 235.8   Y 266.2
   clkbuf_1_0_2_clk_regs   (163.9, 44.8)  A 343.6   Y 378.0
   clkbuf_5_0_0_clk_regs   (112.4, 40.8)  A 474.4   Y 508.3
   clkbuf_6_0__f_clk_regs  ( 82.8, 32.9)  A 513.4   Y 548.4
   clkbuf_leaf_1_clk_regs  ( 16.1,  7.8)  A 605.8   Y 664.4

The last wire takes 58 ps and the loaded leaf another 58 ps. No tree net
that arrives earlier lies within 120 um of those leaves, so the branch step
can't pull them in, and taps within 170 um didn't either (below). Setting the
tree builder's buffer distance to 60 um, tried once on route 3's placement,
gave the same spread (leaves up to +80 ps) and was dropped. The column now
has a spine of its own (below).

After the tree
--------------

Route 3's floorplan placed every pin from the pin order file, and placement
ended at +5.8 ps of setup slack after resizing. The tree was built six
times on that placement, with the figures of the project's clock report on
placement parasitics after the repair of the tree step.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup SS
     - Hold FF
     - Hold buffers
     - Port registers beyond 47.15 ps, SS / FF
     - Mean register clock SS, early to late
     - Ring macro offset FF / SS
   * - port aims 20 ps each way, taps within 120 um
     - -1.1 ps
     - -28.5 ps (RSZ-0064)
     - 6,716
     - 111 / 25, worst -80.8 ps
     - 587.2 ps, 448.1 to 665.2 ps
     - 23.1 to 48.1 / 42.0 to 88.5 ps
   * - input aim 30 ps early, output 10 ps late, worse branches returned
     - -1.4 ps
     - +8.9 ps, converged
     - 5,114
     - 153 / 42, worst -97.7 ps
     - 586.7 ps, 428.7 to 665.0 ps
     - 22.8 to 46.6 / 41.4 to 88.1 ps
   * - as the second, input aim 45 ps early
     - +0.3 ps
     - +8.6 ps, converged
     - 5,585
     - 286 / 54, worst -101.9 ps
     - not read
     - not read
   * - as the second, taps within 170 um
     - -1.3 ps
     - -22.0 ps (RSZ-0064)
     - 5,368
     - 96 / 51, worst +93.0 ps
     - 586.1 ps, 431.2 to 669.6 ps
     - 22.6 to 46.8 / 39.5 to 87.3 ps
   * - as the second, with the control column's spine, input aim 45 ps early
     - +0.7 ps
     - +8.6 ps, converged
     - 5,260
     - 198 / 0, worst -62.6 ps
     - 583.1 ps, 451.0 to 621.0 ps
     - 21.2 to 46.2 / 35.0 to 77.6 ps
   * - as the second, with the control column's spine
     - -0.6 ps
     - +4.8 ps, converged
     - 4,562
     - 53 / 0, worst -58.1 ps
     - 583.9 ps, 460.8 to 625.7 ps
     - 21.4 to 46.3 / 38.6 to 85.2 ps

The last tree is the committed one (``flow/clock_balance.tcl``). Its hold
repair converged with 4,562 hold buffers, against route 2's 9,737, the skew
of the late arrivals fell from 180.9 to 101.8 ps at SS and from 124.2 to
66.9 ps at FF, and no port register is outside the window at FF. An input aim
of 45 ps early, which the window would allow against the port registers' own
mean, added hold buffers elsewhere and pushed more input registers out of
the window, so the aim stays at 30 ps. The longer taps of the third tree did
not bring the control column in and hold repair stalled again, so the reach
stays at 120 um.

The spine answers the control column (above): its free leaves, 1,886
registers, hang on four ``BUFx12`` spine buffers in the column, one for each
quarter of its height, fed by one ``BUFx16f`` root that is balanced as one
branch. It started 138.7 ps late on the tap it was given and ended 9 ps
from the mean. A gate or the spine takes a port aim only where port
registers are at least half of its registers, because the spine, with 287
port registers among 1,886, would otherwise have moved the whole column
45 ps early.

Splitting channel 3's gate was tried once (a copy of the gate for the 72
registers farther from it): insertion fell to 541.8 ps at SS and only 11
port registers stayed outside the window at SS, but hold buffers rose to
7,953, the skew to 133.9 ps and the clock pin slew to 128.3 ps, above the
60 ps allowed at TT, so it was not taken.

Still open: 53 port registers at SS, all of them return input registers of
channel 3. The placer spread that channel's 267 registers from x = 305 to
525 um and up to y = 117 um, towards the macros that they feed, so the
registers below its one gate arrive over 71 ps, and the 53 that sit in port
2's channel and north band (x = 387 to 414 um, y = 83 to 117 um) come up to 58.1 ps early.
The ring macro offset at SS reaches 85.2 ps against the 80 ps allowed.

Where the hold buffers went, for the first tree (a script followed each hold
buffer chain back to where it starts):

.. list-table::
   :header-rows: 1

   * - Chain starts at
     - Hold buffers
   * - an input port or its port buffer (return data 1,890 at the ports alone)
     - 4,260
   * - retire units (word entries, positions, output stage)
     - 1,475
   * - counters, descriptor FIFOs, walkers, link port and the rest
     - 981

Input ports take about two thirds, three to four for each bit. A port's
budget counts from the reference register's clock and shares no clock path
with the capturing register, so each input carries the full OCV of both
insertions, about 30 ps at FF, besides its register's lateness. Moving the
input aim from 20 to 30 ps early and the output aim from 20 to 10 ps late,
and returning the branches that ended worse, took the count from 6,716 to
5,114, and the spine to 4,562.

Global route
------------

Global routing ran first on the first tree of route 3 (port aims 20 ps each
way) while the later trees were tried, with the committed step: 0 overflow after
30 extra iterations (42 minutes), then repair on global-route parasitics
with the setup margin of 40 ps and the hold margin of 10 ps. The whole step
took 2 hours 5 minutes at 8 threads and 4.5 GB.

.. code-block:: text

   [INFO RSZ-0094] Found 912 endpoints with setup violations.
       final | ... |   40.028 |    -2293.9 | ... | g_return\[3\].u_ring.g_beat\[3\].u_sram.u_macro/
   [INFO RSZ-0046] Found 1605 endpoints with hold violations.
       final |       0 |      31 |            0 |    +0.5% |   0.365 |   0.000 | u_link_port.progress_count[4]$_DFFE_PP_/D
   Took 3379 seconds: repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 100 -verbose

Setup repair reached its margin, and hold repair then converged to +0.4 ps
with 2,698 more hold buffers (9,414 in all). Read back from ``5_1_grt.odb``
on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS
     - -80.1 ps, -541.6 ps
     - +208.7 ps
   * - hold WNS
     - +8.2 ps
     - +0.6 ps
   * - worst slew
     - 773 ps against 320 ps, on buffers of the broadcast
     -

The hold buffers added after routing undid the setup repair of the
broadcast. The worst path runs from return channel 3 to port 0's beat 3
macro again:

.. code-block:: text

   u_ret_in.g_channel[3].data[8]$_DFF_P_/QN (SDFHx1)   fanout 4, 23.9 fF, slew 300.0   189.8  800.9
   _098714_/Y (INVx4)                                  49.3 fF                        108.9  909.8
   place30941/Y (BUFx2)                                slew in 700                    355.0 1264.8
   place30940/Y (BUFx10)                                                               50.7 1315.5
   g_return[0].u_ring.g_beat[3].u_sram.u_macro/wd_in[8]                               41.2 1356.7
   clock network delay of the macro 395.0, of the register 611.1; slack -80.1

A ``BUFx2`` left by placement drives the long branch and takes 355 ps, and
the scan flop drives four loads itself. The read side of the same macros
has 584.5 ps of slack (from ``rd_out`` to the word-position registers of
port 2), so the ring macro offset could move slack from the read to the
write side, but not 80 ps of it without the macros' hold, and the cause is
the buffering. This is the next work on the broadcast: planned repeaters
from each return input register (a ``BUFx6f`` or larger next to the flop
and one stage for each port's branch) in place of the placement's buffers,
and the offset chosen from both sides once those are in.

Global route of the committed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same step on the committed tree took 1 hour 25 minutes: 0 overflow
after 17 extra iterations, setup repair to -34.5 ps (short of its margin),
and hold repair converged to its margin of 10 ps with 1,293 more hold
buffers, 5,855 in all (the first tree: 9,414).

.. code-block:: text

       final |       0 |     226 |            0 |    +0.2% |  10.004 |   0.000 | u_count_sync.snapshot_packet_count[123]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - SS
     - FF
   * - setup WNS, TNS
     - -138.9 ps, -6,460.7 ps
     - +173.6 ps
   * - hold WNS
     - +10.2 ps
     - +2.7 ps
   * - worst write into a ring macro
     - -38.9 ps (port 3, beat 1)
     -
   * - worst slew
     - 880 ps against 320 ps, on a placement buffer
     -

The worst setup path now runs between branches, from a return input
register of channel 1 (clock 635.6 ps) to a word register whose clock comes
at 520.6 ps, with no common clock path, through a ``BUFx5`` of 305.5 ps on a
long wire:

.. code-block:: text

   u_ret_in.g_channel[1].seq[0]$_DFF_P_/QN      74.2   709.8
   place37525/Y (BUFx6f)   fanout 13, 66.5 fF   33.7   743.5
   place37521/Y (BUFx5)    fanout 11           305.5  1049.0
   ... seven gates of the cursor logic ...             1548.2
   _165491_/D, clock 520.6 ps, setup 24.2 ps, slack -138.9

The committed tree trades hold for setup between branches that the balance
step moved apart, 115 ps here, and the placement's buffers on long wires
are the rest. Both are the next work, together with the broadcast's
repeaters, before a detailed route is spent on this database.

Second repair on the final routes
---------------------------------

The read-back figures above are not those at the end of the step's repair.
Setup repair ended at -34.5 ps, and the step then legalized the changed
cells and routed the moved nets again. Read back, 72 pins were over the slew
limit. The net ``g_return[0].u_retire.return_data[342]`` spans 151 um by 2
um, and its guides run 168 um on M2 and 110 um on M3, whose resistance is 46
and 36 ohm/um against 12 on M6 and M7. The net ``net37524`` on the worst path
(14 pins, 143 um by 18 um) gave 183.6 ps of wire delay and a slew of 551
ps at the far buffer's input on global-route parasitics, against 66.7 ps and
205 ps on placement parasitics, and that buffer then took 121.9 ps. On placement parasitics the
same database reads +14.0 ps.

``flow/route_post_hook.tcl`` now repairs once more on the routes that the
database keeps, legalizes, routes the changed nets, and prints the figures
before and after. Run alone on route 3's ``5_1_grt.odb`` at 4 threads, it
took 8 minutes. Repair of slew added 44 buffers on 32 nets, and setup repair
then started 118.5 ps short of its 40 ps margin and reached it with 14 more
buffers and 44 resized cells. Hold repair added 21 buffers. The incremental
route of that run weighed resistance (``-resistance_aware``); the committed
hook does so only with ``ENABLE_RESISTANCE_AWARE = 1``.

.. code-block:: text

   route_post_hook: final routes of the stock step: setup SS -138.9 ps (TNS -6460.7 ps), hold SS 10.2 ps, hold FF 2.7 ps, slew violations 72, capacitance violations 0
   route_post_hook: after the second repair: setup SS 40.0 ps (TNS 0.0 ps), hold SS 10.2 ps, hold FF 5.4 ps, slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Stock step
     - After the second repair
   * - setup WNS, TNS at SS
     - -138.9 ps, -6,460.7 ps
     - +40.0 ps, 0
   * - hold WNS at SS, FF
     - +10.2 ps, +2.7 ps
     - +10.2 ps, +5.4 ps
   * - slew, capacitance violations
     - 72, 0
     - 0, 0
   * - hold buffers
     - 5,855
     - 5,876

The worst setup path is now a write address into port 2's beat 2 ring
macro, from the retire unit's word register through an ``INVx8`` of fanout
57, at +40.0 ps.

Resistance-aware global routing (``global_route -resistance_aware`` with the
router's default 10% of critical nets) was tried on the same tree at 6
threads. It took 30 minutes 47 seconds against 21 minutes 8 seconds, with 0
overflow after 17 extra iterations in both, and moved little: M7 carried
9.0% of its capacity against 7.8%, M5 26.9% against 28.6%. The run was
stopped in its repair to free memory for the detailed route, and the flow
does not set it.

Detailed route
--------------

Detailed routing ran on the database of the second repair at 8 threads with
no bound on its iterations. Pin access took 10 minutes 40 seconds.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Wall time
     - Peak memory
   * - 0
     - 77,621
     - 65 min
     - 43.3 GB
   * - 1
     - 24,855
     - 80 min
     - 45.2 GB
   * - 2
     - 22,175
     - 67 min
     - 45.2 GB

The third iteration took only 11% off, as the third of clock tree 2's route
did (9,594 to 7,963). The run was stopped after it, 3 hours 47 minutes in,
because it could not end within the working session and the router writes
no database before its end. Route 1 had 57,349 and then 14,457 violations
after its first two iterations at 12 threads, so route 3 routes worse in
detail despite its global route without overflow. The peak of 45.2 GB of
the machine's 47 GB came with 8 threads as with 12, so the step needs the
machine to itself.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22175.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    510      0    411      0     65      0     16      0
   EOL                  0    731      0    353      0    551      0     97      0     29      0      1
   Metal Spacing       24    335      0   2366      0    348      0    228      0    446      0      1
   Recheck             11    350      0    220      0     21      0      0      0      0      0      0
   Short                0   1143     38   5370     42    700      9     95      2    157      1      2
   eolKeepOut           0   2955      0   1001      0   2894      0    495      0    154      0      3

M3 holds 9,310 of the violations (5,370 shorts), M2 5,514 and M4 4,514. The
router writes its marker file only from iteration 5, so the places of the
violations were not read. A map of the routed database's placement in bins
of 20 by 10 um (a script of the run, not of the flow) puts the highest
signal-pin density in the south band under the return pins, 16 to 19.5
pins per um2 at x = 201 to 401 um with 55 to 73% of the free area in cells,
against 7 to 11 pins per um2 for whole rows of the block.

The same database holds 5,876 hold buffers, and 2,495 of them (42%) sit in
the lowest 10 um of the core, 1,301 between x = 200 and 300 um alone, among
4,812 cells there. These are the chains on the return input ports, whose
pins lie along that edge. The hold buffers of the input ports are thus the
main load of the band where the route stalls. Fewer of them (the ``HB``
delay cells, which the flow's dont-use pattern ``*xp*_ASAP7*`` bars, could
each take the delay of several buffers) or hold buffers kept away from the pins are the next work there,
together with a detailed route started at the beginning of a session.

.. image:: route_3_holds.png
   :alt: hold buffers of route 3's global-route database, in green, massed along the south edge

Clock tree 6: the HB delay cells
--------------------------------

The flow's dont-use list bars every cell named ``*xp*``, and with it the
four ``HB`` delay cells, so hold repair had only buffers. Clock tree 6 is the
committed tree's step (``4_cts``) on route 3's placement with the list
unchanged except that the ``HB`` cells are free, at 8 threads in 21 minutes.
The tree builder's own choices moved slightly too, since the branch balance
moved 73 branches in its first round against 74.

.. list-table::
   :header-rows: 1

   * - Figure after the tree (placement parasitics)
     - Committed tree
     - Clock tree 6
   * - hold cells (named ``hold``)
     - 4,562
     - 2,709 (hold repair reported 1,488 insertions, RSZ-0032)
   * - hold cells in the lowest 10 um of the core
     - 1,996 (1,146 at x = 200 to 300 um)
     - 1,023 (353 there)
   * - cells at x = 200 to 300 um in that row
     - 4,611
     - 3,815
   * - hold WNS at FF (margin 10 ps)
     - +10.0 ps, converged
     - +10.0 ps, converged
   * - setup WNS at SS at the end of repair
     - +0.1 ps
     - +0.2 ps
   * - skew at SS, FF
     - 101.8 ps, 66.9 ps
     - 99.0 ps, 79.0 ps
   * - port registers beyond 47.15 ps at SS, FF
     - 53, 0
     - 13 (worst -48.4 ps), 0
   * - ring macro offset at SS, FF
     - 38.6 to 85.2 ps, 21.4 to 46.3 ps
     - 30.4 to 85.2 ps, 15.5 to 47.7 ps
   * - clock pin slew at SS
     - 51.7 ps
     - 51.7 ps

The back end now frees the ``HB`` cells from the clock tree on
(``BACKEND_DONT_USE`` in ``mk/backend.mk``), while synthesis and placement
keep the list as it was. Global routing alone (a script of the run, without
the step's repairs) reached 0 overflow after 15 extra iterations in 16
minutes (the committed tree: 17 and 21 minutes), and read -100.0 ps of setup
at SS, -15.8 ps of hold at FF and 379 slew violations on global-route
parasitics before any repair. The global-route step with its repairs ran
next (below). The count of cells named ``hold`` differs from the repair's
own count with the delay cells, and the cause was not traced.

Global route of clock tree 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's global-route step (``do-5_1_grt``, 8 threads, 69 min 45 s) on
clock tree 6, with the stock repairs and the second repair of
``flow/route_post_hook.tcl``. Global routing reached 0 overflow after 15
extra iterations (18 min 27 s, 2,033,736 um of wire, M6 at 41.1% and M7 at
7.5% of their tracks).

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Committed tree (route 3)
     - Clock tree 6
   * - slew violations found by the stock repair
     - not recorded
     - 231, 326 buffers
   * - hold endpoints before the stock hold repair
     - not recorded
     - 1,112, worst -48.2 ps (a retire head register of port 3)
   * - setup at SS after the stock step
     - -138.9 ps
     - -2.5 ps (TNS -2.5 ps)
   * - hold at SS, FF after the stock step
     - +10.2 ps, +2.7 ps
     - +9.4 ps, +7.5 ps
   * - after the second repair: setup at SS
     - +40.0 ps
     - -2.5 ps (TNS -2.5 ps)
   * - after the second repair: hold at SS, FF
     - +10.2 ps, +5.4 ps
     - +10.0 ps, +10.0 ps
   * - after the second repair: slew, capacitance violations
     - 0, 0
     - 0, 0
   * - cells named ``hold`` in ``5_1_grt.odb``
     - 5,876
     - 3,736
   * - of them in the lowest 10 um of the core
     - 2,495
     - 1,048 (357 at x = 200 to 300 um)

The stock hold repair inserted 1,025 hold buffers (RSZ-0032) and the second
repair 6 more. The one setup miss is the enable of return channel 3's clock
gate (``u_ret_in.g_channel[3].u_gate.u_icg/ENA``) from the input port
``bufret3_valid``: the port's budget counts from the mean register clock
(632.2 ps) with 425 ps of external delay, while the gate's own clock arrives
at 278.0 ps, so the gate sees the enable 354 ps later than a register would.
The data path itself is the input buffer and 17.9 ps of wire (72 ps from
the port), and the gate's setup is 63.8 ps with 59.9 ps of slew on the
enable. Neither repair found a move (RSZ-0062). It is the same endpoint as
route 2's -17.8 ps.

Detailed route of clock tree 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's detailed-route step (``do-5_2_route``, 10 threads, no iteration
bound) on clock tree 6's ``5_1_grt.odb``, with the router saving its
database after each iteration (``flow/route_detail_hook.tcl``). It was
stopped during iteration 3, so that the session could end between runs;
``drt_iter2.odb`` holds the route after iteration 2.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route 3 (8 threads)
     - Clock tree 6 (10 threads)
   * - 0
     - 77,621 violations, 65 min
     - 73,488 violations, 48 min
   * - 1
     - 24,855, 80 min
     - 22,364, 62 min
   * - 2
     - 22,175, 67 min
     - 20,120, 57 min
   * - peak memory
     - 45.2 GB
     - 46.2 GB of 47 GB

After iteration 2 the router's own count by layer was M2 5,290, M3 8,768
(5,012 shorts), M4 4,737, V3 449 and V4 311, the rest on M5 to M7. The
shorts on M3 barely fell from iteration 1 (5,241), which the router's
search and repair does for violations against fixed shapes, not for
congestion.

The router keeps no markers in its saved databases, so the rules were
checked again on ``drt_iter2.odb`` with the router's own checker
(``drt::check_drc_cmd``) in one strip of the core, x = 250 to 280 um at
full height: 4,290 violations (the checker counts more kinds than the
router's iteration summary). 991 of them are shorts (692) and spacing
violations (299) on M3 between a signal and ``VDD`` or ``VSS``, and every
one lies within 0.15 um of the centre of an M7 stitching strap, while the
signal-to-signal M3 violations spread evenly across the strap pitch. The
grid stitches each M2 rail to each M7 strap of its net with a stack of
``1 x 4``-cut vias (``VIA23_1_4_78_78`` to ``via6_7_288_36``), whose pads on
M3 to M6 are 0.26 to 0.29 um wide. Under each strap there is such a pad
every 0.54 um, so about 8 M3 tracks under each of the two straps of every
5.4 um pitch (about 11% of M3) are blocked for vertical runs, and the cells
below them lose their M3 access. The checker needed 37 GB for the whole
core and was stopped; the strip took 123 s.

The stitching stacks need fewer cuts side by side (``add_pdn_connect
-max_columns`` on the M2 to M7 connection), which narrows their pads: to
about 0.12 um with two cuts, 0.03 to 0.05 um with one (both seen in a
floorplan of the frozen netlist). OpenROAD's grid analysis on clock tree 6's
placement (a script of the run: ``pdngen`` rebuilt the grid with each
variant, SS, 200 mW at an activity of 0.2, sources on the M9 straps, M8 and
M9 given M7's sheet resistance, which the kit's LEF lacks) gave 1.14% on
VDD and 1.10% on VSS with four cuts, 1.34% and 1.23% with two, and 1.72%
and 1.48% with one. The floorplan takes two. The M2 and M4
end-of-line keep-out violations (about 1,100 in the strip) are between
signals and are the kit's usual ones. Both need a new floorplan and
placement, which this run did not have.

``make route-resume``'s script was tried on a copy of this build with
``drt_iter2.odb`` (6 threads). It read the saved routes, redid pin access
and track assignment, and started the router's iteration 0, which reached
10% after 4 min 41 s with 23.6 GB, the pace and memory of a fresh route. It
was stopped there, so whether the resumed route keeps the saved progress is
not known.

Ring macro write and read slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ring_slack_report.tcl`` on clock tree 6's ``5_1_grt.odb`` with
wires estimated from the placement (``make`` target ``run``, 2 threads)
gives the worst setup slack at SS into each ring macro (write) and out of
it (read), and the worst hold slack at FF on both sides:

.. code-block:: text

   worst write setup 52.4 ps, worst read setup 429.2 ps, offset change -188.4 ps

Write setup lies at 52.4 to 120.7 ps over the 16 macros, read setup at
429.2 to 721.3 ps, write hold at FF at 37.0 to 117.8 ps and read hold at
85.2 to 137.1 ps. The read side needs none of the 30 to 85 ps by which the
macro clocks lead the registers at SS. Half the difference would move the
macro clocks 188 ps later, but write hold at FF bounds the move: at the
present 35 ps lead at FF the worst write hold is 37.0 ps, so the lead can
go to about 0 at FF (the macros on the mean register clock) before hold
repair has to add buffers on the ring inputs. That gives the broadcast
about 50 ps more at SS. The figures are on placement estimates, and route
1 lost 92 ps on the broadcast from global route to extraction, so the
choice is to be confirmed on extracted parasitics.

The same report with wires estimated from the global routes (a script of
the run that runs ``estimate_parasitics -global_routing`` before the report
script) gives:

.. code-block:: text

   worst write setup 39.6 ps, worst read setup 423.6 ps, offset change -192.0 ps

Write setup lies at 39.6 to 79.4 ps, most macros near the 40 ps margin to
which the global-route step repaired setup, read setup at 423.6 to 729.4 ps,
write hold at FF at 35.6 to 124.4 ps and read hold at 74.2 to 123.2 ps. The
write side's figures are thus those of a repaired path; the read side keeps
about 400 ps that the offset does not need to give it.
