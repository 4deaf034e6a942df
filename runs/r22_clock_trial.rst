r22 Third attempt at the clk_det insertion delay (tree stage)
=============================================================

Run r22 is the third attempt at the 350 ps clk_det insertion delay, judged at
the tree stage on placement parasitics (``make clock-report``, slow corner).
It starts from the placement of run r21 and ran on 3 threads. Nothing was
routed, and the scripts of the trial are not part of the flow on main, so
run r21 and its sign-off stay on the tree of the second attempt.

The second attempt left the latest clk_det sink at 419.6 ps (r20, and r21
exactly), with the trunk at 262.9 ps against its 155 ps budget because the
latest sinks lie up the channels, and the multiplexer with the root gate at
79.2 ps against 60 ps. The trial changed three things:

1. The bank registers of each channel (the ``u_bank_*`` flops and the bank
   read-data and read-valid registers) are fenced into the lowest 10 to 18 um
   of their channel, on row edges, and about 1,780 other registers that
   placement had left up the channels (mostly detector registers, some
   decoder-port and retire registers) are moved into the 20 um above the
   fence. Buffers and logic stay in place, since the SRAM read data need
   repeaters up the channel.
2. The runs out of a root gate are shared: loads are grouped by quadrant, and
   each group's run heads for the corner of its loads' box nearest the
   driver.
3. The root gates are ICGx8DC_ASAP7_75t_SL and drive their runs directly,
   with no launch buffer, and their nets take the wide rule.

A fourth variant (t2) that moved the channel blockage down to just above the
address pins was stopped at placement: setup fell to -340.8 ps, because the
SRAM read-data wires found no room for repeaters in the channel.

.. list-table:: clk_det at the tree stage, slow corner, placement estimate
   :header-rows: 1

   * - figure
     - r21 (second attempt)
     - t1 (1, 2, 3)
     - t3 (t1 and the register move)
     - t4 (t3, enable guard 100 ps)
   * - insertion delay (limit 350 ps)
     - 419.6 ps
     - 398.2 ps
     - 399.6 ps
     - 396.4 ps
   * - skew (limit 80 ps)
     - 45.5 ps
     - 44.0 ps
     - 46.1 ps
     - 43.6 ps
   * - multiplexer and root gate
     - 79.2 ps
     - 80.4 ps
     - 81.6 ps
     - 81.5 ps
   * - clk_det setup at the tree stage
     - +0.1 ps
     - -3.6 ps
     - -0.6 ps
     - -0.6 ps

The fence and the shared runs took about 20 ps off, and the trunk figure of
the main root gate fell to 169 ps before balancing. The limit is still missed
by about 50 ps before any routing margin. What now sets the figure is a leaf
gate of detector 0 at about (146, 129) um whose registers
(``det_llr_req_wdata[*]``) lie 200 um east, beside the LLR banks. Its enable
has 111 ps of slack, so the tree builder neither clones nor moves it, and the
path spends 43.2 ps in the gate and 101.7 ps in the buffers below it. With
the enable guard at 100 ps (t4) the main root gate's latest sink falls to
352.0 ps, but detector 0 stays at 402.5 ps. The multiplexer stage did not
improve with the larger root gate: the AO22 takes 24 ps, the root buffer into
five gate inputs 28 ps and the gate 23 ps.

The next attempt has to place the request registers of each detector beside
their leaf gate, or gate them from a gate placed with them, before the trunk
is worth more work. Not checked in this trial: routing, the hold stage, the
restitch, the floorplan check, and the clock-pin slew of t1 and t4 (t3 had 6
pins over 60 ps at TT, worst 116.8 ps, the same two ``det_smp_req_addr``
registers as r21 and the reset synchronizer, whose buffer the trial had moved).
