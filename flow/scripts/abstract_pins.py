import argparse
import re

STRIP = 0.15  # um inside each pin edge
LAYERS = ("M3", "M4", "M5", "M6")
WIDTHS = {"M3": 0.036, "M4": 0.048, "M5": 0.064, "M6": 0.064}  # twice the default width, for nets with wider rules
WINDOW = 0.1  # um around a pin in which its own wires stay open

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lef = open(arguments.lef).read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# PIN EDGES
# write_abstract_lef -bloat_occupied_layers covers every routed layer with one
# obstruction over the whole block, pins included, and the top's router then
# finds no access point for any pin (DRT-0073). In a strip along each edge
# that carries pins, the blanket on the layers around the pins is replaced by
# the block's own wires, vias and supply shapes there, from the routed DEF.
pins = [pin for pin in re.findall(r"PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;.*?LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef, re.S)]
strips = {}
for name, layer, *box in pins:
    x0, y0, x1, y1 = (float(value) for value in box)
    if y1 >= height - 1e-6:
        strips["north"] = (0.0, height - STRIP, width, height + 1.0)
    if y0 <= 1e-6:
        strips["south"] = (0.0, -1.0, width, STRIP)
    if x0 <= 1e-6:
        strips["west"] = (-1.0, 0.0, STRIP, height)
    if x1 >= width - 1e-6:
        strips["east"] = (width - STRIP, 0.0, width + 1.0, height)
if not strips:
    raise SystemExit(f"abstract_pins: no pin on an edge of {arguments.lef}")


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if cut[1] > y0:
        pieces.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        pieces.append((x0, cut[3], x1, y1))
    low, high = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        pieces.append((x0, low, cut[0], high))
    if cut[2] < x1:
        pieces.append((cut[2], low, x1, high))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


# BLOCK SHAPES IN THE STRIPS
design = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
shapes = {layer: [] for layer in LAYERS}

# VIA SHAPES
# Fixed vias from the technology LEF, generated ones from the DEF, each as
# its metal rectangles in um around the via's origin.
technology = open(arguments.tech_lef).read()
drawn = {layer: float(re.search(r"\nLAYER " + layer + r"\n.*?WIDTH (\S+) ;", technology, re.S).group(1)) for layer in LAYERS}
vias = {}
defined = set()
for name, body in re.findall(r"\nVIA (\S+).*?\n(.*?)\nEND \1", technology, re.S):
    defined.add(name)
    layer = None
    for line in body.split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        box = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if box and layer in LAYERS:
            vias.setdefault(name, []).append((layer, tuple(float(value) for value in box.groups())))
via_section = design[design.index("\nVIAS"):design.index("END VIAS")]
for name, body in re.findall(r"-\s+(\S+)(.*?);", via_section, re.S):
    defined.add(name)
    for layer, *box in re.findall(r"RECT (\S+) \(\s*(\S+) (\S+)\s*\) \(\s*(\S+) (\S+)\s*\)", body):
        if layer in LAYERS:
            vias.setdefault(name, []).append((layer, tuple(int(value) / units for value in box)))


# Each pin's own wires are left open in a window around the pin, so that
# the via that reaches it from above does not land on an obstruction. Its
# wires on the pin's layer there join the pin's port: the pin alone is only
# the stub at the edge, and the top's router would read the end of its wire
# on that stub as a line end beside the block's next wire (LEF58 end-of-line
# keep-out), where the block's own wire in fact carries the line on.
# Only wires on the pin's own track join, clipped to the window: a port
# off the track stops the top's macro placement (MPL-0005), and a port that
# runs deep into the block draws the top's global routes into its covered
# area (overflow over the compressors).
windows = {}
pin_layers = {}
tracks = {}
ports = {}
for name, layer, *box in pins:
    x0, y0, x1, y1 = (float(value) for value in box)
    windows[name] = (x0 - WINDOW, y0 - WINDOW, x1 + WINDOW, y1 + WINDOW)
    pin_layers[name] = layer
    if y0 <= 1e-6 or y1 >= height - 1e-6:
        tracks[name] = (x0 - 1e-6, -1.0, x1 + 1e-6, height + 1.0)
    else:
        tracks[name] = (-1.0, y0 - 1e-6, width + 1.0, y1 + 1e-6)


def inside(box, area):
    return area[0] <= box[0] and box[2] <= area[2] and area[1] <= box[1] and box[3] <= area[3]


def keep(layer, box, net, exact=None):
    if layer not in shapes or not any(overlaps(box, strip) for strip in strips.values()):
        return
    pieces = [box]
    if net in windows:
        port = exact or box
        if layer == pin_layers[net] and overlaps(port, windows[net]) and inside(port, tracks[net]):
            window = windows[net]
            x0, y0, x1, y1 = max(port[0], window[0]), max(port[1], window[1]), min(port[2], window[2]), min(port[3], window[3])
            ports.setdefault(net, []).append((max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)))
            pieces = subtract(box, window)
            shapes[layer].extend(pieces)
            return
        pieces = subtract(box, windows[net])
    shapes[layer].extend(pieces)


for section in ("SPECIALNETS", "NETS"):
    body = design[design.index(f"\n{section}"):design.index(f"END {section}")]
    for entry in body.split(";"):
        named = re.match(r"\s*-\s+(\S+)", entry)
        net = named.group(1).replace("\\", "") if named else ""
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)?\s*(?:\+ SHAPE \S+\s+)?((?:\([^)]*\)\s*)+)(?:RECT\s*\(\s*(\S+) (\S+) (\S+) (\S+)\s*\)|((?!NEW\b|RECT\b)[A-Za-z]\w*))?", entry):
            layer, wire_width, points, *patch, via = match.groups()
            coordinates = []
            last = (None, None)
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coordinates.append((x / units, y / units))
                last = (x, y)
            half = (int(wire_width) / units if wire_width and wire_width != "0" else WIDTHS.get(layer, 0.05)) / 2
            if patch[0] is not None:
                x, y = coordinates[-1]
                a, b, c, e = (int(value) / units for value in patch)
                keep(layer, (x + a, y + b, x + c, y + e), net)
            if len(coordinates) >= 2:
                (x0, y0), (x1, y1) = coordinates[0], coordinates[-1]
                real = int(wire_width) / units / 2 if wire_width and wire_width != "0" else drawn.get(layer, 0.0) / 2
                keep(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half), net,
                     (min(x0, x1) - real, min(y0, y1) - real, max(x0, x1) + real, max(y0, y1) + real))
            if via:
                if via not in defined:
                    raise SystemExit(f"abstract_pins: via {via} has no definition")
                x, y = coordinates[-1]
                for via_layer, (a, b, c, e) in vias.get(via, []):
                    keep(via_layer, (x + a, y + b, x + c, y + e), net)

# OBSTRUCTIONS
start = lef.index("  OBS")
end = lef.index("  END", start)
lines = []
layer = None
for line in lef[start:end].split("\n")[1:]:
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        lines.append(line)
        if layer in LAYERS:
            for x0, y0, x1, y1 in shapes[layer]:
                lines.append(f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;")
        continue
    box = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if box and layer in LAYERS:
        pieces = [tuple(float(value) for value in box.groups())]
        for strip in strips.values():
            pieces = [part for piece in pieces for part in subtract(piece, strip)]
        lines.extend(f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in pieces)
        continue
    lines.append(line)

abstract = lef[:start] + "  OBS\n" + "\n".join(lines).rstrip() + "\n" + lef[end:]

# PIN PORTS
for name, boxes in ports.items():
    found = re.search(r"(PIN " + re.escape(name) + r"\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER \S+ ;\s*RECT[^;]*;)", abstract)
    if not found:
        raise SystemExit(f"abstract_pins: no port of pin {name}")
    extra = "".join(f"\n        RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in boxes)
    abstract = abstract[:found.end()] + extra + abstract[found.end():]

with open(arguments.out, "w") as stream:
    stream.write(abstract)
print(f"abstract_pins: edges {' '.join(sorted(strips))}, " +
      ", ".join(f"{layer} {len(shapes[layer])} block shapes" for layer in LAYERS) +
      f", {sum(len(boxes) for boxes in ports.values())} port shapes on {len(ports)} pins")
