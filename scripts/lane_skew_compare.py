import argparse
import csv
import re
import sys

COLUMNS = ["level", "corner", "group", "lane", "late_ps", "early_ps",
           "late_judged_ps", "early_judged_ps", "result", "note"]


def read_lanes(path, level):
    lanes = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    if not rows or rows[0] != COLUMNS:
        sys.exit(f"FAIL {path}: header is not {','.join(COLUMNS)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS) or row[0] != level:
            sys.exit(f"FAIL {path} line {number}: cannot parse {','.join(row)}")
        record = dict(zip(COLUMNS, row))
        if record["result"] == "UNMEASURED":
            lanes[record["lane"]] = (record["group"], None, None)
            continue
        try:
            lanes[record["lane"]] = (record["group"], float(record["late_ps"]), float(record["early_ps"]))
        except ValueError:
            sys.exit(f"FAIL {path} line {number}: cannot parse {','.join(row)}")
    return lanes


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--part", required=True)
parser.add_argument("--corner", required=True)
arguments = parser.parse_args()

top = read_lanes(arguments.top, "top")
part = read_lanes(arguments.part, "part")

# Every top lane is matched to the same lane of the partition by its name.
groups = {}
missing = []
for lane, (group, late, early) in top.items():
    match = re.fullmatch(r"phy\d_(.+)", lane)
    if not match or f"phy_{match.group(1)}" not in part:
        missing.append(lane)
        continue
    _, part_late, part_early = part[f"phy_{match.group(1)}"]
    if None in (late, early, part_late, part_early):
        missing.append(lane)
        continue
    groups.setdefault(group, []).append((lane, late - part_late, early - part_early))

print(f"Top less partition, lane offsets at {arguments.corner}")
print(f"{'group':<13} {'lanes':>5} {'late_min':>9} {'late_max':>9} {'early_min':>9} {'early_max':>9}  worst_lane")
for group, rows in groups.items():
    worst = max(rows, key=lambda row: max(abs(row[1]), abs(row[2])))
    print(f"{group:<13} {len(rows):>5} {min(r[1] for r in rows):>9.1f} {max(r[1] for r in rows):>9.1f} "
          f"{min(r[2] for r in rows):>9.1f} {max(r[2] for r in rows):>9.1f}  {worst[0]}")
for lane in missing:
    print(f"UNMATCHED {lane}")
if missing or not groups:
    sys.exit(f"FAIL {len(missing)} top lanes have no measured partition lane to compare with")
