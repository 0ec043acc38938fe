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

Third trial: route 5
--------------------

The stage on route 5's routed database (after iteration 27, 8 router
violations), copied to a build of its own, at 8 threads, with the fill,
final database and GDS steps after it (a script of the run).

Extraction agreed with route 5's sign-off run. Read before extraction, the
port budgets had put the worst hold at SS at -3.5 ps; read again on the
extracted clock they give -26.6 ps on ``scan_in[0]``, as sign-off did, so
the stage now reads the constraints again after each extraction.

.. code-block:: text

   eco: before: setup WNS -143.5 ps, TNS -2809.4 ps at slow, hold WNS -26.6 ps at slow, -12.1 ps at fast, 448 max-slew and 0 max-capacitance violations
   eco: 3 input ports given a port buffer: scan_in[0], scan_in[1], scan_in[5]

The ring macro clock delays, measured stage by stage with delay cells
inserted straight in the database (an earlier form of the step), gave on
the extracted parasitics:

.. code-block:: text

   eco: g_return[0].u_ring.g_beat[1].u_sram.u_macro: 3 stages, write setup -143.5 to 21.5 ps, write data hold at FF 127.7 to 21.0 ps, read setup 696.7 to 499.5 ps
   eco: g_return[0].u_ring.g_beat[2].u_sram.u_macro: 2 stages, write setup -42.3 to 58.6 ps, write data hold at FF 179.1 to 121.3 ps, read setup 595.2 to 474.3 ps
   eco: g_return[0].u_ring.g_beat[3].u_sram.u_macro: 2 stages, write setup -54.6 to 57.0 ps, write data hold at FF 116.3 to 44.6 ps, read setup 564.5 to 431.5 ps
   eco: g_return[1].u_ring.g_beat[1].u_sram.u_macro: 1 stages, write setup -9.4 to 48.0 ps, write data hold at FF 73.6 to 39.0 ps, read setup 676.6 to 610.2 ps
   eco: g_return[2].u_ring.g_beat[0].u_sram.u_macro: 1 stages, write setup -28.4 to 14.5 ps, write data hold at FF 76.3 to 59.5 ps, read setup 624.4 to 572.9 ps
   eco: g_return[3].u_ring.g_beat[1].u_sram.u_macro: 1 stages, write setup -28.1 to 17.1 ps, write data hold at FF 184.6 to 164.9 ps, read setup 695.7 to 641.8 ps

An ``HB4xp67`` stage ahead of the macro's clock buffer delays its clock by
43 to 57 ps at SS and 17 to 36 ps at FF. Port 0's beat 1 macro, the worst
on route 5 (-143.5 ps), met its write setup with three stages while its
write data kept 21.0 ps of hold at FF and its read side 499.5 ps of setup.
Port 0's beat 0 macro (-83.4 ps) got no stage: the first already took its
write data under the hold margin (39.9 ps at FF before). The read side,
564 to 697 ps before, kept at least 430 ps.

Runs of the stage on route 5 then ended as follows, each 10 to 20 minutes
in (runs 2 to 10 with a segmentation fault):

.. list-table::
   :header-rows: 1

   * - Run
     - Ring macro stages and port buffers
     - End
   * - 1
     - stages by the resizer's ``insert_buffer``, a rejected stage to be
       removed in the database
     - a script error in the removal (the inserted cell had another name)
   * - 2
     - stages and port buffers made in the database, a rejected stage
       removed there
     - ``dbNet::getSignalWireCount`` from ``designIsRouted`` at the start of
       the setup repair, after the slew repair (167 buffers)
   * - 3
     - as 2, the wires of the edited nets removed first
     - ``write_def`` of the repaired block, after the incremental global
       route
   * - 4
     - as 3, the edits before the incremental global route starts
     - ``dbNet::getSignalWireCount`` at the start of the incremental global
       route
   * - 5
     - stages by ``insert_buffer`` in a number chosen beforehand (none
       removed), port buffers in the database before extraction
     - as run 2
   * - 6
     - as 5, the wires of nets whose pins a repair changed removed after
       each repair
     - ``dbWire::destroy`` when the changed nets' wires were removed, after
       legalization
   * - 7
     - as 5, every wire written as text and removed before the repairs and
       given back to the unchanged nets after them
     - ``dbWire::destroy``, on a net that had no wire when the repairs began
   * - 8
     - as 7 without the ring macro stages
     - ``dbWire::destroy``, as run 7
   * - 9
     - as 7 without the port buffers
     - at the start of the setup repair, after the slew repair
   * - 10
     - as 7 without reading the constraints again after extraction
     - as run 9

The same edits, without the repairs after them, ran clean in short sessions
on estimated and on extracted parasitics (scripts of the run), and route
4's trial, which repaired without these edits, read every wire afterwards.
In run 7 a net that had no wire when the repairs began held a wire handle
that could not be destroyed after them, so a repair that follows the edits
corrupts the block. An eighth run, as 7 without the ring macro stages,
crashed at the same point (after 613 added and 165 resized cells), so the
stages are not the trigger. Short sessions on the same database that
removed every wire, with and without the port buffers, and then repaired
slew and setup on placement estimates (no extraction, no incremental global
route) left no net with a wire (scripts of the run). The cause has not been
found. A ninth run, as 7 without the port buffers, crashed at the start of
the setup repair after the slew repair (167 buffers), so the port buffers
are not the trigger either. What runs 2 to 9 share beyond the short
sessions is the extraction, the constraints read again after it and the
incremental global route around the repairs; route 4's trial had the first
and the last but read the constraints only once. A tenth run, as 7 without
that second reading, crashed at the start of the setup repair like run 9.
An eleventh run with the stage as it stood for route 4's trial, on the same
database, ran clean through extraction, slew, setup and hold repair (560
cells added, 165 resized), legalization, the removal of 636 wires and the
incremental global route, and was stopped before its detailed route, which
still covers every net. So neither route 5's database nor the repairs alone
are the trigger; every crashed run had the ring macro step, which times each
macro's inputs with ``find_timing_paths`` on the read parasitics (run 8 made
no insertion, only those queries). A twelfth run, the stage without the ring macro
step, went through the repairs (613 cells added, 165 resized), legalized 653
cells and gave 112,786 unchanged nets their wires back, leaving 1,299
changed nets to the detailed route of their own. That route refused to
start: 298 nets outside the change were unrouted in the DEF (among them
``bufret1_tag[7]``, ``_008923_``, ``_009018_``), nets that had wires in
``5_2_route.odb`` and in the held text, so the restore or a step after it
lost their wires; the incremental global route after the restore reported
0 s, against 38 s in run 11. Not yet traced. The step is therefore off in the flow
(``ECO_RING_DELAY_STAGES = 0``) until its fault is found; the broadcast's
setup at SS then stays with repair. The stage has still not given a routed database, and route
5's sign-off figures stand.

Fourth trial: route 5
---------------------

The same copy of route 5's routed database, at 8 threads (runs 13 to 16;
runs 14 and 15 at 4 threads in a second copy, stopped after the restore of
the wires).

Run 12's lost wires came from the global router. At the end of an
incremental route it destroys the wire of every net that a repair touched,
also of a net that the repair left as it was, and it reroutes only the nets
whose pins moved. Restored before that, 298 unchanged nets lost their wires
again. The stage now gives the held wires back after the incremental route
and fails if an unchanged net then has none. In run 13 every unchanged net
had its wire, and the changed-net route refused to start for another reason:
``eco_port_net2``, the output net of a port buffer that no repair touched,
had no global route, since the buffers go in before the incremental route
starts. Connecting the buffer's pins again after the start (run 13b) did not
mark the net. Such a net now gets a guide box over its pins on M1 to M5
(``add_pin_guides``). Placement estimates made before the SPEF is read, so
that the repaired nets are not timed on wire load models, stopped the slew
repair on an inconsistent parasitics state (EST-0104, run 13c), so that
change was taken out. Run 13d's router session refused
``-bottom_routing_layer`` (DRT-0509), so the layers are now set by
``set_routing_layers``.

The ring macro step still crashed with this order. Run 14, with the step as
it stood (``find_timing_paths`` and ``insert_buffer`` after the extraction),
ended in a segmentation fault in ``dbTable<_dbWire>::create`` while the
wires were restored. Run 15 timed the macros on pin slack properties instead
and crashed at the same place already in the slew repair. The step now
counts the stages in an OpenROAD session of its own (``flow/eco_ring.tcl``),
which extracts the unchanged database, and the stage inserts them in its
block before its own extraction, the way it inserts the port buffers. A
stage chain hangs after the macro's clock buffer, whose input stays on the
routed tree net, and ends in a buffer of the clock buffer's own cell that
drives the macro's clock pin. Run 16 went through the count, the repairs,
the legalization and the restore without a fault:

.. code-block:: text

   eco_ring: g_return\[0\].u_ring.g_beat\[0\].u_sram.u_macro: 0 stages, write setup -83.4 ps, write data hold 39.3 ps, read setup 644.8 ps
   eco_ring: g_return\[0\].u_ring.g_beat\[1\].u_sram.u_macro: 2 stages, write setup -143.5 ps, write data hold 127.7 ps, read setup 656.3 ps
   eco_ring: g_return\[0\].u_ring.g_beat\[2\].u_sram.u_macro: 2 stages, write setup -42.3 ps, write data hold 179.1 ps, read setup 567.6 ps
   eco_ring: g_return\[0\].u_ring.g_beat\[3\].u_sram.u_macro: 2 stages, write setup -54.6 ps, write data hold 116.3 ps, read setup 564.5 ps
   eco_ring: g_return\[1\].u_ring.g_beat\[1\].u_sram.u_macro: 1 stages, write setup -9.4 ps, write data hold 73.6 ps, read setup 644.7 ps
   eco_ring: g_return\[2\].u_ring.g_beat\[0\].u_sram.u_macro: 1 stages, write setup -28.4 ps, write data hold 76.3 ps, read setup 624.4 ps
   eco_ring: g_return\[3\].u_ring.g_beat\[1\].u_sram.u_macro: 1 stages, write setup -29.3 ps, write data hold 185.2 ps, read setup 660.3 ps
   eco: before: setup WNS -84.2 ps, TNS -1679.0 ps at slow, hold WNS -50.1 ps at slow, -24.4 ps at fast, 448 max-slew and 0 max-capacitance violations
   eco: repair added 629, resized 120 (89 of them on the same footprint) and removed 0 instances in 153 s
   eco: legalized 660 cells among 109014 locked in 4 s
   eco: 1305 nets changed
   eco: wires of 112796 unchanged nets restored
   eco: 2 changed nets without a global route guided over their pins: macro_clkbuf_6_end_net, eco_port_net2

With the stages in, the worst setup at SS before repair is port 0's beat 0
macro (-84.2 ps), which takes no stage within its write data's hold, and the
total falls from -2,811.6 to -1,679.0 ps. The hold figure at SS (-50.1 ps
on a word register's scan input, against -26.6 ps without the port buffers)
is read with the port buffers' nets unrouted, which the extraction leaves
without parasitics; the path was not traced further. Slew repair added 167 buffers, setup repair reached
+10.0 ps on its own estimates (EST-0027, wire load models on the repaired
nets) and hold repair stopped at -0.4 ps under its 10 ps margin (RSZ-0064)
with 132 hold buffers.

Run 16's route of the 1,305 changed nets, at 8 threads, held 112,796 nets
as special wires and did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 8
     - 16
     - 17
     - 20
   * - Router violations
     - 7,916
     - 2,520
     - 1,819
     - 965
     - 430
     - 304
     - 966
     - 413

Iteration 0 took 21 minutes and found 7,916 violations, against 564 on the
283 nets of the earlier trial: shorts (1,559 on M6, 1,087 on M2, 782 on
M3), end-of-line keep-outs and spacing. The whole route took 97 minutes and
peaked at 32.3 GB. The session then stopped on a Tcl parse error
(STA-0341, incomplete command at end of file) before it wrote the wires,
because ``flow/eco_route.tcl`` was edited while the session was still
reading it, so the stage ended without a database and without figures after
the route. The violations were not located. The 283 trial nets kept their
cells where they stood, while most of the changed nets here end on cells
that the stage added or moved among locked neighbours, whose pins can lie
under wires that the router may not move. The stage therefore now also
routes every net with a wire on M1 to M3 within 0.3 um of a new or moved cell
(run 17), so that the router can clear those pins.

Run 17 released 6,318 such nets, 7,623 nets to route in all, and its router
stopped before its first iteration: 1,002 of the released nets failed
DRT-0218 (guide not connected to the design), their pins not covered by the
guides that the global router wrote for them, which it had taken from the
database. The stage now gives every unchanged net the guides from which its
detailed route was made (``route.guide``) and takes the incremental global
route's guides for the changed nets alone. Run 18 did so (7,616 nets to
route, 6,311 of them released) and stopped in the same way, with DRT-0218 on
``ahb_haddr[0]`` and more than 1,000 other nets. Its guide for
``ahb_haddr[0]`` has an M4 box from x = 0 to 3.42 um and y = 70.68 to
71.25 um, and the port's M4 shape lies at x = 0 to 0.084 um and y = 71.136 to
71.160 um, inside that box, so why the router counts the pin as uncovered
(DRT-0216) was not found. A released net now loses its wire in the repairing
session, before the DEF is written, and takes a guide box over its pins on M1
to M5 instead of either set of guides. Checked on run 18's DEF, 6,318 nets
were released in 108 s and 6,320 nets guided over their pins. Run 19, the
stage in that form, stopped in the release on net ``net41843``: its wire as
restored from the held text decoded into a diagonal segment, from (233181,
125739) to (234153, 125775), which the same net's wire read from DEF in run
18's routing session did not. That was not traced. Such a net now keeps its
wire, and the log counts them. Run 19b was started as this record was
written, and its figures are not in it.

