#!/usr/bin/env python3
# Cell models for gate-level simulation
import re
import sys
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
FLAVOURS = ["R", "L", "SL"]

# Flop and latch outputs are delayed by 20 ps. With zero-delay cells a gated
# or buffered clock reaches its flop some delta cycles after the root, and
# without this delay that flop would take the new value of its neighbour.
OUTPUT_DELAY = "#(0.02)"

if len(sys.argv) != 3:
    sys.exit("usage: cell_models.py KIT_DIR OUTPUT")
kit = Path(sys.argv[1])
output = Path(sys.argv[2])

primitives = {}
modules = []
for name in KIT_FILES:
    text = (kit / name).read_text()

    # Keep one copy of each primitive
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))

    # Collect the cell modules
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
        # Drop the timing section, which only feeds the timing checks
        body = re.split(r"^\s*// Timing\s*$", match.group(2), maxsplit=1, flags=re.M)[0]

        # Drive the inputs that the timing checks would have delayed
        inputs = re.findall(r"^\s*input\s+([^;]+);", body, re.M)
        for pin in ",".join(inputs).replace(" ", "").split(","):
            if re.search(rf"\bdelayed_{pin}\b", body):
                body += f"\tassign delayed_{pin} = {pin};\n"
        if name.startswith("asap7sc7p5t_SEQ"):
            body = re.sub(r"^(\s*)buf \((QN?),", r"\1buf " + OUTPUT_DELAY + r" (\2,", body, flags=re.M)
        modules.append((match.group(1), body))

if len(modules) < 200:
    sys.exit(f"cell_models: only {len(modules)} cells read from {kit}")

# Write every cell in each threshold flavour
with output.open("w") as out:
    out.write("// ASAP7 cell models in R, L and SL flavours, made from the kit's RVT models\n")
    out.write("`timescale 1ns/10ps\n\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for base, body in modules:
        for flavour in FLAVOURS:
            out.write(f"`celldefine\nmodule {base}_ASAP7_75t_{flavour}{body}endmodule\n`endcelldefine\n\n")

print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, written to {output}")
