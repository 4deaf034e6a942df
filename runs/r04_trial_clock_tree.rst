r04 Trial clock tree
====================

A trial tree was built on the placed database of r03 (second placement,
sector manager placeholder) with ``flow/cts.tcl``: BUFx12 SLVT buffers,
clock wires estimated on M5, then setup and hold repair at the slow corner.
Insertion delay and skew come from ``make clock-report``, which times
clk_det and clk_smp alone from their ports, without derates, to every flop
and SRAM clock pin behind each OCC multiplexer. Three builds were compared.

The first took the SRAM clock pins off before the build and put them back
after it. The builder then balanced each SRAM's own gate as a branch without
sinks and put up to 34 delay buffers ahead of it:

::

   FAIL clk_det insertion: 1214.3 ps, limit 350 ps
   INFO clk_det latest sink 1214.3 ps u_bank_s5.u_sram.u_macro/clk
   INFO clk_det flops alone: 581.8 to 688.2 ps
   timing: 6_cts clk_det hold wns -497.0 tns -296251.1 failing 767

The SRAMs were clocked up to 700 ps after their input registers, and hold
repair could not recover the SRAM inputs. Building with
``-no_insertion_delay`` instead left the gate-enable flops beside the OCC
unbalanced, clocked at 154 ps against 680 ps at the leaves. Each SRAM already
hangs on its own gate, which is a sink of the register tree, so the third
build left the SRAMs connected. ``flow/cts.tcl`` now does so.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs off during the build
     - ``-no_insertion_delay``
     - SRAMs connected
     - limit
   * - clk_det insertion
     - 1214.3 ps
     - 680.4 ps
     - 688.3 ps
     - 350 ps
   * - clk_det skew
     - 657.2 ps
     - 526.7 ps
     - 107.2 ps
     - 80 ps
   * - clk_smp insertion
     - 246.6 ps
     - 244.0 ps
     - 246.6 ps
     - 350 ps
   * - clk_smp skew
     - 21.7 ps
     - 114.2 ps
     - 21.7 ps
     - 80 ps
   * - clk_det setup WNS after repair
     - -0.7 ps
     - -1.5 ps
     - -0.7 ps
     -
   * - clk_det hold WNS after repair
     - -497.0 ps
     - -5.3 ps
     - -2.0 ps
     -

The build with the SRAMs connected took 8.2 minutes on 4 threads, with 297
hold buffers. Its latest clk_det sink, a bank register, is reached through
two buffers ahead of the OCC multiplexer (102 ps from the port), two more and
the root gate (133 ps), a trunk of six buffers and four delay buffers that
balance the branch against the detectors' deeper trees (228 ps), and the
bank gate with its own three levels (205 ps). The plan's budget is 60 ps for
the OCC and root gate, 170 ps of trunk and 80 ps of leaves. The OCC and its
root gates sit 102 ps from the pin, where the plan puts them within 20 um of
it, and each detector's 7,500 flops need a deep tree of their own.

Shift paths between trees also fail hold under scan_clk, on crossings whose
D inputs sit behind the later clk_det tree:

::

   timing: 6_cts scan_clk hold wns -386.8 tns -7586.7 failing 41
   21 u_sample_fifo.memory[*][*] -> smp_req_wdata[*]/D
   10 u_apb_regs.completer.request_wdata[*] -> u_apb_regs.register_file.access_wdata[*]/D

They follow from the clk_det tree arriving about 440 ps after the clk_smp
tree, and shrink with the clk_det insertion delay. Routing, the fast
corner and the SLVT share were not judged.

.. image:: r04_trial_clock_tree.png
