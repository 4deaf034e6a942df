r01 First synthesis
===================

The first synthesis of the RTL ran while the sector manager was still an
empty port list. Its outputs were driven from a register folded from its
inputs, so that the detectors, banks and ports behind it were kept. Every
other module is the committed RTL. Figures are of ``1_synth.v`` from
``make synth``, slow corner, LVT and RVT.

::

   167907 cells
    33302 BUFx2_ASAP7_75t_L
    26458 DFFHQNx1_ASAP7_75t_L
       36 ICGx1_ASAP7_75t_R
       17 fakeram7_2048x39
   Chip area for module '\faial_det': 77983.606460
     of which used for sequential elements: 7718.010480 (9.90%)

One detector alone synthesized to 48,592 cells, 7,504 flops and 6,056 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r01
   * - instances
     - 50,000 to 90,000
     - 167,907 (133,942 without ABC buffers)
   * - flops
     - about 18,000
     - 26,466
   * - cell area
     - 13,000 to 15,000 um2
     - 20,405 um2 (18,491 without ABC buffers)
   * - scan chains of 500
     - about 40
     - 55 needed, 48 ports

The floorplan then sized the core from 18,491 um2 of cells (ABC buffers are
removed before the area is summed) at 53% and 1.6:1: a die of 484.704 x
302.940 um and channels of 14.975 um, against the plan's 11 to 13 um. Scan
replacement swapped 26,448 flops, which need 55 chains of 500; the block has
48 scan ports, so stitching stopped.

Three detectors at 7,500 flops each set the size. The 36-entry alpha buffer
alone is 3,456 flops in each. Reducing the detector count to two, or holding
the alpha buffer in something other than flops, brings the flops under the
24,000 that 48 chains of 500 allow and the channels back to 13 um or less.
The sync-reset enable registers (``if (rst) ... else if (en)``) are not
clock gated, because the reset must reach them whatever the enable; only
the 36 enable groups without such a reset were gated.
