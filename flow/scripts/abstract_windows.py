import argparse
import re

# PIN WINDOWS OF REVISION B'S ABSTRACT
# abstract_pins.py leaves a window of 0.1 um around each pin open on M3 to M6,
# where the pin's own wires and vias lie, so that the top's router can reach
# the pin there. A wire of the pin's net that leaves the pin's track inside
# that window (a jog one or two tracks over) is then in the abstract neither
# a port nor an obstruction, and the top's router may draw another net over
# it: revision B's top did, lane_deal_data[94] over the jog of u_compressor_3's
# deal_data[61], a short in the merged GDS that only LVS saw. This script
# gives back as obstructions every piece of such a wire or via that lies in
# the window off the pin's track column, at its drawn size; on the column the
# window stays open. Revision A's abstract is left as its views were signed off
# (its top's LVS passed, so no top wire meets such a jog there).
WINDOW = 0.1  # um, as in abstract_pins.py
LAYERS = ("M3", "M4", "M5", "M6")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lef = open(arguments.lef).read()
design = open(arguments.def_file).read()
technology = open(arguments.tech_lef).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", design)
if not corners:
    raise SystemExit(f"abstract_windows: no rectangular DIEAREA in {arguments.def_file}")
left, bottom, right, top = (int(value) / units for value in corners.groups())


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[2] - box[0] > 1e-6 and box[3] - box[1] > 1e-6 else None


# PINS
# The first rectangle of each signal pin is its stub at the edge; the others
# are the port shapes that abstract_pins.py added on the same track.
pins = {}
for name, layer, *box in re.findall(r"PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef):
    x0, y0, x1, y1 = (float(value) for value in box)
    if y0 <= bottom + 1e-6 or y1 >= top - 1e-6:
        column = (x0, -1e9, x1, 1e9)
    elif x0 <= left + 1e-6 or x1 >= right - 1e-6:
        column = (-1e9, y0, 1e9, y1)
    else:
        raise SystemExit(f"abstract_windows: pin {name} is on no edge of the die")
    pins[name] = ((x0 - WINDOW, y0 - WINDOW, x1 + WINDOW, y1 + WINDOW), column)
if not pins:
    raise SystemExit(f"abstract_windows: no signal pin in {arguments.lef}")

# VIAS
# Fixed vias from the technology LEF, generated ones from the DEF, as metal
# rectangles in um around the via's origin.
widths = {layer: float(re.search(r"\nLAYER " + layer + r"\n.*?WIDTH (\S+) ;", technology, re.S).group(1)) for layer in LAYERS}
vias = {}
for name, body in re.findall(r"\nVIA (\S+).*?\n(.*?)\nEND \1", technology, re.S):
    layer = None
    vias[name] = []
    for line in body.split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        layer = found.group(1) if found else layer
        box = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if box and layer in LAYERS:
            vias[name].append((layer, tuple(float(value) for value in box.groups())))
for name, body in re.findall(r"-\s+(\S+)(.*?);", design[design.index("\nVIAS"):design.index("END VIAS")], re.S):
    vias[name] = [(layer, tuple(int(value) / units for value in box))
                  for layer, *box in re.findall(r"RECT (\S+) \(\s*(\S+) (\S+)\s*\) \(\s*(\S+) (\S+)\s*\)", body) if layer in LAYERS]

# OWN SHAPES
# The routed shapes of each pin's net: wires at their drawn width, patches
# and via metal.
found_nets = set()
closed = {layer: [] for layer in LAYERS}
body = design[design.index("\nNETS"):design.index("END NETS")]
for entry in body.split(";"):
    named = re.match(r"\s*-\s+(\S+)", entry)
    net = named.group(1).replace("\\", "") if named else ""
    if net not in pins or f"( PIN {net} )" not in entry.replace("\\", ""):
        continue
    found_nets.add(net)
    window, column = pins[net]
    shapes = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)?\s*(?:\+ SHAPE \S+\s+)?((?:\([^)]*\)\s*)+)(?:RECT\s*\(\s*(\S+) (\S+) (\S+) (\S+)\s*\)|((?!NEW\b|RECT\b)[A-Za-z]\w*))?", entry):
        layer, wire_width, points, *patch, via = match.groups()
        coordinates, last = [], (None, None)
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            coordinates.append((last[0] / units, last[1] / units))
        if patch[0] is not None:
            x, y = coordinates[-1]
            a, b, c, e = (int(value) / units for value in patch)
            shapes.append((layer, (x + a, y + b, x + c, y + e)))
        if len(coordinates) >= 2:
            half = (int(wire_width) / units if wire_width and wire_width != "0" else widths.get(layer, 0.0)) / 2
            (x0, y0), (x1, y1) = coordinates[0], coordinates[-1]
            shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
        if via:
            if via not in vias:
                raise SystemExit(f"abstract_windows: via {via} has no definition")
            x, y = coordinates[-1]
            shapes += [(via_layer, (x + a, y + b, x + c, y + e)) for via_layer, (a, b, c, e) in vias[via]]
    for layer, box in shapes:
        piece = overlap(box, window) if layer in LAYERS else None
        if piece and not overlap(piece, column):
            closed[layer].append(piece)
if missing := sorted(set(pins) - found_nets):
    raise SystemExit(f"abstract_windows: no routed net for pins {', '.join(missing[:5])}")

# OBSTRUCTIONS
start = lef.index("\n  OBS\n")
end = lef.index("\n  END", start + 1)
lines = lef[start:end].split("\n")
output, seen = [], set()
for line in lines:
    output.append(line)
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found and found.group(1) in closed:
        seen.add(found.group(1))
        output += [f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in closed[found.group(1)]]
for layer in LAYERS:
    if closed[layer] and layer not in seen:
        output.append(f"    LAYER {layer} ;")
        output += [f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in closed[layer]]
with open(arguments.out, "w") as stream:
    stream.write(lef[:start] + "\n".join(output) + lef[end:])
print("abstract_windows: " + ", ".join(f"{layer} {len(closed[layer])}" for layer in LAYERS) +
      f" shapes of the pins' own nets closed off their track in the windows of {len(pins)} pins")
