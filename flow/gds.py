#!/usr/bin/env python3
# Faial-DET GDS merge

import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

# Pin shapes sit on datatype 251 in the platform's layer map, drawn metal on 0.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
# M2 in the layer map, and its wire width in DEF units (nm)
SHORT_ROUTE_LAYER = 20
SHORT_ROUTE_WIDTH = 18


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def read_components(def_file):
    counts = collections.Counter()
    unplaced = 0
    in_components = False
    component = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components:
                if words[0] == "-":
                    component = words[2]
                    placed = False
                placed = placed or any(word in ("PLACED", "FIXED", "COVER") for word in words)
                if words[-1] == ";":
                    if placed:
                        counts[component] += 1
                    else:
                        unplaced += 1
    return counts, unplaced


def short_route_boxes(def_file, layer_name, width):
    """Boxes of every segment of the routes on a layer that begin or end
    with a segment shorter than the wire width, in DEF units."""
    boxes = []
    half = width // 2

    # Draw one run of points on the layer
    def add_run(points):
        if len(points) < 2:
            return
        lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
        if lengths[0] >= width and lengths[-1] >= width:
            return
        last = len(points) - 2
        for number, (a, b) in enumerate(zip(points, points[1:])):
            a_ext = a[2] if number == 0 and a[2] is not None else half
            b_ext = b[2] if number == last and b[2] is not None else half
            if a[1] == b[1]:
                (low, low_ext), (high, high_ext) = sorted([(a[0], a_ext), (b[0], b_ext)])
                boxes.append((low - low_ext, a[1] - half, high + high_ext, a[1] + half))
            else:
                (low, low_ext), (high, high_ext) = sorted([(a[1], a_ext), (b[1], b_ext)])
                boxes.append((a[0] - half, low - low_ext, a[0] + half, high + high_ext))

    # Follow a statement through its vias, which change its layer
    def close(tokens, nondefault):
        if not tokens or nondefault:
            return
        layer = tokens[0]
        run = []
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                run.append((x, y, extension))
                index = end + 1
                continue
            via = re.fullmatch(r"VIA(\d)(\d)", token)
            if via:
                if layer == layer_name:
                    add_run(run)
                bottom, top = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = top if layer == bottom else bottom
                run = [(x, y, None)] if x is not None else []
            index += 1
        if layer == layer_name:
            add_run(run)

    in_nets = False
    nondefault = False
    routing = False
    statement = []
    with open(def_file) as stream:
        for line in stream:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                nondefault = False
                routing = False
                statement = []
                continue
            for word in words:
                if word in ("ROUTED", "NEW", "FIXED", "COVER", ";", "+"):
                    close(statement, nondefault)
                    statement = []
                    routing = word in ("ROUTED", "NEW", "FIXED", "COVER")
                elif word == "NONDEFAULTRULE":
                    nondefault = True
                elif routing:
                    statement.append(word)
    return boxes

def main():
    design = os.environ["DESIGN"]
    def_file = os.environ["DEF_FILE"]
    gds_file = os.environ["GDS_FILE"]
    lef_files = os.environ["LEF_FILES"].split()
    gds_files = os.environ["GDS_FILES"].split()
    allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

    # Write the run-time technology
    # KLayout resolves the .lyt's LEF paths from the DEF's folder, and a path
    # that misses costs only a warning and every via, so they are written
    # relative to that folder.
    def_folder = os.path.dirname(os.path.abspath(def_file))
    tech_file = os.path.join(def_folder, "klayout.lyt")
    generate_klayout_tech(os.environ["KLAYOUT_TECH"], tech_file, lef_files, def_folder, [], True)
    print(f"gds: technology {tech_file}")

    # Merge the cell layouts into the DEF
    merged_file = os.path.join(def_folder, f"{design}_merged.gds")
    allow_pattern = "|".join(f"^{re.escape(name)}$" for name in allowed_empty)
    errors = merge_gds(pya, tech_file, "", def_file, design, " ".join(gds_files), "",
                       merged_file, allow_pattern)
    if errors:
        fail(f"the merge reported {errors} errors")

    layout = pya.Layout()
    layout.read(merged_file)
    top = layout.cell(design)
    if top is None:
        fail(f"no top cell {design} in {merged_file}")

    # Copy block pins onto drawn metal
    # The DEF reader puts block pins on the pin datatype only, where the
    # KLayout deck does not see them as metal.
    copied = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(layer_index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape.polygon)
                copied += 1
    print(f"gds: copied {copied} pin shapes to drawn metal")

    # Draw short-edged routes again
    # KLayout's DEF reader joins a route that begins or ends with a segment
    # shorter than its width, and in run r21 lost 30 M2 wires that way (its
    # "Joining path" warnings), which the layout-to-database comparison
    # reports as missing. Every segment of such a route is drawn again as a
    # box on top of what the reader made.
    scale = round(0.001 / layout.dbu)
    metal2 = layout.layer(SHORT_ROUTE_LAYER, DRAWN_DATATYPE)
    boxes = short_route_boxes(def_file, "M2", SHORT_ROUTE_WIDTH)
    for x1, y1, x2, y2 in boxes:
        top.shapes(metal2).insert(pya.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))
    print(f"gds: drew {len(boxes)} segments of short-edged M2 routes again")

    # Check for empty cells
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in allowed_empty:
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} empty cells, first {empty[:10]}")

    # Count instances against the DEF
    expected, unplaced = read_components(def_file)
    if unplaced:
        fail(f"{unplaced} components of the DEF are not placed")
    found = collections.Counter()
    for instance in top.each_inst():
        found[instance.cell.name] += instance.size()
    mismatched = 0
    for master, count in sorted(expected.items()):
        if found[master] != count:
            print(f"gds: {master} has {found[master]} instances, the DEF {count}")
            mismatched += 1
    if mismatched:
        fail(f"{mismatched} masters differ from the DEF")
    total = sum(expected.values())
    for name in allowed_empty:
        print(f"gds: {name} {found[name]} instances, no layout in the kit")
    print(f"gds: {total} instances of {len(expected)} masters match the DEF")

    layout.write(gds_file)
    os.remove(merged_file)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
