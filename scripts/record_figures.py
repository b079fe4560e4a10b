"""Copy a whole sign-off run's main figures into runs/signoff.csv.

The sign-off record check holds each run's main figures within 2% of runs/signoff.csv. After a whole run
of LEVEL that changed them, this rewrites that level's rows from build/signoff/LEVEL/report.json: the
figures that the file already lists for the level keep their order, each with six significant digits.
It refuses a report of a partial run, and a listed figure that the report lacks.

    python3 scripts/record_figures.py nhr_slice [--report PATH] [--csv PATH]
"""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--report")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()
    report_path = args.report or f"build/signoff/{args.level}/report.json"
    report = json.load(open(report_path))
    if report.get("name") != args.level:
        sys.exit(f"record_figures: {report_path} is a run of {report.get('name')}, not {args.level}")
    if report.get("not_run"):
        sys.exit(f"record_figures: {report_path} is a partial run (not run: {report['not_run']})")
    figures = report.get("figures") or {}

    rows = list(csv.reader(open(args.csv)))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {args.csv} has no 'name,figure,value' header")
    changed = 0
    found = 0
    for row in rows[1:]:
        if len(row) != 3:
            sys.exit(f"record_figures: unparsed line in {args.csv}: {row}")
        if row[0] != args.level:
            continue
        found += 1
        if row[1] not in figures:
            sys.exit(f"record_figures: {report_path} has no figure {row[1]}")
        value = f"{figures[row[1]]:.6g}"
        if value != row[2]:
            print(f"{row[1]}: {row[2]} -> {value}")
            row[2] = value
            changed += 1
    if found == 0:
        sys.exit(f"record_figures: {args.csv} lists no figure of {args.level}")
    with open(args.csv, "w", newline="") as out:
        csv.writer(out, lineterminator="\n").writerows(rows)
    print(f"record_figures: {changed} of {found} figures of {args.level} changed ({report['verdict']} run)")


if __name__ == "__main__":
    main()
