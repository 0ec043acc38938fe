Clock tree 2
============

The second clock tree, built by ``make cts`` at 8 threads from the database
of placement 10 (the RTL of ``8a8ac66``, unchanged since), with the flow of
``4d6ac28``. It differs from clock tree 1 in three ways: the scan chains are
ordered again by clock leaf once the tree is built, every macro has a clock
buffer of its own, and global routing gives M6 an adjustment of 0.10 in
place of the stock 0.25. The step took 17 minutes.

Scan order after the tree
-------------------------

Clock tree 1 needed 15,638 hold buffers, most of them on scan links between
flops on different branches of the tree. A reading of its tree database
before repair, with the chains as stitched by location, gave these hold
figures (placement parasitics, clock wires on M5):

.. code-block:: text

   before: slow hold WNS -134.6 TNS -92871.6
   before: fast hold WNS -94.8 TNS -66382.0
   before: hold violations 3594

The chains keep their flops and ends and are ordered again in the post-tree
hook. Flops are grouped by clock leaf net, the leaves are split into four rows
by their clock arrival at SS, latest first, and each row is crossed along the
band. Cross-leaf links fall from 11,209 to 2,368 of 16,964, and the chain
wire grows from 42,486 to 61,649 um. On the same database:

.. code-block:: text

   after: slow hold WNS -110.8 TNS -51746.4
   after: fast hold WNS -81.3 TNS -27883.7
   after: hold violations 2074

Of the 2,074 endpoints left, 202 are scan inputs. The rest are functional
data inputs between gated and free branches: the word-entry and position
registers of the retire units loaded from the broadcast (798), the return
input registers (261) and the descriptor FIFO inputs and macros (about 400).

The tree option ``-balance_levels`` was tried on the way (CTS_ARGS) and gave
the same tree to the picosecond (the same macro arrivals in every round of
the post-tree hook), so it is not used.

Tree and repair
---------------

From ``4_cts_clock.rpt`` and the post-tree hook:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 1
     - Clock tree 2
   * - ``clk`` insertion at SS, mean (range)
     - 651 ps (505 to 737)
     - 653 ps (511 to 737)
   * - ``clk`` skew, SS / FF
     - 159 / 103 ps
     - 154 / 98 ps
   * - largest register clock-pin slew at SS
     - 138 ps
     - 88 ps
   * - cell-table macro clock slew at SS
     - up to 253 ps
     - 126 ps
   * - ring macros ahead of the registers at FF (target 35 ps)
     - mean 31 ps
     - mean 31 ps, -46 to +52 ps
   * - hold buffers
     - 15,638
     - 7,771
   * - hold WNS after repair, SS / FF
     - -55.0 / -55.0 ps
     - +9.7 / +8.3 ps (margin 10 ps)

Each macro's buffer sits at its clock pins and takes its input from the tree
net nearby whose arrival best meets the macro's target at FF. The cell-table
and FIFO macros came within 17 ps of the mean register arrival at FF, except
the cell table of port 3 (+56 ps). Two ring macros of port 3 stayed 40 to
70 ps behind their target, because no early net of the tree lies within
120 um of them.

Setup after the tree
--------------------

The hook printed a worst slack of -243.4 ps at SS. Read again with the
functional SDC of ``4d6ac28``, the worst slack at SS is -80.5 ps (TNS
-10.4 ns) and FF has +133.4 ps:

.. code-block:: text

   timing: slow setup WNS -80.5 TNS -10425.5 hold WNS -16.9 TNS -16.9
   timing: fast setup WNS 133.4 TNS 0.0 hold WNS -13.5 TNS -13.5

The -243.4 ps came from two faults of the constraints, both fixed in
``4d6ac28``. ``scan_in[15]``, which feeds the ``hclk`` chain, was timed on
``clk`` (-307 ps), and the bound on ``rst_n`` ignored clock latency while its
port budget counted from the mean register clock (-288 ps).

The paths left at SS end on the input registers of the descriptor FIFOs of
ports 2 and 3:

.. code-block:: text

   desc3_valid (in)                       1192.9
   hold42236/Y (BUFx2_ASAP7_75t_R)   42.4 1235.3
   hold42035/Y (BUFx2_ASAP7_75t_R)   35.3 1270.5
   input1915/Y (BUFx2_ASAP7_75t_R)   33.4 1304.0
   hold42036/Y (BUFx2_ASAP7_75t_R)   31.1 1335.1
   place37058/Y (BUFx3_ASAP7_75t_L)  76.1 1411.2   fanout 47
   _147807_/Y (AND3x1_ASAP7_75t_R)   61.8 1473.0
   ...
   g_issue[3].u_desc_fifo.in_data[2]/D    1553.8   slack -80.5

``desc{p}_valid`` enables all 46 data registers of its FIFO input, and hold
repair put its buffers on that shared net, ahead of the fanout.

Port registers
--------------

Sign-off holds every register on a port path within 30 ps of the mean
register arrival. A reading of the tree database found 878 of 2,514 port
registers outside that window: 524 return input registers 33 to 61 ps early
at SS, 256 output registers of the retire units 64 to 68 ps late, and a few
others. A trial in the post-tree hook that put a clock buffer in front of
each early group brought the early ones within the window, but the return
input registers then launch the broadcast later, and setup at SS fell to
-373 ps (TNS -270 ns) before repair. Hanging the late groups' leaf buffers
one level higher loaded the trunk and moved every register below it. Neither
is in the flow.

Global route
------------

``make route`` on this database (8 threads) ended global routing with no
overflow after 12 extra iterations; the same setting on the database of clock
tree 1 (166 overflows with the stock adjustment) also ended with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1325127        527712           39.82%             0 /  0 /  0
   M4             1375843        564546           41.03%             0 /  0 /  0
   M6             1851005        723685           39.10%             0 /  0 /  0
   M7             1367207         73465            5.37%             0 /  0 /  0
   Total          9239633       2924014           31.65%             0 /  0 /  0

Detailed route
--------------

Detailed routing started from that global route at 8 threads. Its first
iteration took 51 minutes and peaked at 40.8 GB of the machine's 47 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49460.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    459      0    357      0    244      0     25      0
   EOL                  0   2313      0    634      0    357      0     92      0     39      0      5
   Metal Spacing       22   1026      0   2365      0    498      0    290      0   1473      0     14
   Recheck             23   5998      0   3532      0    959      0    405      0    130      0     15
   Short                0   4617    171   3448     46    839    101    451     51    519      5     10
   eolKeepOut           0  11943      0   2051      0   2004      0   1337      0    572      0     20

About three quarters of the violations (37,927) are on M2 and M3, where the cells'
pins are reached, and only 2,733 on M6, so the widened M6 is not their main
cause.

The next iterations converged, each in about 50 to 70 minutes, with the
memory held near 41 GB (peak 43.3 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - M2
     - M3
   * - 0
     - 49,460
     - 25,897
     - 12,030
   * - 1
     - 9,594
     -
     -
   * - 2
     - 7,963
     - 2,709
     - 3,640

The route was stopped early in iteration 3, the fourth, so that the
machine's memory was free for the build of the changed RTL; this record has
no routed database, GDS or sign-off run. Its RTL has since changed (clock
tree 3 and later), so the next route starts from a new tree. Memory sets the
thread count there: 8 threads came within 5 GB of the machine's 47 GB.
