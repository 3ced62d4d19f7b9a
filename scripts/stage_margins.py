import argparse
import csv
import json
import re
import sys

STAGES = ("place", "cts", "route")


def error(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_margins(path):
    margins = {}
    pattern = re.compile(r"^(?:export\s+)?STAGE_MARGIN_(\w+)_(place|cts|route)\s*:?=\s*(-?\d+(?:\.\d+)?)\s*$")
    with open(path) as margin_file:
        for number, line in enumerate(margin_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.match(text)
            if not match:
                error(f"{path}:{number}: unparsed line: {text}")
            level, stage, value = match.groups()
            margins[(level, stage)] = float(value)
    return margins


def stage_wns(path):
    value = None
    with open(path, errors="replace") as log:
        for line in log:
            match = re.match(r"^worst slack max (-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                value = float(match.group(1))
    if value is None:
        error(f"{path}: no 'worst slack max' line")
    return value


def signoff_wns(path):
    with open(path) as report_file:
        report = json.load(report_file)
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures:
        error(f"{path}: no setup_slack_ns figure")
    return round(figures["setup_slack_ns"] * 1000.0, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True)
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("LEVEL", "STAGE", "LOG"))
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"))
    parser.add_argument("--table")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    signoff = {level: signoff_wns(path) for level, path in args.signoff}

    rows = []
    failed = False
    for level, stage, log in args.stage:
        if stage not in STAGES:
            error(f"unknown stage {stage}")
        if level not in signoff:
            error(f"no sign-off report for {level}")
        if (level, stage) not in margins:
            error(f"no margin for {level} {stage}")
        # A drop is the stage's WNS less the sign-off WNS, so a sign-off better than the stage gives a negative drop.
        wns = stage_wns(log)
        drop = round(wns - signoff[level], 1)
        margin = margins[(level, stage)]
        verdict = "PASS" if drop <= margin else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((level, stage, wns, signoff[level], drop, margin, verdict))

    expected = {(level, stage) for level in signoff for stage in STAGES}
    missing = expected - {(row[0], row[1]) for row in rows}
    if missing:
        error(f"stages without a log: {sorted(missing)}")

    print(f"{'level':8} {'stage':6} {'stage WNS':>10} {'sign-off':>9} {'drop':>7} {'margin':>7}")
    for level, stage, wns, final, drop, margin, verdict in rows:
        print(f"{level:8} {stage:6} {wns:10.1f} {final:9.1f} {drop:7.1f} {margin:7.1f}  {verdict}")

    if args.table:
        with open(args.table, "w", newline="") as table_file:
            writer = csv.writer(table_file)
            writer.writerow(["level", "stage", "stage_wns_ps", "signoff_wns_ps", "drop_ps", "margin_ps", "verdict"])
            writer.writerows(rows)

    print("STAGE MARGINS FAIL" if failed else "STAGE MARGINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
