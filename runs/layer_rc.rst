Global-route estimates against extraction
=========================================

Route 4 read +24.8 ps of setup at SS on its global routes after the second
repair, with the flow's 40 ps margin, and -104.5 ps once its detailed route
(iteration 14) was extracted by the ECO stage (eco_stage.rst). The margin
had been taken from route 1, which lost 92 ps. This record finds where the
difference comes from, on route 4's own databases, and fits the layer RC of
the estimates to the extraction.

Fit of the layer RC
-------------------

``make layer-rc`` (``scripts/fit_layer_rc.py``) measures every routed net of
``drt_iter14.odb`` by layer and fits, by least squares over the 27,998
signal nets of 10 um or more, a capacitance and a resistance per micron of
each layer to the nets' totals in the stage's SPEF (``5_3_eco_before.spef``).
It writes ``build/layer_rc.tcl``.

.. code-block:: text

   fit_layer_rc: 27998 signal nets, capacitance residual 1.73 fF rms against a mean of 11.48 fF
   fit_layer_rc: signal wire 0.1992 fF/um 19.46 ohm/um, clock wire 0.1798 fF/um 51.67 ohm/um over 46294 um

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Capacitance, platform (fF/um)
     - Capacitance, fitted (fF/um)
     - Resistance, platform (ohm/um)
     - Resistance, fitted (ohm/um)
   * - M2
     - 182,341
     - 0.1845
     - 0.1774
     - 46.2
     - 30.2
   * - M3
     - 306,460
     - 0.1540
     - 0.1754
     - 36.3
     - 32.5
   * - M4
     - 367,433
     - 0.1894
     - 0.2197
     - 20.3
     - 17.6
   * - M5
     - 231,288
     - 0.1716
     - 0.1938
     - 19.3
     - 17.9
   * - M6
     - 471,098
     - 0.1761
     - 0.2115
     - 11.9
     - 10.1
   * - M7
     - 53,363
     - 0.1470
     - 0.1854
     - 12.5
     - 10.6

The extraction gives 12 to 26% more capacitance per micron than the
platform's values on M3 to M7, where the broadcast and the long control
nets run, and less resistance. The fitted resistances fold the vias of
each net's own route into the layers that it uses, so they are the least
certain part of the fit.

Estimates and extraction on one route
-------------------------------------

A script of the run routed route 4's ``5_1_grt.odb`` globally again with the
flow's layer adjustments and read the same netlist three ways: global-route
estimates with the platform's RC, with the fitted RC, and the extracted
SPEF of the detailed route.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS at SS
     - Hold WNS
     - Worst broadcast path (channel 1 bit 119 to port 3's beat 1 macro)
   * - global route, platform RC
     - -17.0 ps
     - -21.8 ps
     - +73.0 ps
   * - global route, fitted RC
     - -49.5 ps
     - -10.4 ps
     - +37.6 ps
   * - extracted detailed route
     - -104.5 ps
     - -22.2 ps
     - -104.5 ps

On the 30 endpoints that fail extracted, the platform estimate was on
average 66.3 ps optimistic and the fitted one 49.8 ps. On the worst path the
data path takes 575.3 ps with the platform's RC, 603.8 ps with the fitted RC
and 726.0 ps extracted. Most of the rest lies in the wire delay of three long
nets, seen in the delay of the cell after each:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Route (um by layer, vias)
     - Next stage, fitted RC
     - Next stage, extracted
   * - ``INVx4`` ``_095603_``, 53 fF
     - M2 21, M3 35, M4 57, M5 24, M6 77, M7 3; 174 vias
     - 158.1 ps
     - 189.1 ps
   * - ``BUFx2`` ``place33611``
     - M3 10, M4 27, M5 46, M6 90; 135 vias
     - 84.3 ps
     - 143.0 ps

The detailed routes of these nets change layer often, with 135 to 174 vias
over 170 to 220 um, while a global route sees only the few layer changes of
its own guides. The extracted resistance of ``place33611``'s net is 4.5 kohm
over 173 um. Its layers account for about 2.5 kohm at the fitted values and
its 135 vias for the rest, about 15 ohm each. The clocks account for about 20 ps more: the ring macro's clock
arrives 41 ps earlier extracted than estimated and the launching register's
24 ps earlier.

So the fitted RC takes about a quarter of the difference away, and the rest
belongs to the broadcast's routes. Long nets of the broadcast need planned
repeaters at short spacing, or layers of their own, before a margin can
cover them (specification, Broadcast budget).

Fitted RC at placement and in the tree
--------------------------------------

A trial from route 5's floorplan (its own build, 4 threads) read the fitted
file at every stage from global placement on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (platform RC)
     - Trial (fitted RC)
   * - setup at SS after resizing (``3_4``), placement estimates
     - +22.4 ps
     - +40.0 ps
   * - after the tree: setup, hold at SS, hold at FF
     - -11.2, +9.9, +2.1 ps
     - +1.3, +22.5, +8.3 ps
   * - skew at SS, at FF
     - 139.4, 107.4 ps
     - 100.7, 57.0 ps
   * - port registers beyond 47.15 ps at SS, at FF
     - 0, 0
     - 256, 0 (worst +55.3 ps, port 1's output registers)
   * - hold buffers after the tree
     - 2,680
     - 3,405

The placement estimate gets more optimistic, because the fitted signal wire
has less resistance, and the branch balance left port 1's output clock gate
49.5 ps late at SS. The trial was stopped after the tree, and the fitted RC
was next tried at global route alone.

Fitted RC at global route
-------------------------

A second trial ran the flow's global-route step (its own build, 4 threads,
68 min 55 s) on route 5's tree, with the route hook reading the fitted file
ahead of the repairs.

.. code-block:: text

   route_post_hook: final routes of the stock step: setup SS 37.0 ps (TNS 0.0 ps), hold SS 24.0 ps, hold FF 4.3 ps, slew violations 43, capacitance violations 0
   route_post_hook: after the second repair: setup SS -162.0 ps (TNS -272.7 ps), hold SS 24.0 ps, hold FF 10.0 ps, slew violations 15, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (platform RC)
     - Trial (fitted RC)
   * - setup endpoints before the first timing repair, worst
     - 808, -96.3 ps
     - 998, -121.7 ps
   * - first timing repair: resized, buffers
     - 551, 122
     - 831, 127
   * - setup after the stock step's final routes
     - +3.9 ps
     - +37.0 ps
   * - setup after the second repair and its routes
     - +40.0 ps
     - -162.0 ps (3 endpoints)
   * - hold at FF, slew violations at the end
     - +10.0 ps, 12
     - +10.0 ps, 15
   * - overflow
     - 0 after 14 extra iterations
     - 0 after 14 extra iterations

The fitted RC found about 200 more endpoints to repair, and the stock step
ended 33 ps better. The second repair then reached its margin, but the
incremental route after it moved three broadcast nets of channel 1's bit 168
onto routes that its estimate puts at 157.6 and 167.9 ps of wire delay, and
nothing repaired them afterwards. The step has this weakness with either
RC, since its last incremental route is never repaired again, but here it
leaves the trial worse than route 5 at the end of the step.

The fitted RC is therefore not adopted. The fit stays available as ``make
layer-rc``, which writes ``build/layer_rc.tcl`` and is not read by the flow.
The broadcast's own repeaters, and a repair after the last incremental
route, come first.

Not checked
-----------

The fit comes from one route. It was not compared with the extraction of
another route, and the sign-off extraction was not read against it.
