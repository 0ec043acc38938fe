Route 2
=======

The second pass of the frozen RTL (``21d97cc``) from the floorplan, with the
fixes that route 1 and its sign-off run called for. Each run had a build of
its own, at 6 threads up to the clock tree and 8 for global routing.

Changes
-------

Return pins
   At two tracks apart, each return channel's 266 pins took 25 um of the
   73 um eighth of the south edge given to it. Under channels 0 and 1 the
   input registers, port buffers and 2,188 hold buffers filled the band to
   94%. A first try set ``place_pins -min_distance 5`` and changed nothing:
   the pins of a group came out two tracks apart, and the placed database
   was identical to clock tree 4's. The floorplan now places each return
   pin itself with ``place_pin``, five M5 tracks (0.24 um) apart, so a
   channel spans 64 um in the middle of its eighth.

Power grid
   The sign-off IR check found 6.04% on VDD and 5.86% on VSS at the
   descriptor FIFO macros and 3.6% at the rows between the east macro column
   of port 1 and the west column of port 2. The changes were tried with
   OpenROAD's grid analysis (``analyze_power_grid``) on route 1's placement,
   each instance at its workload power from the sign-off run, the grid
   rebuilt by ``pdngen`` with each variant. That placement lacks the buffers
   added later, so its power is 199 mW against 214 mW.

   .. list-table::
      :header-rows: 1

      * - Grid
        - VDD drop
      * - as route 1
        - 5.96%, FIFO macro of port 0 (the sign-off check gave 6.04%)
      * - FIFO M5 straps 0.12 um every 0.75 um, no limit on cut rows
        - 3.75%
      * - and M7 straps every 5.4 um
        - 3.64%, cells at most 2.1%
      * - FIFO macros stacked at the middle of the west edge (M7 every 5.4 um, straps 0.12 um every 0.75 um)
        - 3.12%
      * - and FIFO M5 straps 0.216 um every 1.0 um, no limit on cut rows
        - 2.63% (VSS 2.57%)
      * - the same with the limit of six cut rows kept
        - 2.97%
      * - FIFO M5 straps 0.408 um every 1.2 um, six rows
        - 3.14%
      * - FIFO M5 straps 0.216 um every 0.75 um, six rows (taken)
        - 2.86%
      * - M8 every 6 um
        - not built, pdngen stops with PDN-0179

   The limit of six cut rows stays, because taller arrays make M6 pads
   taller than the 640 nm that M6.W.2 allows. The grid taken therefore
   leaves the FIFO macros at about 2.9% on this placement, close to the
   limit, and the sign-off check on the routed database decides.

Port register clock gates
   After the tree, each clock gate of port registers is hung on the register
   tree net that brings its registers to their aim at SS (20 ps early for
   input registers, 20 ps late for output registers), measured and moved
   again up to three times (``flow/port_gates.tcl``). Tried on clock tree
   4's placement, it moved the four output-stage gates (from -57.7, -6.9,
   +37.2 and -39.0 ps to +19.9 to +23.1 ps) and the return input gate of
   channel 0 (+11.9 to -13.6 ps). Port registers more than 47.15 ps from
   the mean register clock at SS, counted on placement parasitics with the
   mean arrival of the sign-off command's SDC helper:

   .. list-table::
      :header-rows: 1

      * - Tree
        - beyond 47.15 ps
        - beyond 30 ps
        - setup WNS at SS
        - hold WNS at SS / FF
      * - clock tree 4
        - 271 of 2,509
        - 907
        - -6.3 ps
        - +10.8 / -22.6 ps
      * - clock tree 4 with the gates moved
        - 14 of 2,508
        - 402
        - -8.0 ps
        - -4.4 / -32.6 ps

   Hold repair after the tree still stops (RSZ-0064) on the scan inputs of
   the descriptor FIFO input registers, now at -32.6 ps at FF.

Clock tree
----------

The tree and its repair (``4_cts.odb``, 33 minutes), against clock tree 4 of
route 1, both on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 4
     - Route 2
   * - setup WNS / TNS at SS
     - -6.3 / -24.7 ps
     - -21.5 / -141.2 ps
   * - hold WNS at SS / FF
     - +10.8 / -22.6 ps
     - -19.6 / -60.7 ps
   * - hold buffers in the database
     - 6,181
     - 9,737
   * - ``clk`` skew at SS / FF
     - 114.5 / 86.5 ps
     - 151.7 / 114.5 ps
   * - ring macro offset at SS, mean and range
     - 52.9 ps, -0.2 to 74.5 ps
     - 76.7 ps, 37.5 to 113.0 ps
   * - port registers beyond 47.15 ps at SS
     - 271 of 2,509
     - 372 of 2,510
   * - densest 5 um bin of the south band
     - 94%
     - 80%

``route_2_cts.png`` shows this database. The south band is relieved: no
5 um bin there is above 80% after the tree,
where clock tree 4 had eight. The densest bins are now in the north band
above port 2's channel (x = 365 to 395 um, up to 92%).

The tree itself came out worse. The output-stage and return input gates
were moved as planned (output stages at +11.5 to +24.9 ps, return inputs at
-16.9 to -29.5 ps), but the descriptor input registers now hang on leaves
that arrive 47 to 71 ps late at SS. One such leaf is fed through a buffer
that repair put on a long clock wire (``wire40759``, BUFx16f), and its
registers' clock comes 77 ps after the mean at FF. Hold repair stopped at
-60.7 ps at FF (RSZ-0064) on ``g_issue[1].u_desc_fifo.in_data[0]``, the
first flop of scan chain 0, fed from ``scan_in[0]`` through three hold
buffers:

.. code-block:: text

   340.4  reference register clock (scan_in[0] arrives at 352.4)
   413.5  data at g_issue[1].u_desc_fifo.in_data[0]$_DFF_P_/SI
   464.0  clock at the register, after wire40759 (53.6 ps) and clkbuf_leaf_121_clk_regs (77.4 ps)
   -64.4  slack (VIOLATED), read again on the saved database

Of the 372 port registers beyond 47.15 ps, 141 are descriptor input
registers (late) and 156 return input registers of channel 3, whose gate's
registers average -28.9 ps but spread 40 ps under it now that the channel
is 64 um wide. The next step is to hang leaf buffers of port registers in
the same way as the gates, and to aim all of them at the mean. A trial of
that on this tree database brought the output-stage gates to -5.4 to +1.0
ps and the return input gates to -7.0 to +11.0 ps, but it needs about
three STA updates per driver (about five minutes each, for 31 drivers) and
had not reached the descriptor leaves when this record was written. It is
not in the flow.

Global route
------------

The committed global route step, unchanged (M6 at full capacity, M4 at
85%), converged in 11 extra iterations with no overflow, where clock tree 4
ended with 6 tracks in 6 gcells after 30:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1516217        624216           41.17%             0 /  0 /  0
   M6             2067894        865686           41.86%             0 /  0 /  0
   Total          9370648       3163567           33.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2054378 um

The step's repair on global-route parasitics then buffered 176 nets for
slew and capacitance and repaired setup from -106.9 ps (847 endpoints) to
-17.8 ps at SS on one endpoint, the enable of return channel 3's clock
gate. Hold repair went from -57.7 ps to -12.2 ps (TNS -21.6 ps) within 300
iterations and then stayed there for 1,400 more, adding 800 buffers with no
change, on the scan input of ``g_issue[2].u_desc_fifo.head_data[25]``. The
run was stopped there, 80 minutes into the step, so no ``5_1_grt.odb`` was
written.

.. code-block:: text

          0 |       0 |       0 |            0 |    +0.0% | -57.691 | -4243.471 | g_issue[2].u_desc_fifo.head_data[25]$_DFFE_PP_/SI
        300 |       0 |     697 |            0 |    +0.1% | -12.203 |  -370.059 | g_issue[2].u_desc_fifo.head_data[25]$_DFFE_PP_/SI
       1700 |       0 |    1852 |            0 |    +0.3% | -12.203 |   -21.598 | g_issue[2].u_desc_fifo.head_data[25]$_DFFE_PP_/SI


What was not run
----------------

Detailed routing, the final step and a sign-off run were not started, since
the global route step did not finish its repair and two router iterations
and the whole run take about four hours together. The IR drop of the new
grid, the routed timing and the port skew at sign-off are still to be
measured. The
database was built with the placement hook before it moved flops out of the
cell-table columns: two walker flops of port 3 stand in the column beside
port 0's east macros, which the floorplan check rejects on the placed
database. The hook now moves them to the band, and this was checked on the
placed database only.
