=============
Design review
=============

Before design work began, the plan was reviewed apart from its writing, from
the requirements and the plan alone. The review worked concrete cases through
it step by step, in ordinary operation, at its limits with errors and mode
changes, and against its budgets, and reported only faults that it could show
with a failing case. The plan was then fixed. Each row
below gives the failing case, its severity, the fix, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An idle port receives a whole cell in one cycle, followed by two more
       cells of the same port. Only the next word bypassed the ring, so the
       other beats were read from macros that kept losing to writes, and the
       last beat left after 8 cycles (26 in a burst of 20 cells).
     - Four word-position registers per port, loaded from the broadcast when
       the arriving beat is the next word of their position. A beat that is
       next in order never takes the ring path. The arbiter never chooses a
       port in two consecutive cycles.
     - ``test=latency``, ``test=workload`` (goal of at most 7 on
       ``FIGURE return_latency``), tests/unit/return_path_tb.sv,
       tests/unit/issue_tb.sv
   * - R2
     - high
     - The read-ahead word was held on the macro's read-data pins, which
       change on every enabled clock, writes included. A word read at one
       edge and used three edges later was lost when the macro was written
       in between.
     - Read data is captured into the word-position register in the cycle
       after the read. The macro models change read data on every enabled
       clock, and the design never relies on it holding.
     - ``test=workload``, ``test=random``, tests/unit/return_path_tb.sv
   * - R3
     - high
     - The cut-through compare failed at the 2^22 wrap of the count, either
       stalling the port for good or releasing cells that were not stored.
       It also failed for interleaved packets, a packet cut short, a length
       of 0, and a core reset alone.
     - Compare (count - base - k) modulo 2^22 within 1 to 2^21 - 1. The
       Integration notes bind the write side to whole packets in descriptor
       order, exact cell counts, padded short packets, and a count that
       restarts with the core reset. A length of 0 counts as one bad cell.
     - tests/unit/walker_tb.sv (across the 2^22 wrap), ``test=cut_through``,
       ``test=core_reset``
   * - R4
     - medium
     - A 64-byte packet's slot was freed after two words, and its unused
       beats 2 and 3 arrived later and set arrival bits in the reused slot.
       A later cell in that slot sent old data and a false error.
     - A slot is freed only when all four beats have arrived and its words
       have left. The buffer returns all four beats of every read. A beat
       for a slot that is not allocated is dropped and counted.
     - ``test=latency`` (short end cells with late unused beats, one with an
       error, then 64 more cells)
   * - R5
     - medium
     - ``rst_n`` alone with 30 reads outstanding. Sequence numbers restarted
       at 0 and the old returns filled the slots of new cells.
     - The minimum length of ``rst_n`` covers the buffer's longest return
       time R, and beats that arrive in reset are dropped.
     - ``test=core_reset``
   * - R6
     - medium
     - A synchronizer on ``hresetn`` lost an AHB write made in the first cycle
       after reset while answering OKAY. A write-progress word sent in the
       first cycle after ``rst_n`` rose was lost and hung a one-cell
       cut-through packet.
     - ``hresetn`` is used as a synchronous reset, so the first address
       phase is taken. Neighbours send nothing on the core side until three
       ``clk`` edges after ``rst_n`` rises.
     - ``test=fabric_reset``, ``test=core_reset``
   * - R7
     - medium
     - Ports and weights programmed, then ``rst_n`` alone in mid-traffic. The
       core copy of the configuration returned to reset values and no write
       came to resend it. ``hresetn`` alone gave the reverse.
     - The ``hclk`` side sends the whole configuration again after every
       acknowledge, so the core copy follows the registers within one
       transfer after either reset.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=reset_sweep``,
       tests/unit/ahb_cdc_tb.sv
   * - R8
     - medium
     - An early macro clock of 50 ps built at SS is about 30 ps at FF, where
       the macro hold stays 50 ps, so short macro inputs missed hold by 4 to
       13 ps. A FIFO macro written from the pins was a port register 50 ps
       off the mean.
     - The offset is stated at FF with OCV (20 ps) and applies to the ring
       macros only. Other macros stay on the register tree with hold repair,
       and the descriptor inputs are registered before the FIFO. Macro timing
       figures are marked as estimates.
     - CTS run (macro against register clock arrival at SS and FF),
       sign-off run (hold at FF on macro pins, port register skew)
   * - R9
     - medium
     - Over the macro stack only M6 carries horizontal signals, about 1,100
       usable tracks for 1,064 broadcast bits. A 20 um channel had about 960
       usable vertical tracks for 1,024 read-data nets.
     - The channel is 28 um, with the word select at its north end, so about
       300 bits leave it northward. The broadcast also uses M4 and M6 in the
       south band, and the macro grid joins as few M4 straps as the IR limit
       allows.
     - placement run (congestion map by layer and region)
   * - R10
     - medium
     - The stack, two 15 um bands and the halos need about 128 um against a
       planned 123 um core, and the listed registers alone exceeded the
       planned flop count, which under-sized the area.
     - The core height is taken from the stack (about 130 um) and the width
       from the area (about 490 um from the estimate, 537 um from the first
       synthesis). The flop count is derived again by unit
       and recounted by module at the first synthesis before the outline is
       fixed.
     - first synthesis (flop count by module), placement run (legal macros,
       density map of the north band)
   * - R11
     - low
     - Each repeater stage in the broadcast adds a cycle to every return, and
       two would break the bound. A single ``hclk`` chain of a few hundred
       flops cannot be within 10% of the ``clk`` chains.
     - No repeater is planned, with about 400 ps of estimated slack. The 10%
       balance applies to the 15 ``clk`` chains.
     - placement run (timing from the return input register to the
       farthest macro, chain lengths)
   * - R12
     - low
     - Four ports sending packets of 16,383 bytes. The second walk context
       waits for the 64-cell window, so each port walks one chain at one cell
       per five cycles for half of each packet. A cycle model gives 0.90
       to 0.92 issues per cycle.
     - The design does not reach the review's 0.90 to 0.92 for
       maximum-length packets, because sequence numbers are allocated in
       packet order and the next packet's context reads ahead only its first
       cells. It measures 0.805, which the specification
       states beside the workload's figure. No limit applies to it.
     - ``test=max_length`` (``FIGURE issue_rate_max_length``)
   * - R13
     - low
     - A word-only AHB slave never reads ``ahb_htrans[0]``, so the final
       netlist holds an unread input.
     - Other sizes and unaligned addresses get an ERROR response, so
       ``ahb_hsize`` and ``ahb_haddr[1:0]`` are read. Inputs with no use are
       listed with their reasons in the Interface specification, section
       Unread inputs.
     - ``test=registers`` (byte and unaligned access), sign-off run
       (structure check)

The review also worked through the macro area and the utilization, the
macro orientations, the pin counts on every edge, the port budgets, the
arbiter loop and the macro-to-register path at SS, and the issue rate at every
``PREFETCH_DEPTH`` from 2 to 6, and found them consistent.

A second review read the fixed plan against the requirements and reported
the four cases below, S1 to S4. Each was turned into a directed test or an
assertion and run on the design before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The buffer can reuse a cell once its data read is made, and the block
       has no other release output. A cell of a packet was offered to the
       arbiter before its link was read, so the link read could come after
       the data read and follow another packet's chain, sending foreign data
       with good framing.
     - The walker pushes a cell that is not its packet's last only after its
       own link read has been granted, so the link request is on the pins at
       least two cycles before the data read. The Interface specification
       states the order and that the data read may release the cell. A
       cut-through cell k now also waits for cell k+1 to be counted.
     - Assertion in every top-level run, ``test=link_reuse`` (cells reused at
       once by later packets), tests/unit/walker_tb.sv
   * - S2
     - medium
     - A cut-through packet fully stored before a core reset, whose
       descriptor the scheduler still held, was sent after the reset with
       ``cut_through`` = 1. Its base no longer matched the restarted count, so
       it waited for the next packet's cells, and every later cut-through
       packet of the port waited for its successor.
     - The Integration notes, section Write side, bind the scheduler to send
       such descriptors with ``cut_through`` = 0 and never to send the
       descriptor of the packet that the reset discarded. The block cannot
       tell a stored packet from a new one.
     - ``test=core_reset`` (held packets of 1 and 6 cells sent after the
       reset, then new cut-through packets with a slow writer)
   * - S3
     - medium
     - An error flag on an unused beat of a packet's end cell (a 129-byte
       packet's beat 3) was thought to share an error bit with the used
       beats, so the packet's error would depend on arrival order.
     - No change. The design keeps one error bit per beat, and only the
       beats sent as words join the packet's error.
     - ``test=latency`` (end cells of 1, 2 and 3 words, unused beats with
       errors before, with and after the end word)
   * - S4
     - medium
     - One register per word position could not keep one port at 200G for
       packets of 129 to 192 bytes, because position 0 (and 1) must send
       twice within three cycles across a packet boundary. Five words took
       seven cycles.
     - Positions 0 and 1 have a second entry, loaded by the broadcast or by
       read-ahead while the first still waits to be sent.
     - ``test=port_rate`` (``FIGURE port_rate_129to192_2`` and the other
       lone-port cases),
       tests/unit/return_path_tb.sv (stream rates for 1 to 9,000 bytes)

After the RTL freeze, seven faults were found by tests that failed on the
design, F1 to F7 below. Each fix of F1 to F5 and of F7 changed a rule of the plan. The plan as
changed by F1 to F4 was reviewed again in the same way, from the requirements
and the plan alone, and that review reported the cases V1 to V6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Weights 1, 10, 10, 10 with every port backlogged on banks of its own
       gave shares of 0.048, 0.358, 0.297 and 0.297 against 0.032 and 0.323.
       Ports with credit were ordered from the port of the read before the
       last, so one of three ports was left alone with credit at the end of
       every round, and the reads between went to a port without credit,
       whose debt grew to the floor.
     - The larger credit is taken first, then cyclic order from the port
       after the last read (Prefetch and arbitration).
     - ``issue_depth4`` (1, 10, 10, 10, 1, 8, 8, 8 and 1, 255, 255, 255),
       ``test=registers`` (returns of 2 to 3 and 2 to 64 cycles)
   * - F2
     - high
     - A write of ``PORT_ENABLE`` during a core reset, or 0 to 2 ``hclk``
       cycles before one, was not in force when the walkers started after
       the reset. The reset held the acknowledge at 0, so the ``hclk`` side
       never reloaded its held copy, and the core captured the stale copy.
     - The core reset sets the request synchronizer and the acknowledge to
       1, so the first transfer after the reset loads the registers afresh
       (Reset of the core alone).
     - ``test=core_reset``, tests/unit/ahb_cdc_tb.sv (every offset of a
       transfer, a stopped ``hclk``)
   * - F3
     - medium
     - One port alone with 65-byte packets and a constant return delay of 2
       or 30 cycles sent 0.75 words per cycle, 90% of 200G. Position 2's
       single entry was read again in the cycle after its word left, exactly
       when the re-issued slot's beat 2 was written to the same macro.
     - An entry is free for its next load in the cycle its word is sent
       (Reorder and retire). Cells of two words or more still fall short of
       one word per cycle at random returns of 2 to 64 cycles.
     - ``test=latency`` and the unit test ``return_path_constant``, which
       run the constant-delay cases alone and fail on any below the issue
       rate; ``test=port_rate`` and the unit test ``return_path`` measure
       them too, but fail on the remaining cases, listed in the sign-off
       configuration's open items
   * - F4
     - medium
     - Scan enable was held constant by case analysis in both modes and
       false-pathed in the repairs, so no check measured its arrival at the
       scan flops and the clock gates' test enables.
     - The shift mode times it on ``clk`` and ``hclk`` at its 4.0 ns budget,
       and the repairs give it the same setup (Timing).
     - ``make check-scan-enable`` and its self-test
       (tests/test_check_scan_enable.sh), run in ``make ci``
   * - F5
     - medium
     - With candidate banks drawn from all eight and weights written while
       the ports were backlogged, port 0 waited 149 cycles against 48 after
       1, 255, 255, 255 became 1, 1, 1, 1 at ``PREFETCH_DEPTH`` = 2 (credit
       -178), and ports 2 and 3 waited up to 115 cycles after 255, 255, 1, 1
       became 1, 1, 1, 1 at depth 4 (credit -55).
       Reads that only a port without credit could take were charged to it,
       and the debt was repaid at its weight per round.
     - A read taken without credit is not charged, every refill sets the
       credits to the weights, and a change of weight starts a refill
       (Prefetch and arbitration).
     - ``issue_depth2``, ``issue_depth4`` and ``issue_depth6`` (weights
       written while backlogged, counted from 300 cycles after the write)
   * - F6
     - medium
     - Four ports with one-cell packets of 97 to 128 bytes at returns of 2
       to 64 cycles retire 0.9980 reads and 3.9842 words per cycle, with 315
       cycles in which a port waited for a word already in the block. A ring
       read waits for every write of a beat of its port to the same macro.
     - Not repaired. Held ring writes, second entries at positions 2 and 3
       and moved words of two-word cells mend it, but need 57.1% starting
       utilization of the fixed outline against 52% +/- 2 (Reorder and
       retire).
     - ``test=port_rate`` (its four-port case) and ``return_path_full``,
       both listed misses
   * - F7
     - medium
     - Weights 255, 1, 1, 1 with candidate banks drawn from all eight, port
       0's backlog starting after the others': ports 2 and 3 waited up to
       516 cycles against 64 at ``PREFETCH_DEPTH`` = 4 (84 at depth 2, 515
       at depth 6). A port was made heavy only at a refill, so port 0 stayed
       not heavy, its credit of 255 held the round open, and the reads
       between its own went to port 1, the first port in cyclic order.
     - The heavy ports are decided in every cycle from the ports holding a
       candidate (Prefetch and arbitration).
     - ``issue_depth2``, ``issue_depth4`` and ``issue_depth6`` (port 0 with
       weight 255 started 100 and 2 cycles after ports 1 to 3, and 255, 0,
       0, 0; longest waits of at most 25 cycles after the fix)
   * - V1
     - medium
     - The repairs' constraints set scan enable's ``clk`` arrival without
       ``-add_delay``, which removed its ``hclk`` arrivals, and gave
       ``hclk`` a maximum alone, so its hold at the 498 ``hclk`` scan flops
       was untimed in every repair.
     - The repairs' constraints give it a minimum arrival on ``hclk`` as
       well.
     - ``make scan-enable-trial``, which fails when the repairs' constraints
       time no hold from scan enable on either clock, and its case in
       tests/test_check_scan_enable.sh
   * - V2
     - medium
     - Weights 28, 28, 1, 1 at ``PREFETCH_DEPTH`` = 4 with random banks kept
       their shares and credit limits, but port 2 waited 565 cycles against
       the limit of 480 (a cycle model of the rules).
     - Repaired with F5. A read taken without credit is no longer charged,
       so a port of small weight has no debt to repay.
     - ``issue_depth4_dominant`` (the arbiter unit testbench, 20,000
       cycles) passes with longest waits of 112 and 116 cycles for ports 2
       and 3
   * - V3
     - medium
     - The plan allowed one load per position and cycle, but a next-in-order
       beat can arrive as the read of the other entry is captured, and the
       beat would then take the ring path, past 3 + k cycles.
     - The plan now states that the two entries of a position can be filled
       at the same edge, one by the broadcast and one by a read capture, as
       the RTL does.
     - ``test=latency`` and the other bench runs (latency at most 7, with
       ``FIGURE return_latency`` 6 at worst), and the return-path unit
       tests, which check every next-in-order beat against 3 + k. In
       ``return_path_review`` single-word cells meet a broadcast load at a
       read capture in 2 of 15 arrival offsets, and the next-in-order cell
       has latency 3 in all 15. The beat loaded at a capture is never next
       in order (0 of 2 there, 0 of 55 in ``return_path``), because a read
       is made only for a cell after one that the position already keeps.
   * - V4
     - medium
     - The plan gave distances 0 to 2, but a free entry's search can reach a
       cell at distance 3.
     - The plan now states that such an entry waits for nothing until the
       cursor moves, as the RTL does.
     - ``return_path_review`` holds a four-word cell on its last beat, with
       a one-word cell after it, and returns beat 1 of the cell at distance
       3 at eight offsets. In all eight the beat is on the broadcast while
       the search is at distance 3, position 1 loads nothing until the
       cursor moves, and every word leaves whole and in order.
   * - V5
     - low
     - A write whose data phase falls in the first ``hclk`` cycle of a core
       reset is in force about 21 ``hclk`` cycles later, past the Interface
       specification's 16.
     - The Interface specification, section Register map, gives the bound
       from the end of a core reset that meets the interval.
     - ``test=core_reset``
   * - V6
     - low
     - The core captures a snapshot and a core reset one ``clk`` cycle later
       cuts its acknowledge to a pulse, which ``hclk``'s first synchronizer
       flop catches just before ``hclk`` stops. After the reset the core
       captures again at a time unrelated to ``hclk``, and the restarted
       ``hclk`` copies the snapshot under the old pulse, so the copy can
       meet the capture.
     - The core reset sets the snapshot acknowledge and its request
       synchronizer to 1, as for the configuration (Reset of the core
       alone).
     - tests/unit/ahb_cdc_tb.sv (``hclk`` restarted 0 to 24 ns after the
       reset in 0.5 ns steps; 11 of 49 failed before the repair)
