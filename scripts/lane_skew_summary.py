import argparse
import csv
import math
import os
import subprocess
import sys

COLUMNS = ["level", "corner", "group", "lane", "late_ps", "early_ps",
           "late_judged_ps", "early_judged_ps", "result", "note"]
PARTITIONS = range(8)
DIRECTIONS = {"write": (65, 30.0), "read": (136, 40.0)}  # lanes, budget in ps
CORNERS = {"slow": "SS", "fast": "FF"}
GROUPS = {f"phy{partition}.{direction}{number}": (partition, direction, number)
          for partition in PARTITIONS for direction in DIRECTIONS for number in (0, 1)}


def read_corner(path, corner, faults):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        faults.append(f"FAIL {path}: {error.strerror}")
        return None
    if not rows or rows[0] != COLUMNS:
        faults.append(f"FAIL {path}: header is not {','.join(COLUMNS)}")
        return None

    groups = {}
    notes = []
    for number, row in enumerate(rows[1:], start=2):
        record = dict(zip(COLUMNS, row))
        parsed = len(row) == len(COLUMNS) and record["level"] == "top" and record["corner"] == corner \
            and record["group"] in GROUPS and record["lane"] != ""
        if parsed and record["result"] in ("PASS", "FAIL"):
            try:
                late = float(record["late_judged_ps"])
                early = float(record["early_judged_ps"])
                parsed = math.isfinite(late) and math.isfinite(early)
            except ValueError:
                parsed = False
        elif parsed:
            parsed = record["result"] == "UNMEASURED" and record["note"] != ""
            late = early = None
        if not parsed:
            faults.append(f"FAIL {path} line {number}: cannot parse {','.join(row)}")
            continue
        if late is not None and record["note"]:
            notes.append(record["note"])
        lanes = groups.setdefault(record["group"], {})
        if record["lane"] in lanes:
            faults.append(f"FAIL {path} line {number}: lane {record['lane']} is listed twice")
            continue
        lanes[record["lane"]] = (late, early, record["result"])
    if notes:
        rows_text = "1 row is not a result" if len(notes) == 1 else f"{len(notes)} rows are not results"
        faults.append(f"FAIL {path}: {rows_text} ({notes[0]})")
    return groups


def worst_lane(lanes):
    worst = None
    for lane, (late, early, _) in lanes.items():
        if late is None:
            continue
        figure = late if abs(late) >= abs(early) else early
        if worst is None or abs(figure) > abs(worst[1]):
            worst = (lane, figure)
    return worst


def commit_name(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL cannot name the commit: {error}")
    return commit + ("+dirty" if changes else "")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# An old summary never outlives a failed one.
if os.path.exists(arguments.out):
    os.remove(arguments.out)

faults = []
corners = {}
for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
    corners[corner] = read_corner(path, corner, faults)

# GROUPS AND LANE COUNTS
for corner, groups in corners.items():
    if groups is None:
        continue
    for group, (_, direction, _) in GROUPS.items():
        lanes = groups.get(group, {})
        expected = DIRECTIONS[direction][0]
        if not lanes:
            faults.append(f"FAIL group {group} is missing at {CORNERS[corner]}: no lane in the table")
        elif all(late is None for late, _, _ in lanes.values()):
            faults.append(f"FAIL group {group} is missing at {CORNERS[corner]}: none of its {len(lanes)} lanes measured")
        elif len(lanes) != expected:
            faults.append(f"FAIL group {group} has {len(lanes)} lanes at {CORNERS[corner]}, expected {expected}")

if faults:
    print("\n".join(faults))
    sys.exit(f"FAIL lane skew summary of run {arguments.run}: {len(faults)} fault{'s' if len(faults) > 1 else ''} "
             "in the tables, nothing written")

# JUDGE
rows = []
failing = []
for group, (partition, direction, number) in GROUPS.items():
    budget = DIRECTIONS[direction][1]
    row = [str(partition), str(number), direction]
    passed = True
    for corner in CORNERS:
        lanes = corners[corner][group]
        lane, figure = worst_lane(lanes)
        row += [lane, f"{figure:.1f}"]
        if abs(figure) > budget or any(result != "PASS" for _, _, result in lanes.values()):
            passed = False
    row += [f"{budget:.0f}", "PASS" if passed else "FAIL"]
    rows.append(row)
    if not passed:
        failing.append(group)

header = ["Partition", "Group", "Direction", "SS worst lane", "SS (ps)", "FF worst lane", "FF (ps)",
          "Budget (ps)", "Result"]
commit = commit_name(os.path.dirname(os.path.abspath(__file__)))
text = [
    ".. Generated by scripts/lane_skew_summary.py (make lane-skew-summary) from the lane skew tables.",
    "",
    f"Lane skew of tcal_top by group from run ``{arguments.run}`` on commit ``{commit}``.",
    "",
    "A write figure is the data's offset from its forwarded clock at the ports, a read figure is the",
    "offset of the data-minus-strobe delay to the capture flop from the group's mean. Each is the",
    "larger of the late and early offsets of the group's worst lane.",
    "",
]
text += rst_table(header, rows)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(text) + "\n")
print("\n".join(text))
print()

if failing:
    sys.exit(f"FAIL lane skew summary of run {arguments.run}: {len(failing)} of {len(rows)} groups failing: "
             + ", ".join(failing))
print(f"PASS lane skew summary of run {arguments.run}: {len(rows)} groups in budget, written to {arguments.out}")
