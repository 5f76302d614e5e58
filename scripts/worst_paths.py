import argparse
import re
import sys

# the worst paths of sign-off's timing reports (timing/MODE/CORNER/setup.rpt or hold.rpt)
parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--count", type=int, default=5)
args = parser.parse_args()

paths = []
for report in args.reports:
    start = end = None
    for line in open(report):
        m = re.match(r"^Startpoint: (\S+)", line)
        if m:
            start, end = m.group(1), None
            continue
        m = re.match(r"^Endpoint: (\S+)", line)
        if m:
            end = m.group(1)
            continue
        m = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if m:
            if start is None or end is None:
                print(f"worst_paths: FAIL a slack without its start and end in {report}")
                sys.exit(1)
            paths.append((float(m.group(1)), start, end, report))
            start = end = None
if not paths:
    print("worst_paths: FAIL no path in the reports")
    sys.exit(1)
# a path that several modes report is listed once, with its worst slack
listed = set()
shown = 0
for slack, start, end, report in sorted(paths):
    if (start, end) in listed:
        continue
    listed.add((start, end))
    print(f"{slack * 1000:8.1f} ps  {start} -> {end}")
    shown += 1
    if shown == args.count:
        break
