r21 Four detectors routed; full sign-off
========================================

Run r21 is the first routed build of the four-detector block. It runs the
committed flow from synthesis on 12 threads, through the detailed route and
the post-route ECO, to the hand-off views, and then the sign-off command and
the project's own checks::

   make views THREADS=12
   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det -j 8 --out build/signoff_r21

Up to the global route it reproduces run r20 exactly: the same placement
(clk_det setup +0.2 ps), tree (clk_det 419.6 ps insertion, 45.5 ps skew at
the tree stage), 3,580 delay cells from the hold stage and the same global
route (no overflow, 1,735,473 um, clk_det setup +0.2 ps, hold -10.2 ps on one
endpoint). A second build of the same commits in a clean checkout gave a
placement database identical to the byte. Stage times: synthesis 130 s,
global placement 379 s, placement 417 s, tree 899 s, hold 522 s, global
route 1,289 s.

Detailed route
--------------

The detailed route converged in one session of 29 minutes, with a peak of
18.4 GB::

   [INFO DRT-0199]   Number of violations = 33763.
   [INFO DRT-0199]   Number of violations = 3051.
   [INFO DRT-0199]   Number of violations = 1303.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   route: 7_2_route_1 leaves 0 router markers, 0 unrouted nets, 0 antenna nets

Run r18 left 34,103 markers after its single pass of 68 minutes on 14
threads. The four-detector placement at density 0.50 spreads the detectors
over the band, the delay cells are a seventh of r18's, and the clock nets
above the leaf gates run on M6 and M7, which leaves M2 to M4 to the signals.

Post-route ECO
--------------

The ECO stage extracts the routed block and repairs it at both corners::

   eco: before 154987 instances, 3206 delay cells, 0 hold buffers, slow hold 16.8 ps on 0, setup 16.7 ps, fast hold -11.9 ps on 78, setup 269.8 ps, 102 slew, 0 capacitance, 0 fanout violations
   eco: clock net clknet_1_1_0__130469_, 2 sinks over 100 um from the driver, buffered at (188.9 116.5) um
   eco: repaired 155219 instances, 3355 delay cells, 0 hold buffers, slow hold 20.6 ps on 0, setup 16.7 ps, fast hold 5.0 ps on 0, setup 269.8 ps, 7 slew, 0 capacitance, 0 fanout violations
   eco: 240 new or resized cells, 444 nets to route again

The first ECO route took up only those 444 nets and ran the router on the
block with its other wires in place. The router assigned tracks to every
guide again on top of the existing wires, counted 4 million markers in its
first pass and crashed (signal 11, ``checkConnectivity break, net
scan_out[64]``). The stage now takes up every signal wire and routes the
repaired netlist again in full from its guides (commit 1956168). That route
converged like the first one, in 37 minutes with a peak of 20.9 GB::

   eco: 0 router markers, 0 nets without wires, 0 antenna nets
   eco: routed 155219 instances, 3355 delay cells, 0 hold buffers, slow hold 20.4 ps on 0, setup 4.9 ps, fast hold 2.9 ps on 0, setup 269.1 ps, 10 slew, 0 capacitance, 0 fanout violations

Ten pins stay over the 320 ps slew limit at SS, worst 346.2 ps at a delay
cell input and the others within 7 ps of the limit, mostly the enables of
cloned leaf gates. The ECO repairs slew with no margin, so that the new route
moves pins that were just under the limit over it. A trial of the same ECO
with a 10% margin is recorded below.

Finishing and hand-off views
----------------------------

Two faults of the finished layout were found by the sign-off run and fixed
in the finishing and GDS scripts (commit recorded in the runs table); the
database ``build/faial_det_fin`` is r21's ECO database finished again with
them::

- The hold stage put three delay cells in front of ``scan_out[79]`` and left
  the port's name on the old net, while the port moved to the net of the
  last delay cell. In the written netlist both are one signal, so the
  structure check found a loop through ``hold_delay_3472`` to
  ``hold_delay_3474`` and a port with two drivers, equivalence found the same
  loop, and the scan shift simulation (once it drove all 80 chains) saw chain
  79 unknown. The finishing stage now renames such a net apart from the port.
- KLayout's DEF reader joined 31 M2 routes that begin or end with a segment
  shorter than the wire width ("Joining path ... short-edged begin or end
  segments"), and lost 30 wires that way, which the layout check reported as
  missing from the GDS. The GDS script now draws every segment of such routes
  again as a box (3,705 segments).

Sign-off
--------

The sign-off run took every group on r21's first finish. Five groups were
run again on the database finished with the two fixes above, each with
``--only`` and its own output folder::

   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det_fin --only lock,structure,equiv,lvs --out build/signoff_fin
   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det_fin --only lock,rtl --out build/signoff_fin_rtl
   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det_fin --only lock,crossings --out build/signoff_fin_cross

(equiv ran again in ``build/signoff_fin_equiv``, since the first of these had
no synthesized netlist beside the database.)

.. list-table:: Sign-off groups of run r21
   :header-rows: 1

   * - group
     - first finish
     - finished again
   * - lock, size, design, placement, bench, coverage, macros, grid, power, corners
     - pass
     - not run again
   * - gatesim
     - pass, 24 of 24
     - not run again
   * - mutants
     - pass, 27 of 30 and 19 of 20 (three listed survivors)
     - not run again
   * - structure
     - fail: loop through three delay cells, ``scan_out[79]`` with two drivers
     - pass, 6 of 6
   * - equiv, rtl
     - fail: the same loop
     - pass, 6 of 6 and 7 of 7
   * - lvs
     - open: 30 wires missing from the GDS
     - pass (the pending row is removed)
   * - crossings
     - fail: chain 70 ends on a named detector register, which the
       scan-output entry did not name
     - pass, 19 of 19, with the entry widened
   * - ir
     - VDD 1.15%, VSS 1.23%; failed only on its unneeded pending row (removed)
     - not run again
   * - drc
     - open, 2 of 11 items
     - not run again
   * - slack
     - open: hold -2.8 ps at FF on 3 endpoints (func) and 4 (capture)
     - not run again
   * - electrical
     - open: 10 pins over the slew limit at SS
     - not run again
   * - clocks
     - pass on its items; failed only on its unneeded pending row (removed)
     - not run again
   * - routing
     - open: M2 minimum area 49,545, corner spacing on M2 to M7
     - not run again
   * - goals
     - pass
     - not run again
   * - sdc, constrained, exceptions
     - pass
     - not run again

The DRC deck ran on 304 of the die's 1,519 windows. With the route clean,
what it finds is in the metal itself. The largest rule is V1.M2.EN.2 (65,890
markers). At the marker that was examined (394.21, 17.05 um) the M2 is only
the pad of a VIA12 stacked under a VIA23, and the pad encloses the cut by
exactly 5 nm on both ends. The deck opens the end-cap region by 2.5 nm from
each side before it looks for a cap, which removes a cap of exactly 5 nm, so
such a V1 is flagged. The kit's stock blocks break none of these, so their
routes put more M2 past the cut; which router setting does that was not
found. M3.S.6 and M2.S.6 are corner-to-corner spacings between wires of
different nets (2,149 and 333). M6.W.3 and M7.W.3 flag the clock trunk's
wide rule, whose double width is an even multiple of the minimum width,
which the kit forbids. The next run takes three times the width for the
trunk and looks into the router's via stacks on M2.

The hold misses are three paths from the input ``dec_wr_data[0]`` to the
LLR write registers, at -2.8 ps. The ECO had left +2.9 ps at FF on its own
timing with a 5 ps margin, and the slew repair had no margin, so the route
after it left 10 pins over. Both margins are raised for the next run (hold
10 ps, slew 10%, commit f1d54a4), which r21 did not use. A trial of the ECO
with a 10% slew margin repaired every pin before its route (0 against 7);
its route was stopped unfinished to free the machine for the sign-off runs.

Own checks
----------

On the finished database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report`` (routed, extracted, SS)
     - clk_det 417.7 ps insertion (limit 350 ps), skew 62.5 ps; clk_smp 231.0 ps, 22.3 ps
   * - ``make clock-slew`` (TT)
     - 0 of 37,315 clock pins over 60 ps, worst 58.9 ps
   * - ``make scan-shift-sim``
     - 80 of 80 chains (the first finish: 79 of 80, chain 79 unknown through the loop)
   * - ``make reset-x-sim``
     - 10 of 10 control outputs known
   * - ``make slvt-share``
     - 5.8% of 142,370 instances
   * - ``make idle-ratio``
     - 16.0% (8.668 of 54.231 mW at SS), limit 15%
   * - ``make occ-pulse``
     - FF passes with both tester habits; SS fails with both, three clk_det
       registers at a 549 ps low phase against 553 ps
   * - ``make gate-bench`` (routed netlist)
     - ``test=detect`` passes from seed 1, seed 2 and closed gates (3 of 36
       runs, about 17 minutes each); the other runs had not finished

The latest clk_det path by stage on the routed block:

.. list-table::
   :header-rows: 1

   * - stage
     - budget
     - r21 routed
   * - OCC multiplexer and root gate
     - 60 ps
     - 76.1 ps
   * - trunk
     - 155 ps
     - 266.6 ps
   * - leaf gate
     - 35 ps
     - 24.9 ps
   * - leaf buffers
     - 60 ps
     - 50.1 ps

The idle breakdown puts 3.62 mW of the 8.67 mW idle power in the leakage of
the SLVT clock buffers below the leaf gates, which stay powered while their
gates are shut, and 1.91 mW in the switching of the branches behind the root
gates. Buffers of a lower-leakage flavour below the leaf gates would take
most of the first share, at some cost in insertion delay.

The run took 7,495 s to its last group and ended::

   SIGNOFF FAIL faial_det (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, ir, clocks, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

ir and clocks failed only on their pending rows, which nothing failed under
any more (both removed), and record on ``runs/signoff.csv``, which still
holds r18's figures (its power is now 104.93 mW, cell area 26,160 um2). The
goals group passes. The routing group holds the routed wires to rules that
the router did not report::

   OPEN  routing      4 of 20 items passed, 7495 s
         fail rules/Corner_Spacing/M2: 766
         fail rules/Corner_Spacing/M3: 5385
         fail rules/Corner_Spacing/M4: 2136
         fail rules/Min_Area/M2: 49545

Why the router's own check and the sign-off check differ on minimum area and
corner spacing was not found in this run.

Not run on r21: ``make signoff`` as one command from a clean checkout (a
rebuild in a clean checkout was started and stopped at the detailed route,
to leave the machine to the sign-off runs), the full gate-level bench on the
routed netlist, and the sign-off groups other than those listed on the
database finished again.
