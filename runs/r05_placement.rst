r05 Placement of the complete RTL
=================================

The complete RTL, with the rewritten sector manager and 64 scan ports, was
taken from synthesis to placement with ``make place THREADS=4``. Figures are
from the flow's own constraints at the slow corner with ideal clocks, 5%
derates and the specified uncertainty.

::

   178003 cells
    35404 BUFx2_ASAP7_75t_L
    28116 DFFHQNx1_ASAP7_75t_L
       39 ICGx1_ASAP7_75t_R
       17 fakeram7_2048x39
   Chip area for module '\faial_det': 79201.371800

   floorplan: die_um 488.160 x 305.100
   floorplan: core_utilization 0.5300
   floorplan: channel_um 15.359
   scan: 28106 flops replaced
   stitch: 64 chains, longest 449

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (placeholder)
     - r05
   * - cells without ABC buffers
     - 133,942
     - 141,815
   * - flops
     - 26,466
     - 28,124
   * - cell area for the outline
     - 18,491 um2
     - 19,547 um2
   * - channel width
     - 14.975 um
     - 15.359 um
   * - longest scan chain
     - 571 of 48 chains
     - 449 of 64 chains

.. list-table:: Timing after placement repair
   :header-rows: 1

   * - clock
     - setup WNS
     - setup TNS
     - hold WNS (ideal clocks)
   * - clk_det
     - +3.8 ps
     - 0
     - +31.2 ps
   * - clk_smp
     - +352.0 ps
     - 0
     - +33.6 ps
   * - pclk
     - +313.2 ps
     - 0
     - +38.0 ps
   * - scan_clk
     - +122.7 ps
     - 0
     - +17.2 ps

Port paths: clk_det inputs +13.5 ps, outputs +301.7 ps. The clk_det paths
that end nearest to zero after repair:

::

      3.8  gen_det[*].u_det.accept_context -> gen_det[*].u_det.period_window[*]
      5.3  pairs_dropped[*] -> u_apb_regs.register_file.pairs_dropped[*]
      6.3  gen_det[*].u_det.period_done[*] -> gen_det[*].u_det.period_window[*]
      7.7  gen_det[*].u_det.alpha_buffer.read_select[*] -> gen_det[*].u_det.llr.totals[*]
     13.5  dec_hd_tag[*] -> dec_hd_wr_wdata[*]
     21.1  dec_hd_tag[*] -> dec_hd_wr_addr[*]
     36.7  dec_rd_ready -> u_decoder_port.stream.out_word[*]

The floorplan check passed on the placed database, with the channel range of
11 to 16 um that the check now holds. The stages took 18.2 minutes on 4
threads: synthesis 160 s, floorplan, grid and scan replacement 103 s, global
placement 653 s, stitching 16 s, repair and detailed placement 161 s. The
placer's routing estimate gave an overflow of 1.07 on 19 tiles. No clock
tree, routing, fast corner or SLVT count was run on this netlist.

.. image:: r05_placement.png
