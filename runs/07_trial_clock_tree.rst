Trial clock tree on the placed design
=====================================

To see what the next milestone faces, the stock ORFS tree step (``do-cts``,
4 threads, ``CTS_BUF_DISTANCE`` 100, ``CTS_CLUSTER_SIZE`` 8, with its own
timing repair) ran on a copy of run 06's placement. Nothing of it is
committed as a stage; the figures below come from a separate OpenSTA session
on its ``4_cts.odb`` with ``constraints/func.sdc``, propagated clocks and
placement parasitics. The step took 348 s.

The tree builder split ``clk_core`` into a macro tree (150 SRAM clock pins,
38 leaf buffers, depth 10, average sink wire 3,422 um) and a register tree
(3,166 sinks, 530 leaf buffers).

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Value
   * - setup, slow corner
     - WNS 0.000, no failing endpoint
   * - clk_core latency, slow
     - 2.84 to 4.66 ns at registers (limit 3.5 ns, skew limit 0.6 ns)
   * - clk_core setup skew reported
     - 1.89 ns
   * - hold, fast corner
     - -5.70 ns, 85 endpoints

The hold misses fall in three families::

   out_clk   out_data[1] (output)                    -5.70
   clk_half  u_out_tx/out_data[15]/D                 -1.89
   tck       u_jtag_tap/bypass_q/D                   -0.51

The ``clk_half`` branch (divider and its clock mux) reaches ``out_tx``'s
output registers about 2.5 ns after the ``clk_core`` registers that feed
them, so transfers from clk_core into clk_half miss hold, and the forwarded
``out_clk`` leaves late against the data. The designed trunk, a balanced
``clk_half`` branch and the forwarded clock are the first work of the next
milestone; this stock tree also breaks the 3.5 ns insertion limit.
