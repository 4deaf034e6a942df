r08 Clock tree below the root gates
===================================

The placed database of r07 took five trial trees in scratch sessions, each
measured with ``scripts/clock_report.tcl`` at the slow corner on placement
estimates, before ``flow/cts.tcl`` was rewritten and run as the ``cts``
stage (``make cts THREADS=8``, 16 minutes).

.. list-table::
   :header-rows: 1

   * - tree
     - clk_det insertion
     - clk_det skew
     - clk_smp insertion, skew
   * - stock builder, as r06 (after repair)
     - 940.3 ps
     - 198.7 ps
     - 397.9 ps, 33.5 ps
   * - stock builder with ``-balance_levels``
     - 980.6 ps
     - 239.1 ps
     - 397.9 ps, 44.7 ps
   * - trees only below the clock gates
     - 763.8 ps
     - 470.2 ps
     - 296.1 ps, not recorded
   * - as above, gates sized, gates of up to 32 flops drive them directly (the ``cts`` stage)
     - 639.3 ps
     - 373.4 ps
     - 268.7 ps, 140.7 ps
   * - as above, up to 48 flops and bank gates direct
     - 706.5 ps
     - 442.3 ps
     - 297.4 ps, 171.7 ps

The stock builder puts a tree on the ``clk_det`` port net and on the OCC
multiplexer output, although the OCC and its gates sit within 10 um of the
pin. Its buffers land 30 to 90 um north of the fence and the root gates see
the clock at 209 ps. It then balances every gated branch with delay buffers,
eight in series at a bank gate. Building trees only on the gate outputs
(``-clk_nets``) takes the root gates to 80 ps, but the builder does not
balance the branches of different gate depth against each other. The latest
sinks are the bank port registers, which pass the root gate, four buffer
levels of the main trunk, the bank gate, a bank tree, an inferred gate and
its tree. Detector flops arrive from 266 ps.

::

   FAIL clk_det insertion: 639.3 ps, limit 350 ps
   FAIL clk_det skew: 373.4 ps, limit 80 ps
   INFO clk_det earliest sink 266.0 ps gen_det[0].u_det.prior_tags.discard[1]$_SDFFCE_PP0P_/CLK
   INFO clk_det latest sink 639.3 ps smp_bank_rdata[26]$_DFF_P_/CLK
   PASS clk_smp insertion: 268.7 ps, limit 350 ps
   FAIL clk_smp skew: 140.7 ps, limit 80 ps

   timing: 6_cts clk_det setup wns 3.1 tns 0.0 failing 0
   timing: 6_cts clk_det hold wns -9.6 tns -9.6 failing 2
   timing: 6_cts scan_clk hold wns -9.6 tns -9.9 failing 3

Four more trials on the same placement changed little: larger sink clusters
(30 sinks, 80 um) gave 639.2 and 376.1 ps, ``-balance_levels`` 639.3 and
373.4 ps, BUFx16f buffers with clusters of 40 sinks over 100 um 621.2 and
359.0 ps, and moving every gate to the centroid of its registers before the
build 633.3 and 387.6 ps. The latest sinks stay the bank port registers
behind two gate levels at the channel mouths, so the cause is the structure
of the bank branch, not the builder's settings.

The stage kept setup (+3.1 ps) and inserted 4,383 hold buffers. The stock
tree of the same placement ended at -1.0 ps setup with 3,929 hold endpoints
still failing after repair, one at -352 ps in shift.

The tree misses both clk_det limits and the clk_smp skew limit. Sign-off
also holds clock-pin slew to 60 ps at the typical corner, which gates that
drive 32 flops directly may break. The next tree must flatten the bank
branch (one gate level, the bank gate placed at the channel mouth), drive
the trunk from the root gates on M6 and M7 with placed buffers, and balance
the detector branches against the main one by delay at their root. These
were not tried.
.. image:: r08_designed_clock_tree.png
