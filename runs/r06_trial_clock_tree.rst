r06 Trial clock tree on the complete RTL
========================================

The placed database of r05 took a trial tree with ``make cts THREADS=4``
(``flow/cts.tcl`` with the SRAMs left on their gates, as r04 decided), then
setup and hold repair at the slow corner. ``make clock-report`` measured it:

::

   FAIL clk_det insertion: 682.8 ps, limit 350 ps
   FAIL clk_det skew: 133.1 ps, limit 80 ps
   INFO clk_det earliest sink 549.6 ps u_bank_s0.sram_we$_DFFE_PP_/CLK
   INFO clk_det latest sink 682.8 ps u_retire.buffer[3][5]$_DFFE_PP_/CLK
   INFO clk_det 27358 sinks behind the OCC, 6 on the raw clock
   PASS clk_smp insertion: 244.5 ps, limit 350 ps
   PASS clk_smp skew: 17.5 ps, limit 80 ps

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS after placement
     - setup WNS after the tree
     - hold WNS after the tree
   * - clk_det
     - +3.8 ps
     - +0.2 ps
     - -0.8 ps (5 endpoints)
   * - clk_smp
     - +352.0 ps
     - +265.2 ps
     - +2.2 ps
   * - scan_clk
     - +122.7 ps
     - +164.4 ps
     - -0.8 ps (5 endpoints)

Hold repair inserted 1,169 buffers for 1,044 endpoints. The SRAM clock pins
lie within the flops' range, so the SRAMs no longer set the skew. clk_smp
meets both limits. clk_det misses both: the tree runs through two buffers
ahead of the OCC multiplexer, the root gate, a trunk with delay buffers that
balance the branches against the detectors' trees of about 7,500 flops each, and a second
gate level at each bank, as r04 describes. The stage took 10.1 minutes. The
placed cell area grew from 22,827 to 23,985 um2. Routing, the fast corner
and the SLVT share were not judged.

.. image:: r06_trial_clock_tree.png
