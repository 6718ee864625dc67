#!/usr/bin/env python3
import argparse
import glob
import json


def expand(patterns):
    files = []
    for pattern in patterns:
        for name in sorted(glob.glob(pattern)) or [pattern]:
            if name not in files:
                files.append(name)
    return files


parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--plusargs", metavar="TEST", help="the run of the bench with +test=TEST")
args = parser.parse_args()
design = json.load(open(args.design))
bench = design["bench"]

if args.plusargs:
    runs = [run for run in bench["plusargs"] if f"+test={args.plusargs}" in run.split()]
    print(runs[0] if runs else f"+test={args.plusargs}")
else:
    print(" ".join(expand(design["files"] + bench["files"])))
