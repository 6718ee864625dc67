#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGE_NUMBER = {"floorplan": 2, "place": 3, "cts": 4, "route": 5, "final": 6}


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

    def finding(name, text):
        findings.setdefault(f"{prefix}_{name}", []).append(text)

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
        corner = Path(summary).stem.split("_")[-1]
        for clock, slack in read_timing(summary).items():
            for kind in kinds:
                if slack.get(kind, 0.0) < 0.0:
                    finding("slack" if kind == "setup" else "hold", f"{clock} {kind} {slack[kind]:.1f} ps ({corner})")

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
        reason = next((pending[row] for row in pending if fnmatch.fnmatchcase(key, row)), None)
        if not lines:
            print(f"PASS {key}")
            if reason is not None:
                print(f"     note: the pending row for {key} covers nothing and should go")
        elif reason is not None:
            print(f"OPEN {key}  (pending: {reason})")
        else:
            print(f"FAIL {key}")
            failed += 1
        for line in lines[:12]:
            print(f"     {line}")
        if len(lines) > 12:
            print(f"     and {len(lines) - 12} more")
    print(f"{args.level} at {args.stage}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
