r07 Clock-gate inference by bit, and fenced clock controllers
=============================================================

Run r05 left 11.8% of the flops clocked in idle, because Yosys's
``clockgate`` counted multi-bit cells against its size threshold and skipped
every register whose synchronous reset overrides its enable. Synthesis now
lowers the design to single-bit flops before the inference, folds such a
reset into the data and enable inputs (``flow/enable_map.v``), and infers
SLVT gates (``ICGx2_ASAP7_75t_SL``). The flow also keeps the OCC gate enables
out of the scan chains, moves ``scan_clk`` to the centre of the south edge
beside ``clk_det``, and fences ``occ_det``, ``occ_smp`` and the retire output
registers after global placement. Run with ``make place THREADS=8``.

::

   Converted 26163 FFs.
   102235 cells
    10386 BUFx2_ASAP7_75t_L
    28115 DFFHQNx1_ASAP7_75t_L
      683 ICGx2_ASAP7_75t_SL
   floorplan: die_um 475.200 x 297.000
   floorplan: core_utilization 0.5299
   floorplan: channel_um 13.919
   scan: 28099 flops replaced
   stitch: 64 chains, longest 449
   fence occ_det: 15 instances in (234.412 2.16) (250.412 10.16) um
   fence retire_out: 34 instances in (439.871 122.24) (451.63 134.24) um
   timing: 5_place clk_det setup wns 14.9 tns 0.0 failing 0
   timing: 5_place clk_smp setup wns 194.7 tns 0.0 failing 0

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - cells from synthesis
     - 178,003
     - 102,235
   * - inferred clock gates
     - 39
     - 643
   * - flops behind an inferred gate
     - not counted
     - 26,163 of 28,115
   * - cell area for the outline
     - 19,547 um2
     - 15,456 um2
   * - die
     - 488.16 x 305.10 um
     - 475.20 x 297.00 um
   * - channel width
     - 15.36 um
     - 13.92 um
   * - clk_det setup WNS after placement
     - +3.8 ps
     - +14.9 ps
   * - placed cell area
     - 22,827 um2
     - 18,369 um2

The enable muxes of the gated registers are gone, which took out most of the
difference in cells. A count of clock sources on the placed database gives
669 flops that no gate stops in idle (592 directly behind the clk_det root
gate, 48 in the two clk_smp branches, 11 on pclk and 18 OCC and reset
synchronizer flops on the raw clocks), 2.4% of all flops. Flops behind an
inferred gate are counted as stopped, which holds only where that gate's
enable is low in idle, so this is an estimate until the idle-ratio script
has measured power.

Global placement diverged (GPL-0304) when the fences were regions from its
start, since its density model cannot handle regions of 100 um2, so they are
drawn after global placement and detailed placement legalizes inside them.
The first attempt at the floorplan failed its own check, a macro one M4
pitch below the north edge, and the floorplan script now raises such a macro
by one pitch.
