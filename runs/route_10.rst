Route 10: the global-route margins
==================================

Route 9's extracted setup came out 125 ps below its global-route figure
(route 8: 65 ps), with 394 pins over the slew limit before the repair
before fill (route 8: 180), and its detailed route crowded in the south
band under the return pins. Its global-route step was the first with a hold
margin of 15 ps and a slew margin of 20% (``flow/route_hook.tcl``). Route 10
tests whether those margins caused the difference. It starts from route 9's
tree database (``4_cts.odb``, copied into a build of its own), so the RTL,
placement and tree are route 9's, and it changes only the global-route
step's margins: the flow of ``59571cc`` with the ``HOLD_SLACK_MARGIN`` line
of ``flow/route_hook.tcl`` taken out, and in the first run the
``SLEW_MARGIN`` line as well. Figures are at SS with 5% OCV on the estimates of each
stage, unless they are said to be extracted.

What route 9's global route added
--------------------------------

The instance names of route 9's ``4_cts.odb`` and ``5_1_grt.odb`` (a script
of the run) show what the step's repairs added:

.. list-table::
   :header-rows: 1

   * - Cells added in the global-route step
     - Route 8
     - Route 9
   * - hold cells (``hold*``, nearly all ``HB4xp67``)
     - 480
     - 1,910
   * - slew buffers (``wire*``)
     - 60
     - 825
   * - all new cells
     - 654
     - 2,857
   * - of them in the south band, x = 240 to 360 um
     - about 60
     - 526

The step's RSZ-0032 lines count only 122 hold buffers for route 9 and 351
for route 8, so the run table's earlier counts came from the log, not the
database. Extraction still gave -11.8 ps of hold at FF before the repair
before fill (route 8: -12.8 ps), so the larger hold margin bought no hold
after extraction. The initial global route, before any repair, is the same
in route 9 and route 10 (1,945,278 um, no overflow after 12 extra
iterations), so the extra iterations against route 8's 4 come from the
placement and tree, not from the margins.

Both margins removed
--------------------

The first run took both margins away, so that hold repair used the 10 ps of
``flow/backend.mk`` and slew repair the limit itself (8 threads, 20 min):

.. code-block:: text

   [INFO RSZ-0038] Inserted 216 buffers in 145 nets.
   [INFO RSZ-0094] Found 1957 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 904 endpoints with hold violations.
   route_post_hook: final routes of the stock step: setup SS -75.8 ps (TNS -347.9 ps), hold SS 26.1 ps, hold FF 9.0 ps, slew violations 61, capacitance violations 0
   route_post_hook: after the second repair: setup SS -104.5 ps (TNS -159.1 ps), hold SS 26.1 ps, hold FF 9.8 ps, slew violations 25, capacitance violations 0

Without the slew margin's buffers on long nets the setup repair fell short,
and the second repair's routes left -104.5 ps. The detailed route was
stopped 5 minutes into its first iteration, since it would have started
far from timing.

Slew margin kept, hold margin of the tree
-----------------------------------------

The second run kept the slew margin of 20% and took hold repair back to
the 10 ps of ``flow/backend.mk`` (8 threads, 33 min 42 s):

.. code-block:: text

   [INFO RSZ-0038] Inserted 733 buffers in 508 nets.
   [INFO RSZ-0094] Found 1836 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
   route_post_hook: final routes of the stock step: setup SS -54.4 ps (TNS -152.2 ps), hold SS 26.1 ps, hold FF 9.4 ps, slew violations 53, capacitance violations 0
   route_post_hook: after the second repair: setup SS 15.2 ps (TNS 0.0 ps), hold SS 26.1 ps, hold FF 10.0 ps, slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - After the global-route step
     - Route 8
     - Route 9
     - Route 10
   * - setup at SS after the second repair
     - +19.9 ps
     - +40.0 ps
     - +15.2 ps
   * - hold at FF
     - +10.0 ps
     - +15.0 ps
     - +10.0 ps
   * - hold cells added
     - 480
     - 1,910
     - 759
   * - all new cells, of them in the south band at x = 240 to 360 um
     - 654, about 60
     - 2,857, 526
     - 1,706, 300

The detailed route started from this step.

Detailed route, repair and final
--------------------------------

``make route`` at 10 threads (1 h 50 min 40 s with the repair before
fill; detailed route 1 h 30 min, peak 41.1 GB) and ``make final`` at 4
threads. Violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 10
     - 13
     - 16
     - 21
   * - Route 10
     - 58,339
     - 13,258
     - 11,897
     - 1,302
     - 372
     - 142
     - 15
     - 1
     - 0
     - ended
   * - Route 9
     - 58,514
     - 13,870
     - 12,435
     - 1,285
     - 207
     - 71
     - 16
     - 1
     - 1
     - 0

.. code-block:: text

   eco: route repair swaps, before: setup WNS -117.4 ps, TNS -4303.9 ps at slow, hold WNS -10.3 ps at slow, -12.2 ps at fast, 346 max-slew and 0 max-capacitance violations
   eco: route repair swaps, after (estimated on the extracted wires): setup WNS -33.8 ps, TNS -86.5 ps at slow, hold WNS -10.3 ps at slow, -12.2 ps at fast, 340 max-slew and 0 max-capacitance violations
   route_repair: port clock pass 1: 5 of 6 cells swapped, 257 and 0 port registers beyond the window at slow and fast, 665.1 ps over it in all
   route_repair: port clock pass 2: 0 of 6 cells swapped, 257 and 0 port registers beyond the window at slow and fast, 665.1 ps over it in all
   route_repair: slew pass 1: 51 drivers swapped faster, 270 slew violations left
   route_repair: hold pass 1: 6 cells swapped slower, hold WNS 15.3 ps (TNS 0.0 ps) at slow, -0.3 ps (TNS -0.3 ps) at fast
   final_report: slow: setup WNS -33.8 ps, TNS -95.4 ps, hold WNS 15.3 ps, TNS 0.0 ps
   final_report: fast: setup WNS 216.7 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.3 ps

.. list-table::
   :header-rows: 1

   * - Figure (the repair's own timing, extracted)
     - Route 9
     - Route 10
   * - setup at SS on global-route parasitics
     - +40.0 ps
     - +15.2 ps
   * - setup at SS extracted, before the repair before fill
     - -85.5 ps
     - -117.4 ps
   * - setup at SS after it
     - -32.2 ps
     - -33.8 ps
   * - hold at FF before and after it
     - -11.8, +0.3 ps
     - -12.2, -0.3 ps
   * - pins over the slew limit before and after it
     - 394, 309
     - 346, 270
   * - port registers beyond the narrowed window at SS after it
     - 1 (0.3 ps over)
     - 257 (665.1 ps over in all)

Result
------

With 1,151 fewer cells added in the global-route step and 226 fewer in the
south band, the detailed route took 16 minutes less and ended after
iteration 16 against 21, but extraction took 132.6 ps of setup from the global-route
figure (route 9: 125.5 ps), and the hold at FF came out the same before
the repair. The hold cells of route 9's larger margin were therefore not
the cause of its larger gap between global-route and extracted setup, nor
of its crowded south band. Route 10 ends no better than route 9 in setup,
worse in hold at FF and far worse in the port window, where the second
port clock pass found no swap that helped, so it is not adopted. Route 9
stays the layout of the current RTL, and ``flow/route_hook.tcl`` keeps its
margins of 15 ps for hold and 20% for slew.

Not run
-------

No sign-off run and no layout picture were made of route 10, since it is
not adopted. The cause of the larger setup gap of routes 9 and 10 against
route 8 (65 ps) was not found; both share route 9's placement and tree.
``make ring-slack`` on the tree databases (placement parasitics) gives
route 8 and route 9 the same worst ring macro write setup after the tree
(+2.8 and +1.3 ps), so the ring macro offset does not explain it.
