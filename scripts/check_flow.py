#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGE_NUMBER = {"floorplan": 2, "place": 3, "cts": 4, "route": 5, "final": 6}


# Checks whose findings are each a clock's: a pending row covers them as CHECK:CLOCK (* allowed in both),
# so that a row on one clock's slack waives no other clock's. A row on the whole check covers none.
KEYED = {"slack": "clock", "hold": "clock"}


def read_pending(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_timing(path):
    """Worst setup and hold slack of each clock in a timing summary, in ps."""
    lines = Path(path).read_text().splitlines()
    header = next(i for i, line in enumerate(lines) if line.split()[:1] == ["clock"])
    names = lines[header].split()
    clocks = {}
    for line in lines[header + 1:]:
        words = line.split()
        if len(words) < 3:
            continue
        row = dict(zip(names, words))
        slack = {}
        for column, kind in (("wns_ps", "setup"), ("hold_ps", "hold")):
            try:
                slack[kind] = float(row[column])
            except (KeyError, ValueError):
                pass
        clocks[words[0]] = slack
    return clocks


def timing_label(path):
    """Mode and corner of a timing summary from its name: 3_place_timing_slow.txt reads 'slow',
    6_final_shift_fast_timing.txt 'shift fast', 6_final_timing.txt (the top's functional one at SS) 'slow'."""
    stage = re.match(r"\d(?:_\d)?_[a-z]+", Path(path).stem)
    if not stage:
        return Path(path).stem
    rest = Path(path).stem[stage.end():].split("_")
    label = " ".join(word for word in rest if word and word != "timing")
    return label if label and label != "shift" else (label + " slow").strip()


def stage_logs(folder, stage):
    logs = []
    for log in sorted(Path(folder).glob("*.log")):
        number = re.match(r"(\d)_", log.name)
        if number and int(number.group(1)) <= STAGE_NUMBER[stage]:
            logs.append(log)
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_NUMBER))
    parser.add_argument("--audit", required=True)
    parser.add_argument("--timing", required=True, nargs="+", help="timing summaries, one a corner")
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--reports", nargs="*", default=[], help="more logs of the stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    prefix = f"{args.level}_{args.stage}"
    findings = {}

    def finding(name, text, item=None):
        findings.setdefault(f"{prefix}_{name}", []).append((text, item))

    # AUDIT OF THE DATABASE
    audit = Path(args.audit).read_text()
    unconstrained = re.search(r"There are (\d+) unconstrained endpoints\.\n((?:  \S.*\n)*)", audit)
    clock_ports = set(re.findall(r"^AUDIT clock_port (\S+)$", audit, re.M))
    if unconstrained:
        ends = [end for end in unconstrained.group(2).split() if end not in clock_ports]
        if ends:
            finding("unconstrained", f"{len(ends)} unconstrained endpoints: {' '.join(ends[:8])}")
    placement = re.search(r"^AUDIT placement (\w+)(.*)$", audit, re.M)
    if not placement:
        finding("placement", "the audit did not reach the placement check")
    elif placement.group(1) != "ok":
        finding("placement", "illegal placement:" + placement.group(2))
    for line in re.findall(r"^AUDIT macro (.*)$", audit, re.M):
        finding("macros", line)
    supply = re.findall(r"^AUDIT supply (open|grid) (.*)$", audit, re.M)
    if supply:
        finding("supply", f"{len(supply)} supply pins or grids open: " + ", ".join(text for _, text in supply[:6]))
    if not re.search(r"^AUDIT supply_open \d+", audit, re.M):
        finding("supply", "the audit did not reach the supply check")
    if STAGE_NUMBER[args.stage] >= STAGE_NUMBER["route"]:
        unrouted = re.search(r"^AUDIT unrouted_nets (\d+)", audit, re.M)
        if not unrouted:
            finding("unrouted", "the audit did not count the unrouted nets")
        elif int(unrouted.group(1)):
            names = re.findall(r"^AUDIT unrouted (\S+)", audit, re.M)
            finding("unrouted", f"{unrouted.group(1)} unrouted nets: {' '.join(names[:8])}")

    # CONSTRAINTS THAT MATCH NOTHING
    texts = [(Path(args.audit).name, audit)]
    texts += [(log.name, log.read_text(errors="replace")) for log in stage_logs(args.logs, args.stage)]
    texts += [(Path(report).name, Path(report).read_text(errors="replace")) for report in args.reports]
    unmatched = set()
    for name, text in texts:
        for line in re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", text, re.M):
            unmatched.add(line)
        if name == Path(args.audit).name:
            continue
        for line in re.findall(r"^\[ERROR [A-Z]+-\d+\].*$", text, re.M):
            finding("errors", f"{name}: {line}")
    for line in sorted(unmatched):
        finding("constraints", line)

    # ROUTER DRC
    if STAGE_NUMBER[args.stage] >= STAGE_NUMBER["route"]:
        counts = []
        for log in stage_logs(args.logs, args.stage):
            counts += re.findall(r"Number of violations = (\d+)", log.read_text(errors="replace"))
        if not counts:
            finding("drc", "no violation count in the router's log")
        elif int(counts[-1]):
            finding("drc", f"{counts[-1]} router DRC violations")

    # SLACK
    # Hold is judged once the clock tree stands; before it the clocks are ideal.
    kinds = ["setup", "hold"] if STAGE_NUMBER[args.stage] >= STAGE_NUMBER["cts"] else ["setup"]
    for summary in args.timing:
        corner = timing_label(summary)
        for clock, slack in read_timing(summary).items():
            for kind in kinds:
                if slack.get(kind, 0.0) < 0.0:
                    finding("slack" if kind == "setup" else "hold", f"{clock} {kind} {slack[kind]:.1f} ps ({corner})", clock)

    # VERDICT
    checks = ["unconstrained", "constraints", "placement", "macros", "supply", "errors", "slack"]
    if STAGE_NUMBER[args.stage] >= STAGE_NUMBER["cts"]:
        checks.append("hold")
    if STAGE_NUMBER[args.stage] >= STAGE_NUMBER["route"]:
        checks += ["unrouted", "drc"]
    failed = 0
    for check in checks:
        key = f"{prefix}_{check}"
        lines = findings.get(key, [])
        notes = []
        if check in KEYED:
            # Rows keyed CHECK:CLOCK, each covering the lines of the clocks that it names
            rows = {row: reason for row, reason in pending.items()
                    if ":" in row and fnmatch.fnmatchcase(key, row.split(":", 1)[0])}
            for row in pending:
                if ":" not in row and fnmatch.fnmatchcase(key, row):
                    notes.append(f"     note: the pending row {row} names no {KEYED[check]} and covers nothing; "
                                 f"key it as {row}:{KEYED[check].upper()}")
        else:
            rows = {row: reason for row, reason in pending.items() if ":" not in row and fnmatch.fnmatchcase(key, row)}

        def cover(item):
            if check in KEYED:
                return next((row for row in rows if fnmatch.fnmatchcase(item or "", row.split(":", 1)[1])), None)
            return next(iter(rows), None)

        covered = [(text, cover(item)) for text, item in lines]
        open_lines = [(text, row) for text, row in covered if row is not None]
        failing = [text for text, row in covered if row is None]
        used = {row for _, row in open_lines}
        if not lines:
            print(f"PASS {key}")
        elif failing:
            print(f"FAIL {key}")
            failed += 1
        else:
            print(f"OPEN {key}")
        shown = [f"     {text}" for text in failing] + [f"     {text}  (pending: {row})" for text, row in open_lines]
        for line in shown[:12]:
            print(line)
        if len(shown) > 12:
            print(f"     and {len(shown) - 12} more")
        for row in sorted(set(rows) - used):
            print(f"     note: the pending row {row} covers nothing here and should go")
        for note in notes:
            print(note)
        for row in sorted(used):
            print(f"     pending {row}: {rows[row]}")
    print(f"{args.level} at {args.stage}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
