r09 Global and detailed routing
===============================

The clock-tree database of r08 was routed with ``make global_route`` and then
``make route`` (8 threads), with the scripts of the ``global_route`` and
``route`` stages. This database still carries the RTL and the stitching from
before the ingress reset register and the scan_out tie rename of the same
day, so it is a trial of the routing stages, not the frozen design.

Global route took 17.6 minutes with no overflow, and its repairs left setup
and hold within 1.1 ps:

::

   M2             1444938        328796           22.76%             0 /  0 /  0
   M3             2658362        539230           20.28%             0 /  0 /  0
   M4             2237256        394589           17.64%             0 /  0 /  0
   M5             3160570        163143            5.16%             0 /  0 /  0
   M6             2968750        195269            6.58%             0 /  0 /  0
   M7             3222633          5344            0.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1137420 um
   [INFO RSZ-0032] Inserted 281 hold buffers.
   timing: 7_1_global_route clk_det setup wns -0.9 tns -0.9 failing 1
   timing: 7_1_global_route clk_det hold wns -1.1 tns -1.2 failing 2
   timing: 7_1_global_route scan_clk hold wns -1.1 tns -1.2 failing 2

Average use is low, but the congestion map shows hot spots over the three
detectors and the sector manager. Placement at a target density of 0.60 packs
each detector into a dense island and leaves much of the band west and east of
them nearly empty (see the placement-density picture of r08).

Detailed routing ran slowly on those islands. The first pass took 2 h 23 min
on 8 threads, held up to 31 GB, and ended with 38,300 violations, most of
them on M2 and M3 while M7 carried only 3,366 um of wire:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    653      0    441      0
   EOL                  0   1459      0    267      0    228      0     27
   Metal Spacing       89    792      0   2325      0   1355      0    329
   Recheck             26   7313      0   4447      0    976      0    144
   Short                0   2511    102    917     33    847     59    185
   eolKeepOut           0  10221      0    949      0   1258      0    108
   Total wire length on LAYER M2 = 177892 um.
   Total wire length on LAYER M7 = 3366 um.

The second pass stood at 10% with 38,300 open violations after 20 minutes,
so the run was stopped as not converging, and no routed database was
written. The cause is local: pin access and short connections on M2 and M3
inside the dense detector islands, not a shortage of tracks over the block.
The next run lowers the placement density so that the detectors spread over
the empty band around them, reserves more of M2 and M3 in global routing, and
judges the result at global route by the congestion map before detailed
routing starts.

.. image:: r09_global_route.png
