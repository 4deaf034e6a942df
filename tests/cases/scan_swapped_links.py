#!/usr/bin/env python3
# Swapped chain links for the scan shift check
# Exchanges the scan inputs of flop 100 of one chain and flop 150 of
# another, so that each chain continues in the other one and neither keeps
# its traced length.
import re
import sys

netlist, order, output = sys.argv[1:4]

# Pick two long chains
chains = {}
with open(order) as source:
    for line in source:
        index, position, name = line.split()
        chains.setdefault(int(index), []).append(name)
long_chains = [index for index, flops in sorted(chains.items()) if len(flops) > 200]
if len(long_chains) < 3:
    sys.exit("scan_swapped_links: fewer than three chains of more than 200 flops")
first = chains[long_chains[1]][100]
second = chains[long_chains[2]][150]

# Swap their SI connections
text = open(netlist).read()
nets = {}
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SI\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_swapped_links: no SI pin of {name} in {netlist}")
    nets[name] = (pattern, match.group(2))
for name, other in ((first, second), (second, first)):
    pattern = nets[name][0]
    text = pattern.sub(lambda match: match.group(1) + nets[other][1] + match.group(3), text, count=1)
open(output, "w").write(text)
print(f"scan_swapped_links: SI of {first} (chain {long_chains[1]}) and {second} (chain {long_chains[2]}) swapped")
