Faial-DET integration notes
===========================

Faial-DET is delivered as one flat, routed ASAP7 block, ``faial_det``, with 17
SRAMs in a row along its north edge and its logic in the band below. It sits
between the analog front end, which drives its sample bus, and the LDPC
decoder, with which it exchanges LLRs and hard decisions. This note gives what
you need to place it in the SoC. The ports, registers and protocols are
specified in *Faial-DET interface*, and the sizes and margins are derived in
*Faial-DET budgets*.

Sign-off status
---------------

The block is signed off only when its README says so. Until then the views
come from the best routed database, and every open item is listed in
``signoff/pending`` with its figure.

Hand-off views
--------------

``make views`` writes the views from the routed database, and ``make
signoff`` rebuilds the block from a clean checkout to GDS and runs sign-off.
The views are written under ``build/faial_det/views/``: the LEF, a Liberty
file for each corner, the netlist, the SPEF, the three SDCs with the files
they source, and the pin order as a CSV file. The routed database and the GDS
stay in ``build/faial_det/`` as ``final.odb`` and ``final.gds``. No view has
been built from a routed block yet.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - routed block
     - the OpenROAD database of the final stage
   * - GDS
     - the layout, with the SRAM and standard-cell layouts merged in
   * - LEF
     - the abstract: outline, signal pins, VDD and VSS on M9, and
       obstructions
   * - Liberty
     - one timing model per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - the routed Verilog netlist, with scan chains stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - ``func``, ``shift`` and ``capture`` constraints, in ps and fF
   * - pin order
     - every pin with its edge and position

The SRAM macro has a typical-only timing model, so every SRAM arc in the
block's SS and FF Liberty, and every margin that passes through an SRAM, is an
estimate.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports
     - pins
   * - west
     - ``smp_data[11:0]``, ``smp_valid``, ``smp_start``, ``clk_smp``,
       ``rst_smp_n``
     - 16
   * - east
     - ``dec_rd_*``, ``dec_wr_*``, ``dec_hd_*``
     - 120
   * - north
     - ``ret_valid``, ``ret_ready``, ``ret_data[31:0]``, ``ret_last``, at the
       north end of the channel between ``H0`` and ``H1``
     - 35
   * - south
     - APB3 and ``pclk``, ``rst_apb_n`` (83), ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[47:0]``, ``scan_out[47:0]`` (99), and
       ``clk_det``, ``rst_det_n`` at the centre (2)
     - 184

Signals use M1 to M7 inside the block, and M8 and M9 carry its power, so no
SoC signal can be routed over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_det``
     - 1.176 ns (850 MHz)
     - core PLL
   * - ``clk_smp``
     - 1.333 ns or longer (at most 750 MHz)
     - front end, asynchronous to every other clock
   * - ``pclk``
     - 10 ns
     - asynchronous to every other clock
   * - ``scan_clk``
     - 10 ns
     - tester, used in test mode only

The specification limits the block's ``clk_det`` insertion delay to 350 ps
at SS, including the on-chip clock controller and the root gates, to match
the decoder's own tree. The port budgets below count from the mean clock
arrival at the registers on both sides, so you must balance the ``clk_det``
branch to the block's pin against the branches to the decoder and to the
retire receiver.
Every SDC clock is created on its port under the name above, and no generated
clock is declared.

Port timing
-----------

These are the external shares of each period, used as input and output delays
in the block's constraints. The block's own shares are derived in
*Faial-DET budgets*. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. A stronger load or a
weaker driver needs a repeater or register on your side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``smp_*``
     - ``clk_smp``
     - 600 ps
   * - ``dec_*``
     - ``clk_det``
     - 470 ps
   * - ``ret_*``
     - ``clk_det``
     - 590 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - ``scan_clk``
     - 5 ns

Resets
------

Each domain has its own active-low reset (``rst_det_n``, ``rst_smp_n``,
``rst_apb_n``). A reset is asserted asynchronously and must be held for at
least four cycles of its own clock with that clock running. It is released
synchronously inside the block through a two-stage synchronizer. The three
resets can be asserted and released in any order.

At power-up, assert every reset with its clock running. The block's clock
gates are held open while their domain's reset is asserted, so that every
flop behind them sees reset edges, and the functional clocks start whatever
state the flops power up in, with ``test_mode`` at 0 and no edge on
``scan_clk``.

No port accepts a transfer while the logic behind it is in reset. While
``rst_det_n`` is asserted or still being synchronized, ``dec_rd_valid``,
``dec_wr_ready``, ``dec_hd_ready`` and ``ret_valid`` are low and APB transfers
to the clk_det registers complete with ``apb_pslverr``. Sample pairs are
dropped while either fast reset is asserted, and every APB transfer completes
at once with ``apb_pslverr`` while ``rst_apb_n`` is asserted.

Sample bus
----------

The sample bus has no ready and cannot be stalled. Each valid cycle carries
one pair, the earlier sample in ``smp_data[5:0]``. A sector starts with a pair
that has ``smp_start`` high and is ``18 * L`` pairs long (18,432 for a 4 KB
sector), and pairs need not be in consecutive cycles. Every pair of a sector
is stored as long as ``clk_smp`` is no faster than 750 MHz and the clk_det
domain is out of reset. When a fourth sector starts, the oldest resident
sector is evicted, and the front end sees nothing of it.

Decoder
-------

The decoder receives one ``dec_rd`` stream of ``4L`` words for each job and
must keep these rules:

* It sends no ``dec_wr`` or ``dec_hd`` word of a job before it has accepted
  that job's ``dec_rd_last``.
* For every job whose ``dec_rd_last`` it has accepted, it returns exactly one
  ``dec_wr`` stream of ``4L`` words and one ``dec_hd`` stream of ``L`` words,
  in either order or interleaved. This includes a job that the block has
  finished with zero LLRs after an eviction.
* Every return word carries the job's tag as it came on ``dec_rd_tag``, and
  the last word of each stream has its ``last`` bit set.
* ``dec_hd_converged`` is valid with ``dec_hd_last``.
* It resets its job state for the block with ``rst_det_n``. A partial
  ``dec_rd`` stream and any return still pending are dropped, and no word of
  a job from before the reset is sent after it.

``L`` is the sector length in windows that the sector took at its start, so
take the length of a job from ``dec_rd_last`` rather than from a fixed 4,096
words. The decoder may hold several jobs. The block never reuses a tag before
both return streams of its previous job have ended, and it keeps
``dec_wr_ready`` and ``dec_hd_ready`` high whenever the clk_det domain is out
of reset.

Retire receiver
---------------

Each sector leaves on ``ret_*`` as a header word followed by ``L`` decision
words when the header's ``decisions`` bit is set. The receiver can hold
``ret_ready`` low for as long as it needs. The block then queues up to eight
sectors and drops and counts any further one. The receiver resets its state
for the block with ``rst_det_n``, because a retire stream cut by that reset is
never completed.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - ``clk_det``, ``clk_smp``, ``pclk`` (``scan_clk`` may be static)
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every flop, at most 100 MHz
   * - capture
     - 1
     - 0
     - two pulses of ``clk_det`` and of ``clk_smp`` from the block's own
       controllers, the pclk domain on ``scan_clk``

Full scan has up to 64 chains from ``scan_in[63:0]`` to ``scan_out[63:0]``. A chain
holds at most 500 flops and stays within one clock domain. In capture the
functional clocks must run at their functional periods. When ``scan_en``
falls, each controller waits a few cycles of its own clock and then gives its
domain exactly two pulses at that period. Keep ``scan_en`` low until both
controllers have finished. The reset synchronizers are bypassed in test mode,
so the tester drives the resets directly.

The crossings through the ingress FIFO, between ``clk_smp`` and ``clk_det``,
are not tested at speed, because each controller pulses only its own domain.
Your patterns must not expect a value across them in capture. Every other
crossing keeps its bounded delay in every mode.

Power
-----

The block's grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps,
and M8 and M9 for power alone. It expects one VDD and one VSS feed point on M9
every 50 um, fed from the SoC's flip-chip bumps.

The specification limits the block's static IR drop to 3% per rail, measured
from its feed points with 3 mW assumed for each SRAM. The block takes the
whole 3% as its own share because it is flat and assumed to be fed directly
from the bumps. The drops of the levels of a hierarchy add, so if an SoC grid
lies between the bumps and the block's feed points, you must budget that
grid's drop on top of the block's 3%.

The specification also limits the block's idle standard-cell power, with no
sector in flight and both fast clocks running, to 15% of its power under the
sustained workload.
