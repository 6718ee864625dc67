#!/usr/bin/env python3
"""Worst slack of each group of the top's output ports, by mode and corner, read from the sign-off's
own per-endpoint slack tables (OUT/timing/MODE/CORNER/sta.tsv). A group that a mode does not time
(the forwarded clocks in func, which are clocks there) reads 'untimed'.

The sign-off's output_setup and output_hold items of a mode and corner cover every output of the top,
so while a pending row stands on one of them, this table shows how each group of outputs other than
the row's own fares. Negative slack fails, a FAIL line naming its group, mode, corner and slack, but
in the write data and write valid groups in func mode at SS while signoff/pending holds the row of
that item (tcal_top:slack:output_setup/func/SS, tcal_top:slack:output_hold/func/SS) and the slack is
no worse than the figure that the row lists for the group: those are printed, as OPEN. Each such row
gives its figures in the words 'listed at func SS: write data -1.9 ps, write valid -0.6 ps'; a slack
that, to 0.1 ps, lies below its row's figure fails, and so does a row that gives no figures. A missing
table, an unparsed slack line, an output in no group or a group that no table times is an error,
never a blank.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("controller", ["ctl*"]),
    ("packet", ["pkt*"]),
    ("PHY commands", ["phy*_cmd*"]),
    ("PHY write data", ["phy*_wdata*"]),
    ("PHY write valid", ["phy*_wvalid*"]),
    ("PHY forwarded clocks", ["phy*_wclk*"]),
    ("scan outputs", ["scan_out*"]),
]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
# The groups, mode and corner that the write groups' pending rows cover, and the sign-off items of those rows
PENDING_GROUPS = ["PHY write data", "PHY write valid"]
PENDING_MODE = "func"
PENDING_CORNER = "SS"
PENDING_ITEMS = {"setup": "output_setup", "hold": "output_hold"}
# The figures that a write groups' row lists, in ps: the worst slack that the row stands for
LISTED = re.compile(r"listed at func SS: write data ([-+]?[0-9]+\.[0-9]) ps, write valid ([-+]?[0-9]+\.[0-9]) ps")


def read_pending(path):
    """signoff/pending's rows, each key with its reason."""
    rows = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def listed_figures(reason):
    """The slack in ps that a write groups' row lists for each group, or None if it lists none."""
    found = LISTED.findall(reason)
    if len(found) != 1:
        return None
    data, valid = found[0]
    return {"PHY write data": float(data), "PHY write valid": float(valid)}


def matches(pattern, name):
    """As the sign-off matches a row: only * is special, since item names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def pending_row(keys, kind, mode, corner):
    """The row of the top's slack check that covers the output item of this kind, mode and corner."""
    item = f"{PENDING_ITEMS[kind]}/{mode}/{corner}"
    for key in keys:
        name, check, row_item = (key.split(":", 2) + ["", ""])[:3]
        if matches(name, "tcal_top") and check == "slack" and matches(row_item or "*", item):
            return key
    return None


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_table(path, outputs):
    """Worst setup and hold slack in ps of each group's output endpoints in one table."""
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        kinds = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold",
                 "recovery": None, "removal": None}
        if len(fields) < 6 or fields[2] not in kinds:
            raise SystemExit(f"FAIL {path}:{number}: slack line not understood: {line}")
        end = fields[5]
        if end not in outputs or kinds[fields[2]] is None:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: slack not a number: {line}")
        key = (outputs[end], kinds[fields[2]])
        worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder (OUT)")
    parser.add_argument("--pending", default="signoff/pending", help="the sign-off's list of open items")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # The output ports, from the port lines of the functional table at SS
    first = Path(args.signoff) / "timing" / MODES[0] / CORNERS[0] / "sta.tsv"
    if not first.is_file():
        raise SystemExit(f"FAIL {first} is missing")
    ports = [fields[1] for fields in (line.split("\t") for line in first.read_text().splitlines())
             if fields[0] == "port" and len(fields) > 2 and fields[2] == "output"]
    if not ports:
        raise SystemExit(f"FAIL no output port line in {first}")
    outputs = {}
    for port in ports:
        group = group_of(port)
        if group is None:
            raise SystemExit(f"FAIL output {port} falls in no group")
        outputs[port] = group
    for name, _ in GROUPS:
        if name not in outputs.values():
            raise SystemExit(f"FAIL no output port in the group '{name}'")

    print(f"{'group':22} {'mode':6} {'corner':6} {'setup_ps':>9} {'hold_ps':>9}")
    seen = set()
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise SystemExit(f"FAIL {path} is missing")
            worst = read_table(path, outputs)
            for name, _ in GROUPS:
                values = []
                for kind in ("setup", "hold"):
                    if (name, kind) not in worst:
                        values.append("untimed")
                    else:
                        seen.add(name)
                        values.append(f"{worst[(name, kind)]:+.1f}")
                        if worst[(name, kind)] < 0.0:
                            misses.append((name, mode, corner, kind, worst[(name, kind)]))
                print(f"{name:22} {mode:6} {corner:6} {values[0]:>9} {values[1]:>9}")
    failed = 0
    # Negative slack fails but in the write groups at the mode and corner of their pending rows, and
    # there only while it is no worse than the figure that the row lists.
    for name, mode, corner, kind, slack in misses:
        row = pending_row(pending, kind, mode, corner)
        if name in PENDING_GROUPS and mode == PENDING_MODE and corner == PENDING_CORNER and row:
            figures = listed_figures(pending[row])
            if figures is None:
                print(f"FAIL {name} {mode} {corner} {kind} {slack:+.1f} ps: the pending row {row} lists no "
                      f"figures ('listed at func SS: write data X ps, write valid Y ps')")
                failed += 1
            elif round(slack, 1) < figures[name]:
                print(f"FAIL {name} {mode} {corner} {kind} {slack:+.1f} ps, worse than the {figures[name]:+.1f} ps "
                      f"that the pending row {row} lists")
                failed += 1
            else:
                print(f"OPEN {name} {mode} {corner} {kind} {slack:+.1f} ps, listed {figures[name]:+.1f} ps (pending: {row})")
        else:
            print(f"FAIL {name} {mode} {corner} {kind} {slack:+.1f} ps")
            failed += 1
    never = [name for name, _ in GROUPS if name not in seen]
    if never:
        print(f"FAIL no timed output endpoint in any table for: {', '.join(never)}")
        failed += 1
    print(f"output groups: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
