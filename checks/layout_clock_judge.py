import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True)
parser.add_argument("--measured", nargs="+", required=True)
parser.add_argument("--partitions", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--bound", type=float, required=True)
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


# INTERFACE FIGURES
# One row a level and corner: level, corner, insertion delay in ps.
figures = {}
figure_file = Path(arguments.figures)
if not figure_file.exists():
    miss(f"{figure_file} does not exist")
else:
    for number, line in enumerate(figure_file.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            level, corner, value = words
            figures[level, corner] = float(value)
        except ValueError:
            miss(f"{figure_file} line {number} is not 'level corner ps': {line.strip()}")

# MEASUREMENTS
registers = {}
pins = {}
for name in arguments.measured:
    path = Path(name)
    if not path.exists():
        miss(f"{path} does not exist, so its session did not finish")
        continue
    for line in path.read_text().splitlines():
        level, corner, kind, item, master, count, mean, low, high = line.split("\t")
        if kind == "registers":
            registers[level, corner] = (int(count), float(mean), float(low), float(high))
        else:
            pins[level, corner, item] = (master, float(mean))

# PARTITIONS
for level in arguments.partitions:
    for corner in arguments.corners:
        if (level, corner) not in registers:
            miss(f"{level} {corner}: no measurement")
            continue
        count, mean, low, high = registers[level, corner]
        text = f"{level} {corner}: {count} registers, insertion delay mean {mean:.1f} ps, min {low:.1f}, max {high:.1f}"
        if (level, corner) not in figures:
            note(text)
            miss(f"{level} {corner}: {figure_file} gives no interface figure")
            continue
        figure = figures[level, corner]
        note(f"{text}, interface figure {figure:.1f} ps, off by {mean - figure:+.1f}")
        if abs(mean - figure) > arguments.tolerance:
            miss(f"{level} {corner}: mean insertion delay {mean:.1f} ps is {mean - figure:+.1f} ps from {figure:.1f}, "
                 f"beyond {arguments.tolerance:g}")

# PARTITION BOUNDARIES
# The arrival at a partition's clock pin plus its own mean insertion delay,
# against the mean arrival at the top's own registers.
worst = 0.0
for corner in arguments.corners:
    if (arguments.top, corner) not in registers:
        miss(f"{arguments.top} {corner}: no measurement")
        continue
    count, top_mean, low, high = registers[arguments.top, corner]
    note(f"{arguments.top} {corner}: {count} registers, arrival mean {top_mean:.1f} ps, min {low:.1f}, max {high:.1f}")
    instances = sorted(item for level, scene, item in pins if level == arguments.top and scene == corner)
    if not instances:
        miss(f"{arguments.top} {corner}: no partition clock pin was measured")
    for instance in instances:
        master, arrival = pins[arguments.top, corner, instance]
        if (master, corner) not in registers:
            miss(f"{arguments.top} {corner}: {instance} is a {master}, which has no measurement at this corner")
            continue
        inside = registers[master, corner][1]
        skew = arrival + inside - top_mean
        worst = max(worst, abs(skew))
        note(f"{arguments.top} {corner}: {instance} pin {arrival:.1f} ps + {inside:.1f} ps inside = "
             f"{arrival + inside:.1f} ps, skew {skew:+.1f} ps against the top's registers")
        if abs(skew) > arguments.bound:
            miss(f"{arguments.top} {corner}: skew {skew:+.1f} ps at {instance} is beyond {arguments.bound:g} ps")

# VERDICT
if misses:
    note(f"check-clock-insertion: FAIL, {len(misses)} miss{'es' if len(misses) > 1 else ''}, "
         f"worst boundary skew {worst:.1f} ps (bound {arguments.bound:g} ps)")
else:
    note(f"check-clock-insertion: PASS {len(arguments.partitions)} partitions within {arguments.tolerance:g} ps of their "
         f"figures, worst boundary skew {worst:.1f} ps (bound {arguments.bound:g} ps)")
Path(arguments.report).write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
