r03 Trial placement
===================

The netlist of r01 was taken through the floorplan, power grid, scan
replacement, global placement, stitching and placement repair with
``THREADS=4``. The sector manager is the placeholder of r01, so paths into
it are not the design's. Stitching ran with ``SCAN_CHAIN_MAX=600``, since 55
chains of 500 do not fit the 48 ports; it gave 48 chains, the longest of 571
flops. Figures are from the flow's own constraints at the slow corner with
ideal clocks, 5% derates and the specified uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.7
   * - floorplan, grid, scan replacement
     - 1.2
   * - global placement
     - 10.2
   * - stitching
     - 0.4
   * - repair and detailed placement
     - 3.8

The first placement showed ``pclk setup wns -3985.2`` on 34 endpoints, all
from ``rst_apb_n`` to ``apb_prdata``:

::

   Startpoint: rst_apb_n (input port)
   Endpoint: apb_prdata[25] (output port clocked by pclk)
   Path Group: path delay
                               -3985.2   slack (VIOLATED)

With test_mode free, the reset bypass of ``reset_sync`` forces the read data
combinationally, and the reset bound of 1176 ps also applied to the output,
whose 5 ns output delay it cannot meet. The reset bound now ends on
registers only. The second placement then showed the same outputs from
``test_mode`` (``-183.0``), which the flow's constraints time against
scan_clk. test_mode is static, so the flow's constraints now have a false
path from it. r05 shows both changes in place (pclk +313.2 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS, first
     - setup WNS, second
     - setup TNS, second
   * - clk_det
     - +0.9 ps
     - -0.1 ps
     - -0.1 ps
   * - clk_smp
     - +344.5 ps
     - +378.2 ps
     - 0
   * - pclk
     - -3985.2 ps
     - -183.0 ps
     - -6067.9 ps

The clk_det paths that end nearest to zero after repair:

::

     -0.1  ret_ready -> u_retire.read_ptr[*]
      1.8  smp_bank_rdata[*] -> gen_det[*].u_det.windows.window[*].sample_words[*].data[*]
      3.4  ret_ready -> ret_data[*]
      4.6  gen_det[*].u_det.sample_request_valid -> det_smp_req_addr[*]
      6.9  gen_det[*].u_det.held[*] -> gen_det[*].u_det.period_window[*]
      8.5  pairs_dropped[*] -> u_apb_regs.register_file.pairs_dropped[*]

``ret_ready`` arrives 590 ps after the clock and fans out through eight
levels to the read pointer and the 32 enables of ``ret_data``. Both port
paths meet the bar of -59 ps at placement, with no margin for the tree.
Hold, routing and congestion were not judged at this stage; the placer's
own routing estimate gave an overflow of 1.05 on 46 tiles.

.. image:: r03_trial_placement.png
