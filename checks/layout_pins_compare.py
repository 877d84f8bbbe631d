import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=2, metavar=("REFERENCE", "CANDIDATE"), action="append", required=True)
parser.add_argument("--kept", nargs="+", required=True)
parser.add_argument("--lists", nargs="+", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
misses = []


def note(text):
    print(text)
    lines.append(text)


def miss(text):
    misses.append(text)
    note(f"miss: {text}")


# PIN LISTS
# One line a pin shape: port, edge, layer, x from the west edge, y from the
# north edge, width and height, in um.
def shapes(path):
    path = Path(path)
    if not path.exists():
        miss(f"{path} does not exist")
        return None
    found = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 7:
            miss(f"{path} line {number} is not a pin shape: {line}")
            continue
        found[words[0]].append(tuple(words[1:]))
    if not found:
        miss(f"{path} holds no pin")
    return {port: sorted(rows) for port, rows in found.items()}


def place(rows):
    if not rows:
        return "missing"
    return "; ".join(f"{edge} {layer} at x {x} y {y}" for edge, layer, x, y, width, height in rows)


def on_kept(rows):
    return any(edge in arguments.kept for row in rows for edge in row[0].split("+"))


pin_lists = {}
for name in dict.fromkeys(arguments.lists + [name for pair in arguments.pair for name in pair]):
    pin_lists[name] = shapes(name)
    if pin_lists[name]:
        edges = Counter(row[0] for rows in pin_lists[name].values() for row in rows)
        note(f"{name}: {len(pin_lists[name])} ports, " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))

# KEPT EDGES
# A port with a shape on a kept edge in either list must have the same shapes
# in both, so a pin that moved along a kept edge, left it, joined it or is
# gone fails alike.
compared = 0
for reference_name, candidate_name in arguments.pair:
    reference = pin_lists[reference_name]
    candidate = pin_lists[candidate_name]
    if not reference or not candidate:
        continue
    ports = set(reference) | set(candidate)
    kept = sorted(port for port in ports if on_kept(reference.get(port, [])) or on_kept(candidate.get(port, [])))
    moved = [port for port in kept if reference.get(port) != candidate.get(port)]
    for port in moved:
        miss(f"{port}: {place(reference.get(port))} in {Path(reference_name).name}, "
             f"{place(candidate.get(port))} in {Path(candidate_name).name}")
    others = sorted(ports - set(kept))
    changed = [port for port in others if reference.get(port) != candidate.get(port)]
    note(f"{Path(reference_name).name} against {Path(candidate_name).name}: {len(kept)} ports on the "
         f"{', '.join(arguments.kept)} edges, {len(moved)} moved or missing; {len(others)} other ports, "
         f"{len(changed)} of them changed")
    compared += len(kept)

# VERDICT
if misses:
    note(f"check-pins: FAIL, {len(misses)} miss{'es' if len(misses) > 1 else ''}")
else:
    note(f"check-pins: PASS {compared} ports on kept edges unchanged in {len(arguments.pair)} "
         f"comparison{'s' if len(arguments.pair) > 1 else ''}")
Path(arguments.report).write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
