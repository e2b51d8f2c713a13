#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Static drop of the top and worst partition together
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

from check_common import LEVELS, SIGNOFF_READ, Tally, read_report, shown, signoff_report

# The drops of the two levels add, and each report gives its worst rail, so
# the sum can only overstate the drop of one rail
LIMIT_PCT = 3.0


def read_drop(report, path):
    """The ir_drop_pct of a sign-off report whose ir check ran, or the reason there is none.

    An open check is a failed one that the pending list names, and its figure stands."""
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail", "open"):
        return None, (f"{shown(path)}: the ir check did not run ({status or 'absent'}, "
                      f"verdict {report.get('verdict')})")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        return None, f"{shown(path)}: no figure ir_drop_pct"
    return float(drop), None


def main():
    parser = argparse.ArgumentParser(description="Sum of the top's and the worst partition's static drop")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--report", nargs="*", metavar="LEVEL=JSON",
                        help="sign-off report in place of the level's own, whatever database it names")
    args = parser.parse_args()

    given = {}
    for entry in args.report or []:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"not LEVEL=JSON with a level of {', '.join(LEVELS)}: {entry}")
        given[level] = Path(os.path.abspath(path))

    # A level's own report counts only when it is that of its current final database
    tally = Tally("ir_sum")
    drops = {}
    for level in LEVELS:
        if level in given:
            path = given[level]
            report, problem = read_report(level, path)
        else:
            folder, report, problem = signoff_report(level, args.signoff)
            path = folder / "report.json" if folder else None
        if not problem:
            drop, problem = read_drop(report, path)
        if problem:
            tally.not_run(f"{level}: {problem}")
        else:
            drops[level] = drop
            tally.note(f"{level}: worst rail {drop:.2f}% from {shown(path)}")
    if len(drops) == len(LEVELS):
        partition = max(LEVELS[1:], key=lambda level: drops[level])
        total = drops["tp_top"] + drops[partition]
        tally.item(total <= LIMIT_PCT, f"tp_top {drops['tp_top']:.2f}% + {partition} {drops[partition]:.2f}% "
                                       f"= {total:.2f}%, limit {LIMIT_PCT:.0f}%")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
