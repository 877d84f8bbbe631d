import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", nargs=2, metavar=("LEVEL", "REPORT"), required=True)
parser.add_argument("--partition", nargs=2, metavar=("LEVEL", "REPORT"), action="append", required=True)
parser.add_argument("--top-share", type=float, required=True)
parser.add_argument("--partition-share", type=float, required=True)
parser.add_argument("--total", type=float, required=True)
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


# DROP PER RAIL
# The sign-off ir check gives one item a supply net, drop/NET, whose text
# starts with the worst drop as a share of the supply ("0.61234 % (at most
# 1), ..."). Its figure ir_drop_pct is only the worst over the nets.
def drops(level, path):
    path = Path(path)
    if not path.exists():
        miss(f"{level}: {path} does not exist")
        return None
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if check is None:
        miss(f"{level}: {path} has no ir check")
        return None
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        value = re.match(r"([-+0-9.eE]+) % ", item["text"])
        if item["status"] == "error" or value is None:
            miss(f"{level} {net}: no drop figure ({item['status']}: {item['text']})")
            continue
        found[net] = float(value.group(1))
        note(f"{level} {net}: {found[net]:.3f}% ({item['text']})")
    if not found:
        miss(f"{level}: the ir check in {path} gives no drop/NET figure ({check.get('status')})")
        return None
    return found


top_level, top_path = arguments.top
top = drops(top_level, top_path)
partitions = {level: drops(level, path) for level, path in arguments.partition}
levels = {level: found for level, found in [(top_level, top)] + list(partitions.items()) if found is not None}
rails = sorted(set().union(*(found.keys() for found in levels.values())))

# SHARES AND TOTAL
# A level whose report gave no figure at all has failed above and is not
# listed again for each rail.
totals = []
for net in rails:
    for level, found in levels.items():
        share = arguments.top_share if level == top_level else arguments.partition_share
        if net not in found:
            miss(f"{level} {net}: no drop figure")
        elif found[net] > share:
            miss(f"{level} {net}: drop {found[net]:.3f}% is over the level's share of {share:g}%")
    measured = [(found[net], level) for level, found in partitions.items() if found and net in found]
    if not top or net not in top or len(measured) != len(partitions):
        continue
    inside, worst_level = max(measured)
    total = top[net] + inside
    totals.append(total)
    note(f"{net}: top {top[net]:.3f}% + worst partition {inside:.3f}% ({worst_level}) = {total:.3f}% "
         f"(limit {arguments.total:g}%)")
    if total > arguments.total:
        miss(f"{net}: total drop {total:.3f}% is over {arguments.total:g}%")

# VERDICT
if not rails:
    miss("no supply net has a drop figure")
worst = f"worst total {max(totals):.3f}%" if totals else "no total"
if misses:
    note(f"check-ir-split: FAIL, {len(misses)} miss{'es' if len(misses) > 1 else ''}, "
         f"{worst} (limit {arguments.total:g}%)")
else:
    note(f"check-ir-split: PASS {len(rails)} rails, {worst} (limit {arguments.total:g}%)")
Path(arguments.report).write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
