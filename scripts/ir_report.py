#!/usr/bin/env python3
"""Judges the static drop per rail that OpenROAD's power-grid analysis wrote in a log."""

import argparse
import re
import sys
from pathlib import Path

REPORT = re.compile(r"#+ IR report #+\s*\n(.*?)\n#+\s*$", re.DOTALL | re.MULTILINE)
FIELD = re.compile(r"^(?P<name>[A-Za-z ]+?)\s*:\s*(?P<value>\S+)", re.MULTILINE)
TOTAL_POWER = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%?\s*$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path)
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop allowed, in percent of the supply")
    parser.add_argument("--rails", default="VDD,VSS")
    args = parser.parse_args()

    if not args.log.exists():
        raise SystemExit(f"{args.log} does not exist")
    text = args.log.read_text()
    drops = {}
    for block in REPORT.findall(text):
        fields = {match.group("name").strip(): match.group("value") for match in FIELD.finditer(block)}
        try:
            drops[fields["Net"]] = (float(fields["Percentage drop"]), float(fields["Worstcase IR drop"]),
                                    float(fields["Total power"]))
        except (KeyError, ValueError):
            raise SystemExit(f"an IR report in {args.log} could not be read:\n{block}")

    rails = [rail for rail in args.rails.split(",") if rail]
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise SystemExit(f"no IR report for {' '.join(missing)} in {args.log}")

    power = TOTAL_POWER.search(text)
    if power:
        print(f"power: {float(power.group(4)) * 1e3:.2f} mW in all (report_power)")
    over = 0
    for rail in rails:
        percent, volts, total = drops[rail]
        verdict = "over" if percent > args.limit else "within"
        over += percent > args.limit
        print(f"{rail}: worst drop {volts * 1e3:.2f} mV, {percent:.2f}% of the supply, "
              f"{verdict} {args.limit}%, at {total * 1e3:.2f} mW")
    print(f"ir_report: {'FAIL' if over else 'PASS'}, worst {max(drops[r][0] for r in rails):.2f}% "
          f"(limit {args.limit}%)")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
