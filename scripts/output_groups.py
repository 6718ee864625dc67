#!/usr/bin/env python3
"""Worst slack of each group of the top's output ports, by mode and corner, read from the sign-off's
own per-endpoint slack tables (OUT/timing/MODE/CORNER/sta.tsv). A group that a mode does not time
(the forwarded clocks in func, which are clocks there) reads 'untimed'.

The sign-off's output_setup and output_hold items cover every output of the top, so while a pending
row stands on them, this table shows how each group of outputs other than the row's own fares. A
missing table, an unparsed slack line, an output in no group or a group that no table times is an
error, never a blank.
"""
import argparse
import fnmatch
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
    args = parser.parse_args()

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
                print(f"{name:22} {mode:6} {corner:6} {values[0]:>9} {values[1]:>9}")
    never = [name for name, _ in GROUPS if name not in seen]
    if never:
        print(f"FAIL no timed output endpoint in any table for: {', '.join(never)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
