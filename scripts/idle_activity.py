#!/usr/bin/env python3
# Register activity from an RTL SAIF window
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: idle_activity.py SAIF SCOPE FROM_NS TO_NS TABLE")
saif, scope, from_ns, to_ns, table = sys.argv[1], sys.argv[2].split("."), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
window_ps = (to_ns - from_ns) * 1000.0
if window_ps <= 0:
    sys.exit(f"idle_activity: empty window {from_ns} to {to_ns} ns")

# Take transitions and high time over the window alone
# The simulator counts TC and T1 from the start of the dump, while its T0
# and DURATION run from time zero, so both figures are divided by the
# window length instead.
net_line = re.compile(r"^\s*\(([^\s()]+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)")
instance_line = re.compile(r"^\s*\(INSTANCE (\S+)")
timescale_line = re.compile(r"^\(TIMESCALE 1ps\)")
path = []
depth_of = []
depth = 0
timescale_ok = False
written = 0
with open(saif) as source, open(table, "w") as out:
    for line in source:
        if timescale_line.match(line):
            timescale_ok = True
        match = instance_line.match(line)
        if match:
            path.append(match.group(1).replace("\\", ""))
            depth_of.append(depth)
        match = net_line.match(line)
        if match and path[:len(scope)] == scope:
            name = ".".join(path[len(scope):] + [match.group(1).replace("\\", "")])
            high_ps, toggles = int(match.group(2)), int(match.group(3))
            out.write(f"{name} {toggles * 1000.0 / window_ps:.6g} {min(high_ps / window_ps, 1.0):.6g}\n")
            written += 1
        depth += line.count("(") - line.count(")")
        while depth_of and depth <= depth_of[-1]:
            path.pop()
            depth_of.pop()

if not timescale_ok:
    sys.exit(f"idle_activity: {saif} is not in 1 ps units")
if written == 0:
    sys.exit(f"idle_activity: no signal under {'.'.join(scope)} in {saif}")
print(f"idle_activity: {written} signal bits of {'.'.join(scope)} over {to_ns - from_ns:.1f} ns written to {table}")
