r27 Layout with every register's flops kept apart
=================================================

Run r27 lays out the RTL of commit 25402c6 (the RTL of r26) with the
synthesis of commit 7623058, which keeps every flip-flop cell from merging
with another that loads the same value, so that the sign-off rtl group can
pair every register of the RTL with one of the netlist (record *r26 Layout of
the mended ingress, retire and APB paths*, section *The rtl group*).

It is ``make signoff THREADS=12`` in a clean clone of 840714b, pulled on
the way to 1e9767d. The pulls up to 1af1e1e changed only the README and run
records. Commit 53cf11b changed the second and third post-route ECO rounds,
so those stages and the ones after them ran again, and the commits after it
change only the pending rows, the crossing list of the sign-off
configuration and documents::

   git clone <repository> rel27 && cd rel27        # 840714b
   make signoff THREADS=12                          # synthesis to the first detailed route (stopped at the end of a session)
   git pull                                         # 1af1e1e
   make signoff THREADS=12 SIGNOFF_ARGS=--record    # route to eco_route; eco2 fails on 399 router markers
   git pull                                         # 53cf11b, then bc06c1f
   make signoff THREADS=12 SIGNOFF_ARGS=--record    # eco2 to gds, views and own checks; sign-off run stopped (see below)
   git pull                                         # 1e9767d
   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det -j 12 --out build/signoff/faial_det --record

The last line is the sign-off command of ``make signoff``, run alone on the
built database, because the first sign-off run was stopped once its
crossings group had failed on a stale entry of the crossing list (section
*Whole sign-off run*). The stage runner hashes each stage's inputs, so the
build equals ``make signoff`` from a clean checkout of 1e9767d (or of this
record's commit, whose flow files are the same).

Build
-----

.. list-table:: Stage times of r27
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement (synth 185 s, global place 475 s, place 128 s and the small stages)
     - 898 s
   * - cts, restitch, hold
     - 1,671 s
   * - global route, detailed route
     - 3,530 s
   * - eco, eco_route
     - 3,144 s
   * - eco2, eco2_route (two router attempts)
     - 537 s, 2,502 s
   * - eco3, eco3_route
     - 471 s, 1,656 s
   * - finish, gds
     - 234 s, 37 s

Synthesis gives 139,594 cells (78,764 um2 before ABC buffers are removed)
against r26's 139,163, with 36,679 flops. At placement the worst clk_det
setup slack with ideal clocks is +5.6 ps (r26: +2.7 ps). Global routing has
no overflow (M2 40.2%, M3 37.7% used), and clk_det setup at global route is
+0.0 ps with hold -4.6 ps on 4 endpoints, left to the post-route ECO. The
detailed route converged to 0 markers.

The first ECO round repaired hold at FF (-12.5 ps on 103 endpoints before)
and routed the whole block again, which left setup at -150.7 ps at SS::

   eco: repaired 158911 instances, 4025 delay cells, 2 hold buffers, slow hold 27.0 ps on 0, setup 8.4 ps, fast hold 10.0 ps on 0, setup 305.5 ps, 2 slew, 0 capacitance, 0 fanout violations
   eco: routed 158911 instances, 4025 delay cells, 2 hold buffers, slow hold 24.3 ps on 0, setup -150.7 ps, fast hold 6.4 ps on 0, setup 250.1 ps, 2 slew, 0 capacitance, 0 fanout violations

The failing path runs from the sample FIFO's read pointer through three hold
delay cells to ``smp_req_wdata[22]``; the last delay cell, an HB4xp67,
drives 9.8 fF of wire with a 236.8 ps slew and takes 230.1 ps.

.. image:: r27_route.png

The picture is the finished block (``final.png`` of the finishing stage).

Second ECO round
----------------

The second round sized 9 clock drivers up (r26: 2), and its repair on the
extracted wires brought setup back to +16.9 ps::

   eco: eco2_repaired 158976 instances, 4082 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 10.0 ps on 0, setup 289.8 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: 80 new or resized cells, 391 nets to route again, 233 of them on neighbours

Its route of the 391 nets left 399 router markers (191 shorts, 149
end-of-line keep-outs, 30 metal spacing, 15 cut spacing and 14 end-of-line
spacing, from M2 to M7), and the count stayed at 399 through the last 17 of
the router's 20 passes. The round then took up the wires of the 318 nets
that the markers named and routed again, twice, and each time the router
ended at the same 399 markers, so the stage failed after 5,000 s. A trial
change, not kept, that took up every wire of the block and routed it whole
in the same process also went from 35,691 markers after its first pass to
399 by its fifth and held 399 to pass 64.

Cause
~~~~~

The stage's first router attempt had stopped on DRT-1231 (a pin without an
access point, the scan enable of
``gen_det[2].u_det.alpha_buffer.entries[698]``) at 40% of its first pass,
when its progress line read::

   Completing 40% with 399 violations.

The stage destroyed that pin's net and called ``detailed_route`` again in
the same OpenROAD process, as the flow did. The second
call's first progress line read ``Completing 10% with 399 violations``
before it had routed anything: the router starts a call that follows a
stopped one from the stopped run's markers, and never clears them. Every
later route in that process, the whole-block route included, ended on those
399 markers. The database that the whole-block trial wrote was read again
in a fresh process and routed for one pass (``detailed_route
-droute_end_iter 1``); that pass ended with 2 markers.

Run r23's second round also stopped on DRT-1231 and kept four markers from
its pass 3 to pass 64; those may have had the same cause, which was not
checked.

Fix
~~~

Commit 53cf11b splits each of the second and third rounds into a repair
stage (``eco2``, ``eco3``), which ends after the incremental global route
and writes ``7_4_eco2_placed.odb`` or ``7_5_eco3_placed.odb``, and a route
stage (``eco2_route``, ``eco3_route``) that calls the router once per
process (``flow/route_attempts.sh``). An attempt that stops on DRT-1231, or
that leaves markers, takes up the nets concerned, writes a retry database
and exits with status 3, and the next attempt starts in a new process, up
to seven. The first ECO round's route (``flow/eco_route.tcl``) still retries
in the same process after DRT-1231; it was left as it is so that r27's
``eco_route`` stage stands, and it did not stop on r27.

With the fix, r27 went on from ``eco2``. The repair is the same as before,
and the route stage needed two attempts::

   eco2: attempt 1 stopped on DRT-1231 at 2 pins
   eco2: destroyed the wires of 1 nets for attempt 2
   eco2: route attempt 2 leaves 0 router markers on 0 nets
   eco: eco2_routed 158976 instances, 4082 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 5.5 ps on 0, setup 276.7 ps, 0 slew, 0 capacitance, 0 fanout violations

The second attempt's passes read 1,128, 68, 19 and 0 markers. ``eco2``
took 537 s and ``eco2_route`` 2,502 s.

Third ECO round and finishing
-----------------------------

The third round sized no clock driver, repaired hold at FF with 12 new or
resized cells and routed 75 nets in one attempt, with 0 markers::

   eco: eco3_repaired 158988 instances, 4094 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 10.0 ps on 0, setup 276.7 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco3: route attempt 1 leaves 0 router markers on 0 nets
   eco: eco3_routed 158988 instances, 4094 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 10.0 ps on 0, setup 276.7 ps, 0 slew, 0 capacitance, 0 fanout violations

The finishing stage placed 320,218 filler cells, and its own timing report
reads clk_det setup +16.9 ps and hold +27.5 ps at SS.

Own checks
----------

The own checks of ``make signoff`` ran on the finished database beside the
first sign-off run.

.. list-table:: Own checks of r27 against r26
   :header-rows: 1

   * - check
     - r26
     - r27
   * - clk_det insertion delay, limit 350 ps (``make clock-report``)
     - 404.3 ps
     - 422.3 ps (open); trunk 259.7 ps, multiplexer and root gate 74.3 ps, leaf buffers 64.6 ps
   * - clk_det skew, limit 80 ps
     - 58.7 ps
     - 59.1 ps
   * - clk_smp insertion delay and skew
     - 250.6 ps, 26.6 ps
     - 244.6 ps, 24.3 ps
   * - clock pins over 60 ps at TT (``make clock-slew``)
     - 8 of 38,038, worst 64.7 ps
     - 45 of 38,154, worst 71.2 ps (open)
   * - OCC pulses (``make occ-pulse``)
     - FF passes; SS: four clk_det registers at 549 to 553 ps against 553 ps
     - FF passes; SS: four clk_det registers at 547 to 551 ps against 553 ps (open)
   * - scan shift, reset, SLVT share, idle ratio
     - pass; idle 11.4%
     - pass: 80 of 80 chains (longest 465 flops), 10 of 10 control outputs known, SLVT 2.2%, idle 11.6% (5.749 of 49.609 mW)
   * - floorplan check, capture exceptions
     - pass
     - pass

The ten worst clock pins at TT are leaf-gate pins on the nets of
``clk_pad_279``, ``clk_pad_740`` and ``clk_pad_1091``, three of the nine
BUFx12 drivers that the second round enlarged to BUFx16f for slow sinks at
SS (71.6 to 89.1 ps). On r26 the eight pins over the limit were also on a
driver that round had enlarged. The report prints only the ten worst pins,
so the drivers of the other 35 were not read.

The pin order (``faial_det_pins.csv``) keeps every pin on its edge and
layer, but 349 of the 419 pins sit at other offsets than in r26, because
``place_pins`` sets each pin within its edge's region from the placement
of the cells that it connects.

Whole sign-off run
------------------

The first sign-off run of ``make signoff`` on the built database failed its
crossings group::

   FAIL  crossings    18 of 19 items passed, 1065 s
           fail synchroniser/u_sample_fifo.rd_gray: u_sample_fifo.rd_binary: matches no crossing that an earlier entry has not taken

The crossing list of ``signoff/faial_det.toml`` named ``rd_binary`` beside
``rd_gray`` because synthesis used to merge the top bits of the two read
pointers of the sample FIFO. With every flop kept apart, all six bits of
``rd_gray`` reach the synchronizer and ``rd_binary`` crosses nowhere.
Commit 1e9767d drops ``rd_binary`` from the entry. That run was stopped
once the failure was known, and the sign-off command was run again alone on
the same database (the last line of the commands above). It took 8,853 s::

   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  bench        18 of 18 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  crossings    19 of 19 items passed, 1108 s
   PASS  grid         7 of 7 items passed, 1440 s
   PASS  gatesim      24 of 24 items passed, 1616 s
   PASS  mutants      2 of 2 items passed, 2083 s
   PASS  drc          3 of 3 items passed, 2485 s
   PASS  lvs          7 of 7 items passed, 2505 s
   PASS  macros       7 of 7 items passed, 2510 s
   PASS  rtl          7 of 7 items passed, 2683 s
           note: not a full proof: 40 of 110607 compare points rest on 20000 random cycles
   PASS  power        5 of 5 items passed, 3673 s
   PASS  parasitics   3 of 3 items passed, 3924 s
   PASS  electrical   19 of 19 items passed, 3924 s
   PASS  slack        63 of 63 items passed, 3932 s
   PASS  corners      14 of 14 items passed, 3932 s
   PASS  ir           2 of 2 items passed, 6187 s
   PASS  exceptions   3 of 3 items passed, 7385 s
   PASS  constrained  26 of 26 items passed, 7386 s
   PASS  clocks       27 of 27 items passed, 7386 s
   PASS  sdc          32 of 32 items passed, 7387 s
   FAIL  routing      4 of 5 items passed, 8853 s
           fail rules/Metal_Spacing/M7: 2 in build/signoff/faial_det/routing/violations.txt: clk_det_channel4_run1_0_net and clk_det_detector1_level1_4_net at 231.168 152.107 um, clk_det_channel4_run1_0_net and clk_det_detector1_level1_4_net at 231.168 152.118 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL faial_det (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl group passes on the final netlist, so the synthesis of 7623058
removes r26's rtl failure through the whole back end, and the pending row
``faial_det:rtl:registers`` is gone (commit bc06c1f). The mutants group
draws the three survivors of ``signoff/pending`` again.

.. list-table:: Sign-off figures of r27 against r26 (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - r26
     - r27
   * - setup slack, worst over func, shift and capture at SS and FF
     - +29.6 ps
     - +16.9 ps
   * - hold slack, same
     - +4.1 ps
     - +1.5 ps
   * - synthesized cells
     - 139,146
     - 139,594
   * - cell area
     - 26,710 um2
     - 26,817 um2
   * - wire length
     - 1.467 m
     - 1.483 m
   * - power, workload at TT (estimate: SRAM power assumed)
     - 103.1 mW
     - 103.2 mW
   * - static IR drop, VDD and VSS (estimates)
     - 1.08%, 0.95%
     - 1.00% (6.99 mV), 1.04% (7.31 mV)

The routing group fails on two Metal Spacing markers on M7 between two
clk_det tree nets, at one x and 11 nm apart in y, that the router did not
report after any ECO round. The second and third rounds resized neither
net's driver. ``clk_det_channel4_run1_0_net`` carries the ``clock_trunk`` non-default
rule of ``flow/cts.tcl``: three minimum widths (96 nm) and double spacing
(64 nm) on M6 and M7. In the finished DEF its M7 wire runs at x = 231.248 um
from y = 139.344 to 215.504 um, and an M7 wire of
``clk_det_detector1_level1_4_net`` (32 nm) runs at x = 231.120 um from
y = 149.136 to 155.088 um, so their edges are 64 nm apart, centred on the
markers' x of 231.168 um. The M7 spacing table of the kit's technology LEF
asks 72 nm beside a wire wider than 33 nm, and the sign-off check holds
nets with a non-default rule to the LEF's spacing, while the router kept
the rule's 64 nm. The trunk rule's spacing is therefore below the kit's for
its own width, on M6 as well as M7. The fix is a trunk spacing of at least
72 nm, which is a clock tree change and needs the layout to be run again
from the tree stage; it was not made in this run, so r27 is not signed
off.

Earlier rtl run
---------------

The rtl group was run alone (``signoff run --only rtl``) on the netlist of
the second round's first attempt, as if it were the final one: the
database after the timing repair, with the 399 markers in its wires, which
do not enter the netlist.

- Read as written, it fails two items: a loop through ``scan_out[79]`` and
  three registers without a partner (``retire_read_ptr``). The database
  keeps the port's name on the net that hold repair left behind the port's
  delay cells, which in Verilog makes one signal of the two; the finishing
  stage renames that net (``flow/finish.tcl``), and this database had not
  been through it.
- With that one net renamed as the finishing stage does, the group passes
  every item in 1,225 s: 110 of 110 outputs, every register paired and
  36,556 of 36,596 next states proved, the other 40 on 64 random runs of
  20,000 cycles with no difference, clocks, resets and 901 macro inputs.
  The group then fails only because the pending row
  ``faial_det:rtl:registers`` has nothing under it.

The whole sign-off run above then passed the group on the final netlist.

Lockstep check
--------------

``make lockstep`` on r27's synthesized netlist passes 16 of 16 runs, with
every output and 2,022 named flops (the same 46 name prefixes as on r26,
which now match 52 more flops that synthesis keeps apart) equal to the
RTL's in every clk_det cycle.

What was not run
----------------

The gate-level bench (``make gate-bench``) and the lockstep check were not
run on r27's routed netlist; the lockstep check ran on its synthesized
netlist only. The integration notes were not moved to r27's figures. The
first ECO round's route (``flow/eco_route.tcl``) keeps its retry in the same
process after DRT-1231, so it can meet the fault described above.
