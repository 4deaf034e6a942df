r26 Layout of the mended ingress, retire and APB paths
======================================================

Run r26 lays out the RTL of commit 25402c6, which mends three faults at the
ports of release 1.0: a sector closed after 18L-2 or 18L-1 pairs was
detected and retired as complete, starts a few pairs apart overflowed the
sample FIFO and lost the whole sector behind them, and an APB write set up
during ``rst_det_n`` completed with ``apb_pslverr`` and still took effect.
The causes and mends are in the commit message of 25402c6 and in
*Faial-DET specification*, section *Ingress*.

It is ``make signoff THREADS=12`` in a clean clone, which was pulled three
times on the way, each pull changing only the post-route ECO rounds, so every
stage before them ran once from the clean checkout of 25402c6::

   git clone <repository> rel26 && cd rel26        # 25402c6
   make signoff THREADS=12                          # synthesis to the second ECO round
   git pull                                         # 29811bc: slew repair in eco2
   make signoff THREADS=12                          # eco2 again
   git pull                                         # 69e926b, c6f14d7: eco3
   make signoff THREADS=12 SIGNOFF_ARGS=--record    # eco3, finish, GDS, views, sign-off, own checks

Every stage up to the second ECO round ran in the clean clone of 25402c6
with an empty build folder. The later pulls changed only ``flow/eco2.tcl``,
``flow/eco3.tcl``, ``flow/backend.mk`` and ``flow/finish.tcl``, and the
stage runner, which hashes each stage's inputs, ran again only eco2 and the
stages after it. The build therefore equals ``make signoff`` from a clean
checkout of c6f14d7, which was not run as such.

Build
-----

.. list-table:: Stage times of r26
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement (synth 167 s, global place 441 s, place 120 s and the small stages)
     - about 1,000 s
   * - cts, restitch, hold
     - 1,454 s
   * - global route, detailed route
     - 3,366 s
   * - eco, eco_route
     - 2,650 s
   * - eco2, eco3 (the run that counted of each; a first attempt of each was stopped)
     - 3,756 s
   * - finish, gds
     - 307 s

The new RTL synthesizes to 139,163 cells (78,715 um2 before ABC buffers are
removed), and the 16 words that the FIFO gains add 624 flops. At placement the worst clk_det path is the new one from the FIFO's
read pointer through the look-behind and the writer's count to
``trunc_valid``, at +2.7 ps with ideal clocks, in the same range as the
detector paths behind it (+4.9 to +19 ps). Global routing has no overflow,
and the detailed route converged to 0 markers.

Second and third ECO rounds
---------------------------

The first ECO round's route left ten pins over the 320 ps slew limit, which
it repairs on estimated wires only::

   eco: routed 158062 instances, 3694 delay cells, 0 hold buffers, slow hold 16.5 ps on 0, setup -9.7 ps, fast hold 7.0 ps on 0, setup 271.1 ps, 10 slew, 0 capacitance, 0 fanout violations

The worst was the output of a hold delay cell at 339.6 ps. Seven were the
scan-enable pins of cloned leaf gates on one BUFx5 with 59 loads. Commit
29811bc runs ``repair_design`` in the second round on the extracted wires,
which resized 2 cells and inserted 9 buffers. The round then routes the
nets of what it changed, including the clock nets of the drivers that it
enlarges, and setup moved from +26.6 ps before that route to -9.2 ps after
it::

   eco2: clock driver clk_pad_295 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 78.6 ps at SS
   eco: eco2_repaired 158110 instances, 3730 delay cells, 1 hold buffers, slow hold 18.0 ps on 0, setup 26.6 ps, fast hold 10.0 ps on 0, setup 271.1 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco: eco2_routed 158110 instances, 3730 delay cells, 1 hold buffers, slow hold 17.9 ps on 0, setup -9.2 ps, fast hold 9.5 ps on 0, setup 271.1 ps, 0 slew, 0 capacitance, 0 fanout violations

The failing path ran from ``dec_wr_tag[0]`` through a hold delay cell to a
leaf gate enable. The new stage eco3 (69e926b) runs the second round's
script again on its routed result. Its first attempt enlarged clk_pad_295
once more, to BUFx24, for a 68.6 ps sink, which would have routed that
clock net again after the repair, so it was stopped and eco3 is kept off the
clock drivers (c6f14d7). It then changed 4 cells and routed 19 nets::

   eco: eco3_before 158110 instances, 3730 delay cells, 1 hold buffers, slow hold 17.9 ps on 0, setup -10.8 ps, fast hold 9.5 ps on 0, setup 271.4 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco: eco3_routed 158113 instances, 3732 delay cells, 2 hold buffers, slow hold 17.9 ps on 0, setup 25.1 ps, fast hold 10.0 ps on 0, setup 271.4 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco3: route round 1 leaves 0 router markers on 0 nets

.. image:: r26_route.png

Sign-off
--------

The sign-off run of ``make signoff`` (``signoff run
signoff/faial_det.toml --record``) started when the GDS was written. At hand-in
it had judged these groups, and was still running the IR, routing, clocks,
SDC and record groups, whose results this record does not have::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  bench        18 of 18 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 1438 s
   PASS  crossings    19 of 19 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2253 s
   PASS  placement    4 of 4 items passed, 2496 s
   FAIL  rtl          5 of 6 items passed, 2933 s
           fail registers: 11851 of 36333 registers' next states differ from the RTL: det_llr_req_addr[28], det_llr_req_addr[29], det_llr_req_addr[30], det_llr_req_addr[31], det_llr_req_addr[32] and 11846 more
   PASS  lvs          7 of 7 items passed, 3054 s
   PASS  power        5 of 5 items passed, 3182 s
   PASS  grid         7 of 7 items passed, 3587 s
   PASS  macros       7 of 7 items passed, 3881 s
   PASS  parasitics   3 of 3 items passed, 4207 s
   PASS  electrical   19 of 19 items passed, 4207 s
   PASS  slack        63 of 63 items passed, 4220 s
   PASS  corners      14 of 14 items passed, 4220 s

The slack reports give setup +29.6 ps (func and capture at SS; shift
+90.6 ps) and hold +4.1 ps (func and capture at FF; shift +10.0 ps). Paths
through the SRAMs are estimates on its typical-only model.

The rtl group compares the final netlist with the RTL. Of the 11,851
registers it names, 83 differ in its random runs, all in detector 2's prior
fetch and LLR requests and in four fields of the sector manager's tables
(``older``, ``queued_before``, ``s_phase``, ``stream_slot``), and the other
11,768 are not proved and rest on those runs. The same group passed on r25's
netlist. The equiv group proves the final netlist equal to the synthesized
one, the bench passes on the final netlist (gatesim, 24 of 24), and
``make gate-bench`` passes all 36 runs on the synthesized netlist from
random and closed-gate starts. The random runs start the registers that the
check cannot pair (230 of the RTL, 160 of the netlist) from different
states, which can spread into the paired ones, but this has not been shown.
A second draw of the check alone (``signoff run --only rtl --seed 2``)
left 238 registers of the RTL without a partner, a different set, and found
325 registers differing, now in the LLR requests and prior fetch of all
four detectors and in the manager's detector table, ``older`` and
``stream_slot``. The differing set follows the draw, and the LLR request
path of every detector is in it. That run did not renew ``runs/signoff.csv``; the whole run below did.

Whole sign-off run
------------------

The whole sign-off was run again on the same routed database, from a clone
of e38e35b (the commits after c6f14d7 change only documents, so no stage ran
again), with ``signoff run signoff/faial_det.toml -D flow_dir=build/faial_det
-j 12 --record``. It ended in 7,619 s::

   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  bench        18 of 18 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  crossings    19 of 19 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  grid         7 of 7 items passed, 2458 s
   PASS  lvs          7 of 7 items passed, 2640 s
   FAIL  rtl          5 of 6 items passed, 3168 s
           fail registers: 11463 of 36345 registers' next states differ from the RTL: u_sector_manager.older, u_sector_manager.queued_before, u_sector_manager.s_phase, u_sector_manager.s_region, u_sector_manager.stream_slot and 11458 more
           note: 219 registers of the RTL have no partner: u_decoder_port.stream.last_word[1], u_sector_manager.w_slot[0], u_sector_manager.w_region[0], u_sector_manager.w_region_number[14], u_sector_manager.w_region_number[13] and 214 more
           note: 149 registers of the final netlist have no partner: _236032_, _236033_, _236034_, _236035_, _236036_ and 144 more
   PASS  macros       7 of 7 items passed, 3386 s
   PASS  power        5 of 5 items passed, 3535 s
   PASS  parasitics   3 of 3 items passed, 3981 s
   PASS  electrical   19 of 19 items passed, 3981 s
   PASS  slack        63 of 63 items passed, 3990 s
   PASS  corners      14 of 14 items passed, 3990 s
   PASS  ir           2 of 2 items passed, 4152 s
   PASS  constrained  26 of 26 items passed, 7028 s
   PASS  sdc          32 of 32 items passed, 7029 s
   PASS  clocks       27 of 27 items passed, 7029 s
   PASS  exceptions   3 of 3 items passed, 7029 s
   PASS  routing      5 of 5 items passed, 7619 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL faial_det (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group had nothing to compare in the clone, which has no copy of the
locked files beside it; the project's own lock group passes in the
repository. The run wrote ``runs/signoff.csv`` (setup +29.6 ps, hold
+4.1 ps, 103.05 mW, cell area 26,710 um2, 139,146 synthesized cells,
1.467 m of wire). The pending row of the rtl group was keyed
``rtl:registers`` in this run, which is not the ``NAME:CHECK:ITEM`` form, so
the run counted the failure as not pending and ended FAIL rather than
OPEN; the row is now keyed ``faial_det:rtl:registers``.

The rtl group
-------------

Each run of the group pairs the registers differently and names a
different differing set: 83 registers in the first run (detector 2 and the
manager), 325 in a second draw (``--seed 2``, all four detectors and the
manager) and 5 here (the manager). Further runs of the group alone, each
judging a synthesized netlist as if it were the final one (the floorplan
database of a synthesis, so that nothing of the back end is in it):

.. list-table:: The rtl group on synthesized netlists
   :header-rows: 1

   * - netlist
     - result
   * - synthesis of 25402c6 (r26's ``1_synth.v``)
     - FAIL in 1,634 s: 11,983 registers not shown equal, 225 of the RTL and 155 of the netlist without a partner
   * - synthesis of 25402c6 with ``synth -nofsm`` (no state-machine recoding)
     - FAIL in 1,524 s: 11,814 not shown equal, 226 and 154 without a partner
   * - synthesis of 59bfd79 (release 1.0)
     - PASS in 829 s, every register paired; 40 of 108,515 compare points rest on random cycles
   * - synthesis of 25402c6 with every flip-flop cell kept from merging (``proc``, then ``setattr -set keep 1`` on the flip-flop cells, then the rest of ``synth``)
     - registers item passes in 1,540 s, every register paired; 40 of 111,394 compare points rest on random cycles (the group itself then fails only because the pending row has nothing under it)

So the failure arises in the synthesis of the new RTL, not in the back end,
and not in the recoding of the ingress writer's state machine, which grew
from three to five states. It comes from the merging of registers that load
the same value under the same enable and reset, which the group leaves
without a partner: ``w_slot`` with ``start_slot_q``, ``job_slot_q`` and
``djob_slot_q``; ``w_region`` with ``djob_tag_q``; ``w_region_len`` with
``job_sector_len_q`` and ``djob_len_q``; ``w_stream`` with ``w_needs_djob``,
``w_queue`` with ``w_pass_done``, ``w_started`` with ``w_slot_alloc``,
``w_retired`` with ``w_inflight_clear``, ``inflight_region`` with the retire
unit's ``region``, and ``forward_last`` with ``acquire_release`` in each
detector. Every differing manager field is loaded from ``w_slot`` or
``w_region``. With the flops kept apart the group pairs every register and
passes. The same groups are merged in the RTL of 59bfd79, whose group passed
with them, so why the group pairs them there and not here is not known.
Keeping the flops apart adds 98 flops (36,679 against 36,581), keeps the 895
clock gates, and adds 0.06% of cell area (78,764 against 78,715 um2 before
ABC buffers are removed); the size and structure groups find nothing new on
that netlist. Commit 7623058 makes it the flow's synthesis; r26 was built
before it, so its own rtl group still fails, and the row
``faial_det:rtl:registers`` of ``signoff/pending`` stays open until a layout
of the current flow passes.

Lockstep check
--------------

In place of the proof, ``make lockstep`` (``tb/lockstep/``) simulates the
RTL and a netlist side by side on the same inputs: the 12 bench runs and
four random-stimulus runs of 200,000 clk_det cycles, with random decoder
returns, APB transfers, reset pulses of each domain, and long (mode 0) or
short (mode 1) sectors. In every clk_det cycle it compares every output and
the 1,970 flops that ``tests/cases/lockstep_registers.txt`` names: every
register that the rtl group named as differing in its three runs, widened
to all four detectors, and the manager, APB and ingress-writer registers
around them. Both sides start from zero, and each register is compared
from the first cycle in which the two agree.

.. list-table:: Lockstep runs on r26
   :header-rows: 1

   * - netlist
     - result
   * - synthesized (``1_synth.v``)
     - PASS: 16 of 16 runs, no output and no register differs (the runs took 7 minutes on three jobs)
   * - routed (``final.v``)
     - PASS: 16 of 16 runs, no output and no register differs (the workload run took 58 minutes beside the others)
   * - ``make lockstep-case``: the synthesized netlist with the data inputs of the two ``stream_slot`` flops swapped
     - FAIL, as it must: the detect and evict runs differ at those flops (the random run of that case does not)

The lockstep check covers the flops it names and the cycles it runs; it
does not stand for the proof over the whole state space.

Own checks
----------

.. list-table:: Own checks of ``make signoff`` on r26's routed, extracted block
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - FAIL: clk_det insertion 404.3 ps against 350 ps (multiplexer and root gate 78.5 ps, trunk 242.3 ps, leaf gate 23.4 ps, leaf buffers 54.4 ps), skew 58.7 ps; clk_smp 250.6 ps and 26.6 ps
   * - ``make clock-slew`` (TT, every clock pin)
     - 8 of 38,038 clock pins over 60 ps, worst 64.7 ps, all leaf gates on the net of ``clk_pad_295``
   * - ``make own-checks``
     - PASS: scan shift 80 of 80 chains (longest 463), reset-x 10 of 10, SLVT 2.1% of 145,264, idle ratio 11.4% (5.649 of 49.439 mW), idle breakdown written
   * - ``make occ-pulse``
     - FF passes with both habits; SS fails with both: four clk_det registers see 549 to 553 ps low phases against 553 ps
   * - ``make check-floorplan``, ``make check-capture``
     - PASS
   * - hand-off views
     - written (``make views`` PASS, 1,716 s); the pin order has the counts of r21 to r25, and the latency table gives clk_det 372.0 and 245.9 ps, clk_smp 237.0 and 150.6 ps, pclk 182.5 and 109.3 ps (SS and FF)


Gate-level bench
----------------

All 36 runs of ``make gate-bench`` (the 12 bench runs from seed 1, seed 2
and closed gates) passed on the synthesized netlist of 25402c6, taken from
this build, in 20 minutes with four build jobs. They have not been run on
r26's routed netlist, beyond the sign-off gate-level simulation.

.. list-table:: Main figures of r26 against r25
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF FAIL: 26 passed, rtl fails
   * - setup, hold
     - +15.8 ps, +2.9 ps
     - +29.6 ps, +4.1 ps
   * - completed and pool passes per sector
     - 2.000, 2.219
     - 2.000, 2.219
   * - cells from synthesis
     - (r20) 136,757
     - 139,163
   * - placed instances (SLVT check)
     - 143,593
     - 145,264
   * - clk_det insertion, skew
     - 433.2 ps, 59.3 ps
     - 404.3 ps, 58.7 ps
   * - idle ratio
     - 11.6%
     - 11.4%
   * - OCC low phase at SS, registers short
     - five, 547 to 552 ps
     - four, 549 to 553 ps
   * - clock pins over 60 ps at TT
     - 6
     - 8

What was not run
----------------

The release sign-off (``--release``) was not run on r26. The gate-level
bench of random and closed-gate starts (``make gate-bench``) was started on
r26's routed netlist: the four runs that finished pass (``test=detect`` from
seeds 1 and 2 and closed gates in 994 to 1,053 s, ``test=workload`` from
seed 1 in 3,547 s), and the other 32 were not run to the end.

A layout of the current flow (commit 840714b, flops kept apart in
synthesis) was started as ``make signoff THREADS=12`` in a clean clone and
reached clock-tree synthesis at hand-in. At placement its worst clk_det
setup slack with ideal clocks is +5.6 ps (r26: +2.7 ps), with 36,679 flops
from synthesis. It is not a run of record yet.
