#!/usr/bin/env python3
# Cut reset net for the four-state reset check
# Leaves the output of the clk_det reset synchronizer unconnected, so the
# reset of the whole clk_det domain floats.
import re
import sys

netlist, output = sys.argv[1:3]
text = open(netlist).read()
pattern = re.compile(r"(\\u_rst_det_sync\.stage2\S*\s*\((?:[^;]*?)\.QN\()([^)]*)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"reset_cut_net: no QN pin of u_rst_det_sync.stage2 in {netlist}")
open(output, "w").write(pattern.sub(lambda found: found.group(1) + found.group(3), text, count=1))
print(f"reset_cut_net: net {match.group(2)} of u_rst_det_sync.stage2 cut in {output}")
