First synthesis
===============

The first synthesis of the full RTL ran in the flow at the slow corner (``make synth``, ``PREFETCH_DEPTH`` 4) and gave 72,044 cells, of which 14,074 flops and 50 clock gates, and 34,815 um2 with the macros' Liberty area, so about 9,290 um2 of cells. SLVT cells were 3.7% of the logic cells. ``scripts/count_flops.sh`` gave the flops by module:

.. code-block:: text

   egr_retire        4   9276
   egr_walker        4   1284
   egr_count_sync    1   1154
   egr_ret_in        1   1068
   egr_prefetch      4    496
   egr_desc_fifo     4    448
   egr_link_port     1     96
   egr_issue_arb     1     95
   total                14074

The plan expected about 11,000 flops and about 50,000 placed cells. The count is over the plan because the errors are kept per beat, the counters are held three times and the 4,096 word-position bits each carry a bypass and a macro-load mux. It is under the limits' ceiling of 100,000 cells.

A second synthesis with ``PREFETCH_DEPTH`` 2, in a scratch copy, gave 70,400 cells (2.3% fewer). Its workload issue rate fell from 0.984 to 0.947 and the 4,3,2,1 weighted shares fell short (port 0 got 0.324 of the reads against 0.400), so the depth stays at 4 and the planned size in the specification was corrected instead.
