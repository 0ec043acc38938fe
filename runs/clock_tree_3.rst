Clock tree 3
============

A trial of two changes that clock tree 2 asked for, run from synthesis to the
clock tree (``make cts``, 6 threads, 46 minutes) in a build of its own, on the
outline and floorplan of placement 10.

- The descriptor FIFO loads its 46 data registers in every cycle. The macro
  writes them only with ``in_valid``, so they need no enable, and
  ``desc{p}_valid`` now drives one register instead of the enable of all 46.
  In clock tree 2 that shared enable net carried the hold buffers of the
  port, and the data registers of ports 2 and 3 missed setup at SS by up to
  80.5 ps (TNS -10.4 ns).
- Each macro's own clock buffer is a ``BUFx12`` instead of a ``BUFx4``. With
  the smaller buffer the two clock pins of a cell-table or FIFO macro saw
  122 to 126 ps of slew at SS, against 88 ps at the worst register.

The bench (16 items) and the unit testbenches pass on the changed RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 2
     - Clock tree 3
   * - synthesized cells
     - 93,052
     - 93,024
   * - WNS after placement resizing, SS, ideal clocks
     - -30.5 ps (placement 10)
     - -121.3 ps, retire unit 0 ``word[0]`` to ``cursor_room[6]``
   * - ``clk`` skew, SS / FF
     - 154 / 98 ps
     - 133 / 102 ps
   * - largest register clock-pin slew, SS
     - 88 ps
     - 80 ps
   * - cell-table and FIFO macro clock slew, SS
     - 122 to 126 ps
     - 50 to 55 ps
   * - ring macros ahead of the registers at FF (target 35 ps)
     - mean 31 ps, -46 to +52
     - mean 27 ps, -19 to +50
   * - hold buffers
     - 7,771
     - 6,865
   * - after repair at SS: WNS, TNS
     - -80.5 ps, -10.4 ns (read again with the new SDC)
     - -115.7 ps, -1.2 ns (printed by the hook)
   * - hold WNS after repair, SS / FF
     - +9.7 / +8.3 ps
     - +10.7 / +8.5 ps

The hook of clock tree 3 ran with the functional SDC as now committed, so its
figures need no second reading. The repair ended with nine endpoints below
zero; the worst is the enable of a word-entry clock gate of a retire unit:

.. code-block:: text

   final | ... | -115.021 | -3415.1 | -581.9 | 9 | g_return[0].u_retire.g_position[1].g_entry[0].u_gate.u_icg/ENA

The clock gate is clocked ahead of the registers it gates, while its enable
comes from the retire unit's word registers through about eight levels of
logic. This is the open item on clock-gate enables. The trial was not routed.

After this run the enable of each word-entry clock gate was changed to
``pending or (bypass and load)``: a ring read capture opens the gate whether
or not the entry is kept, since an entry freed in the same cycle is never
read. That takes the retire state (send, cursor and stale cells) off the
enable. The bench, the unit testbenches and the four-state check pass on it;
it has not been through the flow yet.

Clock tree 4
------------

The same flow on the RTL of ``21d97cc`` (both changes), ``make cts`` at
6 threads in a build of its own:

.. code-block:: text

   post_cts: slow setup WNS -6.3 ps, TNS -24.7 ps, hold WNS 10.8 ps
   post_cts: fast setup WNS 232.1 ps, TNS 0.0 ps, hold WNS -22.6 ps
   clock_report: slow clk: 16482 registers, insertion mean 632.9 ps (early 501.1 to late 688.3), skew 114.5 ps, clock pin slew mean 19.4 max 60.6 ps
   [INFO RSZ-0032] Inserted 502 hold buffers.

Setup at SS is within 6.3 ps after the tree. Hold repair stopped with
-22.6 ps at FF (TNS -376 ps), on the scan input of a descriptor FIFO data
register, after only 502 buffers; why it stopped was not read. It was not
routed.
