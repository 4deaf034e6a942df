r11 Spread placement and trees below every clock gate
=====================================================

The frozen RTL of r10 was placed again at commit 575ac8a with
``make global_route FLOW_DIR=build/faial_det_r11 THREADS=8``, reusing the
synthesis, floorplan, grid and scan databases of r10 (same RTL and scripts up
to scan). Three changes came from r09 and r10: a lower placement density, a
tree below every clock gate, and hold repair at both corners.

Placement
---------

At a target density of 0.60 the detectors packed into islands that the
detailed router could not clear (r09). The cells take about a quarter of the
free core, so the target only sets how tightly they cluster. At 0.50, with a
site of padding each side in global placement, they spread over the whole
band (picture below), and setup at placement improved:

::

   timing: 5_place clk_det setup wns 8.4 tns 0.0 failing 0     (r10: 4.3)

Padding in detailed placement was tried first and crashed the legalizer once
the fences existed (segmentation fault in
``dpl::PlacementDRC::checkPadding`` from ``placeGroups``), so the legalizer
runs without padding.

Clock trees
-----------

On the clock-tree database of r10, 2,143 of 28,827 clock pins were over the
sign-off limit of 60 ps at the slow corner, worst 381.7 ps. The registers of a
gate that drove them directly lie up to 140 um away in the channels. Every
gate with more than one sink now gets a tree (667 nets). With the fast views
loaded, the tree builder first stopped on its dummy loads, whose cell it takes
from the fast Liberty:

::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

It now places none (``-dont_use_dummy_load``). The slew improved but is not
met, and insertion and skew moved the wrong way (placement estimates, slow
corner):

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - clock pins over 60 ps, worst
     - 2,143, 381.7 ps
     - 1,157, 319.1 ps
   * - clk_det insertion, skew
     - 659.0 ps, 395.1 ps
     - 684.5 ps, 439.6 ps
   * - clk_smp insertion, skew
     - 240.2 ps, 99.9 ps
     - 252.5 ps, 103.2 ps
   * - setup at the clock tree
     - +0.1 ps
     - +1.1 ps
   * - hold at the clock tree, after repair
     - -11.7 ps (slow only)
     - -229.1 ps (slow and fast)
   * - global-route wirelength, overflow
     - 1,206,975 um, 0
     - 1,442,230 um, 0

Hold
----

Hold repair now sees both corners, and it no longer converges. At the clock
tree it found 14,519 endpoints, inserted 1,285 buffers and stopped:

::

   [INFO RSZ-0046] Found 14519 endpoints with hold violations.
       final |       0 |    1285 |            0 |    +1.5% | -229.068 | -47688.051 | smp_bank_rdata[26]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path is a scan shift from a detector flop, clocked at 392.3 ps, to a
bank port register, clocked at 709.0 ps, through a single hold buffer. The
cause is the skew of the clk_det tree, not the repair: the latest sinks are
the bank port registers behind two gate levels (r08), and the trees below
every gate made the spread wider.

Global route had no overflow, and setup repair reached +0.2 ps. Hold before
repair was -440.8 ps on 3,956 endpoints (scan input of
``gen_det[0].u_det.collect[14]``). The two-corner hold repair had not
finished after two and a half hours and was stopped with the session. A copy
of the stage with hold repair at the slow corner alone (the stage's command
with ``CORNER_ENV=`` in ``build/faial_det_r11s``) took 92 minutes and also
stopped short:

::

   [INFO RSZ-0046] Found 1347 endpoints with hold violations.
       final |       0 |     812 |            0 |    +0.3% | -193.060 | -4748.665 | gen_det[0].u_det.collect[14]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   timing: 7_1_global_route clk_det setup wns -2.5 tns -9.9 failing 9
   timing: 7_1_global_route clk_det hold wns -187.3 tns -4901.5 failing 85

The congestion map (second picture) shows no island like those of r10. The
hot spots left are the mouths of channels 3 and 5 and a few places in the
band. Detailed routing of that copy was started on 10 threads for a look at
its first pass and stopped with the session at 40%:

::

   Completing 30% with 9737 violations.
   elapsed time = 00:15:46, memory = 24587.96 (MB).
   Completing 40% with 13396 violations.
   elapsed time = 00:25:40, memory = 25326.63 (MB).

The first pass runs about twice as fast as r09's (2 h 23 min on 8 threads),
but the violations grow at nearly the same rate as r09's 38,300 over the
whole pass, so spreading the detectors has not yet shown a clear gain in
routability.

Gate-level simulation
---------------------

``signoff run --only gatesim`` on the synthesized netlist and on the r10
global-route netlist standing in for the final one passed 21 of 22 items in
31 minutes. The test-mode run failed on the stitched netlist from every start:

::

   fail final/test=testmode: fails from seed1, seed2, seed3, ones: BENCH FAIL
   [testmode] ERROR at 3465.100 ns: after test mode: SECTOR_LEN is 000007fd (2045), 00000008 (8) expected

The bench enters test mode with every clock stopped, so each OCC kept its
functional select. When the functional clocks started with ``scan_en`` high,
their first edge passed the root gates, whose test enable was open, and every
scan flop shifted by one bit. The OCC now clears its select and gate enables
while ``test_mode`` and ``scan_en`` are both 1 (commit 887a873), and its unit
test enters test mode with the clocks stopped. On the previous RTL that test
fails with a pulse at every gate while ``scan_en`` is high.

The fixed RTL was taken through synthesis, scan insertion, global placement
and stitching on a clean checkout (``make ci``), and ``signoff run --only
gatesim`` on that synthesized netlist and on the stitched database standing
in for the final one passed every run from every start:

::

   PASS  gatesim      22 of 22 items passed, 1075 s

The crossings check on the same pair of netlists passed 18 of 19 entries.
The reset synchronizer from clk_det into pclk was taken by the scan-output
entry, whose sources are the unnamed chain-end nets, because the
synchronizer's source net is unnamed in this netlist too:

::

   FAIL  crossings    18 of 19 items passed, 381 s
         fail synchroniser/u_rst_det_sync.stage2: u_apb_regs.completer.det_rst_sync.stage1: matches no crossing that an earlier entry has not taken

With the scan-output entry moved last, the FIFO word entry took two chain
ends instead (``scan_out[61]`` and ``scan_out[62]``), so the order was left as
it was. The same configuration passed 19 of 19 on the global-route netlist of
r10. The fixed RTL has not been through the clock tree or routing.

Next
----

The clk_det tree has to be balanced across gate depths before hold can close,
so the next run rebuilds it, with the fixed OCC, before detailed routing.

.. image:: r11_spread_placement.png

.. image:: r11_global_route.png
