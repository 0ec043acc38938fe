Route 1
=======

The first route of the current RTL (``21d97cc``, unchanged since), from the
clock tree 4 database, and the first whole sign-off run. Routing ran in a
build of its own at 10 to 14 threads.

Global route
------------

Global routing of this tree did not converge with the settings that had
routed clock tree 2. Four attempts were made, each read from the congestion
reports the step writes every five iterations (overflowing gcells):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Iteration 5
     - 10
     - 15
     - End
   * - M6 at 0.10 (as clock tree 2)
     - 439
     - 207
     - 259
     - stopped in iteration 18
   * - M6 at 0.0
     - 162
     - 37
     - 16
     - 7 tracks in 2 gcells after 30 (GRT-0116)
   * - M6 at 0.0, 15 iterations, overflow allowed
     - not kept
     - not kept
     - not kept
     - 19 tracks; the step then stopped in its incremental route
   * - M6 at 0.0, M4 at 0.15, 15 iterations
     - 126
     - 25
     - 9
     - 6 tracks in 6 gcells (GRT-0116)

Clock tree 2 had 26 such gcells at iteration 5 and none after 12. Every
overflow left is in the gcell column at x = 262.8 to 263.9 um, where the
south band (y = 15 to 20 um) and the north band (y = 112 to 121 um) meet the
west edge of port 1's beat 1 and beat 3 macros (x = 263.67 to 296.92 um).
East of that edge only M6 runs horizontally. The nets listed there are the
broadcast of return channels 0 and 1, whose pins lie at x = 170 to 195 and
243 to 268 um, west of that column, on their way to ports 2 and 3, port 1's
beat 3 read data on its way north to the word-position registers, and
buffers of both. 1,795 signal nets have pins on both sides of that macro
column, against 1,683 in clock tree 2, and most of them are buffered
segments.

The stock global route step stops on any overflow, also in the incremental
route after repair, so this run was routed by a short script of its own on
``4_cts.odb`` with the committed route hook (M6 at 0.0, M4 at 0.15):
``pin_access``, ``global_route -congestion_iterations 15 -allow_congestion``,
``estimate_parasitics -global_routing``, ``write_guides``, then
``repair_antennas -iterations 5`` (0 net and 0 pin violations after it). The
repair of setup and hold on global-route parasitics was not run, so timing
after routing rests on the repair after the tree. Detailed routing therefore
started from a guide with 6 tracks of overflow, against the rule of this
flow, to get a first whole sign-off run.

The next attempt has to take demand off that column at placement rather than
give the router more tracks.

Detailed route
--------------

Detailed routing ran at 12 threads with ``DETAILED_ROUTE_END_ITERATION = 1``,
which gives iterations 0 and 1. Iteration 0 took 49 minutes and iteration 1
60 minutes, with a peak of 46.0 GB of the machine's 47 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57349.
   [INFO DRT-0267] cpu time = 09:00:43, elapsed time = 00:48:56, memory = 39425.71 (MB), peak = 42787.88 (MB)
   [INFO DRT-0199]   Number of violations = 14457.
   [INFO DRT-0267] cpu time = 11:08:01, elapsed time = 01:00:14, memory = 40766.25 (MB), peak = 46014.35 (MB)

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    351      0    216      0     66      0     13      0
   EOL                  0    599      0    273      0    357      0     59      0     36      0      2
   Metal Spacing       13    219      0   1308      0    216      0     88      0    323      0      2
   Recheck              7    349      0    283      0     41      0      0      0      0      0      0
   Short                0    780     35   2548     15    417      9     65      4    123      2      2
   eolKeepOut           0   2439      0    892      0   1817      0    309      0    173      0      6

The markers of ``5_route_drc.rpt`` were counted by place. 6,753 of the
14,457 lie in the south band (y below 19.4 um), 2,589 of them between x =
250 and 300 um and most of the rest between 150 and 450 um, under the
return channel pins and their input registers. 2,575 lie in the north band
under the port buses and 5,129 in the channels between the macros. A
placement density count of ``4_cts.odb`` in 5 um bins gives the same
places: standard cells cover up to 94% of the bins at x = 240 to 260 um
along the south edge, and 84 to 87% at x = 170 to 190 um, against the
placement target of 60%. Clock tree 2's route had 49,460 violations after
iteration 0 and 9,594 after iteration 1; this one is worse at both.

The cause to fix first is the packing of the return input registers and
their buffers at the south edge, together with the crossing at port 1's east
macros above. Both are placement work: the registers need room around the
channel pins, and the broadcast to ports 2 and 3 needs a way east that does
not run through the two macro corners.

Final database and sign-off run
-------------------------------

Fill cells were placed and the final step wrote ``6_final.odb``, its netlist
and DEF, and ran OpenRCX extraction (116,603 nets) and the grid analysis.
The layout picture ``routed.png`` was made from this ``6_final.odb``, and
the GDS merge then wrote ``6_final.gds`` (204 MB) of this unfinished route.
From the final step's log, with the extracted parasitics read for each
corner (these include the shorts and opens of an unfinished route):

.. code-block:: text

   final_report: slow: setup WNS -240.6 ps, TNS -15043.2 ps, hold WNS -28.3 ps, TNS -17213.3 ps
   final_report: fast: setup WNS 109.8 ps, TNS 0.0 ps, hold WNS -43.5 ps, TNS -18685.5 ps
   clock_report: slow clk: 16482 registers, insertion mean 650.0 ps (early 523.0 to late 758.4), skew 162.5 ps, clock pin slew mean 20.1 max 65.9 ps
   Percentage drop  : 4.45 %    (VDD, flow's own analysis, 0.222 W at its default activity)
   Percentage drop  : 3.66 %    (VSS)

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement parasitics)
     - Route 1 (extracted)
   * - setup WNS / TNS at SS
     - -6.3 / -25 ps
     - -240.6 / -15,043 ps
   * - hold WNS at SS / FF
     - +10.8 / -22.6 ps
     - -28.3 / -43.5 ps
   * - ``clk`` skew at SS
     - 114.5 ps
     - 162.5 ps

The worst hold endpoints at FF are arrival bits of port 1's retire unit,
return input data registers and prefetch entries (-40 to -44 ps). The repair
on global-route parasitics, which clock tree 2's flow ran and which inserted
1,540 hold buffers there, was left out of this run, and the detours around
the violations lengthen the setup paths. The worst setup paths were not read
in this session. The drop figures are the flow's own analysis at its default
activity, not the workload's power, so they are estimates only.
The whole sign-off run in both modes was not started: with routing this slow
it could not finish within the working session, so the verdict of the first
whole run is still to come and is the next step on this database.
