#!/usr/bin/env python3
"""Bad input of the lockstep check: a netlist whose two stream_slot flops of
the sector manager take each other's data input.

usage: lockstep_swapped_flop.py NETLIST OUTPUT
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lockstep_swapped_flop.py NETLIST OUTPUT")
text = open(sys.argv[1]).read()
pins = []
for bit in (0, 1):
    pattern = re.compile(r"(\\u_sector_manager\.stream_slot\[%d\]\$\S*\s+\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\))" % bit)
    match = pattern.search(text)
    if not match:
        sys.exit(f"lockstep_swapped_flop: no stream_slot[{bit}] flop in {sys.argv[1]}")
    pins.append((pattern, match.group(2)))
for (pattern, _), (_, other) in zip(pins, reversed(pins)):
    text = pattern.sub(lambda m: m.group(1) + other + m.group(3), text, count=1)
open(sys.argv[2], "w").write(text)
print(f"lockstep_swapped_flop: stream_slot[0] and [1] swap data inputs in {sys.argv[2]}")
