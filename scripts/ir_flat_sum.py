#!/usr/bin/env python3
"""Hold the partition's and the top's static drop together to the per-rail budget."""

import argparse
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUDGET_PCT = 2.5


class CannotRun(Exception):
    pass


def drop(path, name):
    """ir_drop_pct of the ir check in a sign-off report of the named level."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if report.get("name") != name:
        raise CannotRun(f"{path} is a report of {report.get('name')!r}, not of {name}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path}: the run left out the ir check")
    value = check.get("figures", {}).get("ir_drop_pct")
    # signoff 1.6 writes each figure as a table with its value
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        items = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []))
        raise CannotRun(f"{path}: ir gave no ir_drop_pct ({check.get('status')}: {items or 'no items'})")
    return float(value), check.get("status"), report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, default=ROOT / "build/signoff/pse_partition/report.json")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/pse/report.json")
    parser.add_argument("--budget", type=float, default=BUDGET_PCT, help="per-rail budget in percent of the supply")
    parser.add_argument("--eco", action="store_true", help="the reports are of the kit-update ECO's runs")
    args = parser.parse_args()
    suffix = "_eco" if args.eco else ""
    partition_name = "pse_partition" + suffix
    top_name = "pse" + suffix

    try:
        partition = drop(args.partition, partition_name)
        top = drop(args.top, top_name)
    except CannotRun as error:
        print(f"FAIL  ir_flat_sum: cannot run: {error}")
        sys.exit(1)

    # Each figure is the worse of the level's two rails, so the sum is an upper bound for either rail.
    total = partition[0] + top[0]
    for name, (value, status, verdict) in ((partition_name, partition), (top_name, top)):
        print(f"      {name:18} ir_drop_pct {value:.3f} (ir {status}, run {verdict})")
    verdict = "PASS" if total <= args.budget else "FAIL"
    print(f"{verdict:5} ir_flat_sum: {partition[0]:.3f}% + {top[0]:.3f}% = {total:.3f}% of the supply (at most {args.budget:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
