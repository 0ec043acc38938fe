ECO stage trial
===============

The ECO stage (``flow/eco.tcl``) runs in the fill step, before fill cells,
on the detail-routed ``5_2_route.odb``. Its first trial ran on route 1's
database, the only one of the frozen RTL routed in detail so far, at 4
threads.

Route 1 is unfinished (14,457 router violations after two iterations, 6
tracks of global-route overflow), so the trial tests the stage's steps, not
the closure of route 1.

.. code-block:: text

   eco: before: setup WNS -240.6 ps, TNS -15043.2 ps at slow, hold WNS -28.3 ps at slow, -43.5 ps at fast, 955 max-slew and 2 max-capacitance violations
   eco: legalized 6566 cells among 111329 locked in 9 s
   eco: 12567 nets changed, 6719 wires removed

The extraction agreed with route 1's final report. Repair added 5,848 cells
(478 buffers for slew and capacitance, 5,370 named as hold buffers) and
resized 718. Hold repair itself reported 2,433 hold buffers (RSZ-0032), and
the difference to the 5,370 new ``hold`` cells was not traced. The repair's
own end figures were +0.08 ps of setup and +10.0 ps of hold, but they are
optimistic: while a SPEF is read, a net that repair changes has no
parasitics (EST-0027), and setup repair started from -150.4 ps, not from
-240.6 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Peak memory
   * - extraction, write and read of the SPEF
     - 264 s
     - 2.9 GB
   * - figures
     - about 1.5 min
     - 4.6 GB
   * - repair of slew and capacitance, setup, hold
     - 36 s, 113 s, 128 s
     - 5.4 GB
   * - legalization of the changed cells
     - 9 s
     - 5.4 GB
   * - incremental global route
     - did not end
     - 5.4 GB

The incremental global route did not end on route 1's overflowed guides. At
the router's default of 50 congestion iterations it was stopped after 28
minutes, and with 3 iterations it had not ended after 13 minutes, when it
was stopped to free memory for route 3's detailed route. Detailed routing,
the second extraction and the retry after DRT-1231 have therefore not run,
and there are no figures after the round. The stage has to be run on a
finished route of the current flow.

Second trial: route 4
---------------------

The second trial ran the stage on route 4's database after iteration 14 of
its detailed route (150 router violations, no global-route overflow), copied
to ``5_2_route.odb`` in route 4's build, at 4 threads beside route 5's
detailed route. It is the first extraction of a route since route 1.

.. code-block:: text

   eco: before: setup WNS -104.5 ps, TNS -2808.7 ps at slow, hold WNS 1.8 ps at slow, -22.2 ps at fast, 657 max-slew and 0 max-capacitance violations
   eco: 14 clock gates swapped to SLVT
   eco: repair added 935, resized 201 (171 of them on the same footprint) and removed 0 instances in 423 s
   eco: legalized 965 cells among 110375 locked in 4 s
   eco: 1911 nets changed, 976 wires removed
   eco: incremental global route in 142 s

Route 4 read +24.8 ps of setup on its own global routes after the second
repair, so extraction took about 129 ps from it. The cause is recorded in
layer_rc.rst. Repair found 330 slew violations (280 buffers), 169 setup
endpoints, which it brought to +10.0 ps with 221 resized cells and 2
buffers, and 590 hold endpoints, which 121 hold buffers (RSZ-0032) brought
to +5.6 ps, short of the 10 ps margin (RSZ-0064). All of these figures rest
on the repaired nets' estimates (EST-0027). Unlike on route 1, the
incremental global route ended, in about 2 minutes.

The detailed route did not end. Its pin access took 18 min 40 s, track
assignment then laid out 528,906 vertical and 397,184 horizontal wires,
which is every net of the block and not the 1,911 changed ones, and
iteration 0 started over the whole die. Both attempts were ended by the
kernel for memory beside route 5's detailed route, in iteration 0, at 14.5
and 26.0 GB of the stage's own peak. Track assignment over every net and a
peak like a full route's show that the installed router runs its first
passes over the whole block even on a routed database. Iteration 0 reported
no progress before it was ended, so how much of the saved routing it keeps
was not seen. At that cost the stage's detailed route takes about as long
as a full one (4 to 5 hours for this block), and so does ``make
route-resume``. The stage has therefore still not completed, and route 5 was
taken to its final database without it. To fit in a session the stage has to route only the
changed nets, for example with every other net held as a special net for
the router's run, or the repair has to move before detailed routing, with
estimates that agree with extraction.

Routing only the changed nets
-----------------------------

The stage now routes the changed nets in an OpenROAD session of its own
(``flow/eco_route.tcl``). It writes the repaired block as DEF with those nets
unrouted, the global routes as guides and the list of the nets; the session
reads the DEF, turns the wires of every other routed net into special wires
of the same shapes (``hold_as_special`` in ``flow/eco_procs.tcl``), so that
the router holds them fixed, routes, and writes the changed nets' wires as
text, which the stage builds back into its block (``write_wire`` and
``read_wires``).

A trial of the procedure on route 5's ``5_2_route.odb`` (a script of the
run): the wires of 283 nets (every 400th routed signal net) were written as
text and removed, the block written as DEF, the routing session run at 10
threads with its guides from route 5's global route, and the new wires built
into a fresh copy of the database. The first text of the 283 nets, built
back and written again, was identical to it.

.. code-block:: text

   eco_route: 113189 nets held as special nets with 3240356 shapes in 140 s, 283 nets to route
   [INFO DRT-0199]   Number of violations = 564.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 72.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 54.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 21.     (iterations 3 and 4)
   eco_route: detailed route in 1874 s

The route took 31 minutes, of which pin access over the whole block took
about 10 and each of the first two iterations about 10; the router peaked
at 31.3 GB, so its workers cost as much memory as in a full route even with
few nets. The held nets added no violation: the 8 seam violations of route 5
lie between fixed shapes and were not counted, and the final report held 4
minimum-cut violations on one rerouted net that the router had taken up to
M9 and the pad layer, since the session set no layer range. The stage now
passes the flow's routing layers (M2 to M7) to the router.
