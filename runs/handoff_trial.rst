Hand-off trial
==============

The hand-off set was written by ``make handoff`` at commit ``e865c30`` from
route 1's ``6_final.odb`` and ``6_final.gds``, copied into a build of its
own, and read back by ``make handoff-trial`` as the chip level would read
it, with only the set and the installed ASAP7 platform. Route 1 is the best routed
database so far but is not signed off, and it was built with an older
floorplan: ``clk`` on the west edge at y = 122.124 um, the return pins two
M5 tracks apart and the descriptor groups spread along the west edge. The
pin order file holds the pins of route 2's floorplan with ``clk`` moved to
the middle of the south edge, so the two differ at those pins by design.

``make handoff`` took 15 minutes at 4 threads (SS and FF in a session each,
each with its own extraction). ``make handoff-trial`` took 5 minutes.
It reads the GDS with KLayout, then runs four OpenROAD sessions. The model
sessions read the platform's technology and cell LEFs, the macro LEFs and
Liberty files that the set's ``tech_setup.sh`` lists, the abstract and the
timing model of one corner, write a top that holds the block with the
netlist's port list, place the block at (30, 30) um in a die of 640 by
200 um and source the corner's ``func`` SDC. The flat sessions read the
netlist with the corner's SPEF and the same SDC.

Abstract and layout
-------------------

.. code-block:: text

   trial: outline 582.552 x 132.300 um, placed at (30.000, 30.000) to (612.552, 162.300) R0
   trial: obstruction M1: whole outline
   trial: obstruction M9: whole outline
   trial: supply pin VSS: 108 shapes on M9
   trial: supply pin VDD: 107 shapes on M9
   gds_cells: top cell rance_egr, outline (0,0;582.552,132.3)
   gds_cells: fakeram7_64x256: 16 placed, no layout
   gds_cells: fakeregfile_32x46: 4 placed, no layout
   gds_cells: fakeregfile_64x64: 4 placed, no layout

The outline is the die of the specification, and every layer from M1 to M9
is obstructed over all of it. The abstract writer's obstructions had ended
at the core's east edge, leaving a strip of 1.08 um open on every layer, so
``flow/handoff.tcl`` now widens them to the outline before the set is
written. The GDS holds empty cells for all three macro shapes, not only the
two register files, because the kit ships no layout for any of them.

Pins against the pin order file
-------------------------------

.. code-block:: text

   trial: pins as in the pin order file: 1331 of 2586, differing 1255
   trial: differing clk: 1
   trial: south edge order differs (1147 pins in the abstract, 1148 in the file), order of the 1147 pins in both agrees
   trial: north edge order agrees (1124 pins in the abstract, 1124 in the file), order of the 1124 pins in both agrees
   trial: west edge order differs (315 pins in the abstract, 314 in the file), order of the 314 pins in both agrees
   trial: clk insertion in the model, rise: early 402.64517 ps, late 686.91345 ps

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Route 1
     - Pin order file
   * - ``clk``
     - 1
     - west, M4, y = 122.124 um
     - south, M5, x = 291.276 um
   * - ``bufret{c}_*``
     - 1,062 of 1,064
     - two tracks apart, 25 um a channel
     - five tracks apart, 64 um a channel
   * - ``desc{p}_*``
     - 192
     - spread along the west edge
     - beside the stacked FIFO macros
   * - all other pins
     - 1,331
     - as in the file
     - as in the file

Every pin of the abstract is on the edge and layer that the file gives, except
``clk``, and along each edge the pins that both hold come in the same order.
The differences are exactly those of the floorplans, so none is a fault of
the views. The pins of the next route come from the file, and the
floorplan of this build places all 2,586 as the file gives them (floorplan
check, pin order: 0 of 2,586 pins differ).

Port timing
-----------

Each row is the worst slack over the interface, against the budgets of the
Interface specification as the SDC of the set gives them at the pins. The
model rows time the block through its timing model, the flat rows through its
netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS, model / flat
     - Hold SS, model / flat
     - Setup FF, model / flat
     - Hold FF, model / flat
   * - ``bufreq_*``
     - 425 ps
     - 235.5 / 258.5
     - 100.1 / 62.9
     - 368.0 / 379.0
     - 34.3 / 15.3
   * - ``bufret{c}_*``
     - 425 ps
     - 103.9 / 72.0
     - 73.4 / 48.3
     - 287.7 / 269.4
     - 8.0 / -11.2
   * - ``link_req_*``
     - 470 ps
     - 198.7 / 224.2
     - 107.7 / 62.9
     - 307.4 / 318.6
     - 52.0 / 28.0
   * - ``link_rsp_next``
     - 470 ps
     - 106.6 / 54.0
     - 173.6 / 145.6
     - 288.7 / 260.5
     - 72.5 / 53.4
   * - ``wrprog_*``
     - 470 ps
     - 63.3 / 10.1
     - 208.1 / 174.8
     - 269.7 / 239.0
     - 79.4 / 56.9
   * - ``desc{p}_valid``, ``desc{p}_data``
     - 470 ps
     - 113.2 / 63.0
     - 161.0 / 136.0
     - 288.8 / 261.5
     - 54.2 / 33.3
   * - ``desc{p}_ready``
     - 470 ps
     - 213.2 / 239.1
     - 105.5 / 59.4
     - 326.6 / 337.4
     - 47.7 / 23.2
   * - ``tx{p}_*`` outputs
     - 375 ps
     - 178.2 / 201.1
     - 57.8 / 14.4
     - 366.3 / 377.6
     - 19.6 / -2.4
   * - ``tx{p}_ready``
     - 375 ps
     - 70.7 / 29.5
     - 117.1 / 82.1
     - 290.5 / 272.4
     - 43.8 / 19.5
   * - ``ahb_*`` inputs, ``hresetn``
     - 2.0 ns
     - 1253.8 / 1211.9
     - 78.3 / 58.5
     - 1560.0 / 1534.5
     - 30.8 / 22.0
   * - ``ahb_*`` outputs
     - 2.0 ns
     - 1757.1 / 1765.8
     - 108.0 / 86.5
     - 1865.6 / 1872.6
     - 52.4 / 40.1

Flat timing meets every setup budget at both corners, the smallest margin
being 10.1 ps on ``wrprog_*`` at SS. It misses hold at FF on the return
inputs (-11.2 ps) and on the port bus outputs (-2.4 ps), part of route 1's
open hold item, which had no repair after global routing.

The models disagree with flat timing. Inputs come out up to 53.2 ps too good
in setup (``wrprog_*`` at SS), and outputs up to 46.1 ps too good in hold at
SS and 24.5 ps at FF (``desc{p}_ready``), while output setup comes out up to
25.9 ps too poor. A model holds one table for each arc, so it cannot carry the
early and late clock of the block's OCV derates, and a hold check read from
it misses the early clock that flat timing uses. A first model session at SS
with the chip's derates kept off the block's instance gave output hold 34 to
36 ps more optimistic still, so the integration notes tell the chip to leave
them on. The mean register clock arrival that ``make handoff``
measures for the plain port delays is 610.3 ps for ``clk`` and 243.6 ps for
``hclk`` at SS, the sign-off run's figures, once the port driver of the
constraints is in place. Without it the arrival read 575.5 ps.

Not checked
-----------

- No top was routed, so the router's access to the pins and the obstructions
  was not tried, and no DRC or LVS ran on a top.
- The ``shift`` SDC files were written but not read in the trial, and no TT
  model was written.
- The merge of the macro layouts from the memory release was not tried.
- The chip's grid was not joined to the M9 pins, and no drop was computed at
  the chip level.
- The abstract has no antenna data.
- The Rance-EGR specification still says that ``clk`` enters on the west
  edge (sections Clock plan and Pins). Its tree has not been built from the
  new pin.

Route 5's set
-------------

The set was written again by ``make handoff`` (3 threads) from route 5's
``6_final.odb`` and ``6_final.gds``, the final database without the ECO stage,
whose sign-off run gave SIGNOFF FAIL, and read back by ``make handoff-trial``
in the same way. The outline, the obstructions on M1 to M9, the 108 VSS and
107 VDD shapes on M9 and the GDS (231 cells placed, the 3 memory macros
without layout) came out as for route 1. Route 5 took its pins from the pin
order file, and the abstract agrees with it:

.. code-block:: text

   trial: pins as in the pin order file: 2586 of 2586, differing 0
   trial: south edge order agrees (1148 pins in the abstract, 1148 in the file), order of the 1148 pins in both agrees
   trial: north edge order agrees (1124 pins in the abstract, 1124 in the file), order of the 1124 pins in both agrees
   trial: west edge order agrees (314 pins in the abstract, 314 in the file), order of the 314 pins in both agrees
   trial: clk insertion in the model, rise: early 296.41931 ps, late 529.38184 ps

Port timing, model / flat, in ps (the table was written from the trial's
logs by a script of the run):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``bufreq_*``
     - 425 ps
     - 210.7 / 218.7
     - 118.6 / 97.3
     - 351.7 / 361.6
     - 59.8 / 42.4
   * - ``bufret*``
     - 425 ps
     - 132.0 / 109.9
     - 94.9 / 65.5
     - 296.4 / 284.9
     - 30.7 / 18.9
   * - ``link_req_valid``
     - 470 ps
     - 227.5 / 241.3
     - 93.1 / 61.5
     - 321.7 / 333.8
     - 56.7 / 34.1
   * - ``link_rsp_next*``
     - 470 ps
     - 103.2 / 75.0
     - 141.6 / 112.3
     - 291.0 / 268.1
     - 50.4 / 38.2
   * - ``wrprog_*``
     - 470 ps
     - 111.0 / 82.6
     - 152.6 / 121.5
     - 293.3 / 270.7
     - 53.2 / 40.1
   * - ``desc*_valid``
     - 470 ps
     - 102.9 / 70.7
     - 160.5 / 134.6
     - 301.9 / 277.4
     - 52.7 / 39.9
   * - ``desc*_ready``
     - 470 ps
     - 262.3 / 274.8
     - 84.9 / 51.4
     - 335.8 / 347.3
     - 52.3 / 28.5
   * - ``tx*_valid``
     - 375 ps
     - 193.8 / 201.4
     - 79.9 / 55.5
     - 373.0 / 383.7
     - 32.6 / 14.0
   * - ``tx*_ready``
     - 375 ps
     - 109.3 / 87.4
     - 115.5 / 84.1
     - 312.7 / 290.4
     - 47.9 / 34.3
   * - ``ahb_hsel``
     - 2000 ps
     - 1245.7 / 1199.2
     - 72.1 / 57.2
     - 1574.5 / 1547.2
     - 29.3 / 23.2
   * - ``ahb_hreadyout``
     - 2000 ps
     - 1757.9 / 1767.8
     - 106.6 / 87.8
     - 1866.1 / 1873.2
     - 50.0 / 38.3

Every interface meets its setup and hold budgets at both corners, in the
model and flat. The models again read better than flat timing, by up to
46.5 ps of setup at SS on an input (``ahb_hsel``, 32.2 ps on the data
interfaces) and up to 33.5 ps of hold at SS (``desc*_ready``), for the
reason given above. The design behind this set is not signed off.
