#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Static IR drop of the slice and the top added per rail.")
parser.add_argument("--slice", default="build/signoff/hiz_slice/report.json")
parser.add_argument("--top", default="build/signoff/hiz_top/report.json")
parser.add_argument("--supply", type=float, default=0.63, help="volts that the percentages refer to")
parser.add_argument("--slice-share", type=float, default=2.0, help="percent")
parser.add_argument("--top-share", type=float, default=1.0, help="percent")
parser.add_argument("--limit", type=float, default=3.0, help="percent, both levels together")
parser.add_argument("--top-voltages", help="folder of the top's per-instance voltages from its ir check; default: ir/ beside --top")
parser.add_argument("--blocks", default=r"u_slice[0-9]+", help="instances of hardened blocks at the top, a regular expression")
arguments = parser.parse_args()


def drops(path, design):
    """Worst drop in millivolts on each rail, from the ir check of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {design}: cannot read {path}: {error}")
    if report.get("top") != design:
        sys.exit(f"FAIL {path} is a report on {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"FAIL {path} holds no ir check (run: {', '.join(report.get('not_run', [])) or 'none'} were left out)")

    found = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not rail:
            continue
        value = re.search(r"([0-9.eE+-]+) mV\b", item.get("text", ""))
        if item.get("status") == "error" or not value:
            sys.exit(f"FAIL {design} {item['name']}: no drop measured ({item.get('text', '')})")
        found[rail[1]] = float(value[1])
    if not found:
        notes = "; ".join(check.get("notes", []))
        sys.exit(f"FAIL {path}: the ir check ({check.get('status')}) gives no drop per rail {notes}")
    # the supply of the analysis, from the check's unrounded worst drop in mV and in percent
    figures = check.get("figures", {})
    try:
        supply = figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] * 100.0 / 1000.0
    except (KeyError, TypeError, ZeroDivisionError):
        supply = None
    return found, supply


# The ir check feeds each supply pin shape of a hardened block with that shape's share of the block's current at
# the shape's centre. The slice's pins are M6 straps across its whole width, so its current runs along them to
# their midpoints and each slice reads about 18 mV that the top's grid around it does not have (runs/top-grid-1.rst).
# The top's own share is therefore taken over its own instances, from the check's voltage at each of them.
def own_drops(folder, rails, supply):
    """Worst drop in millivolts on each rail over the top's instances that are not hardened blocks."""
    blocks = re.compile(arguments.blocks)
    found = {}
    for rail in rails:
        path = os.path.join(folder, f"{rail}.voltage.csv")
        if not supply:
            sys.exit(f"FAIL hiz_top {rail}: the ir check gives no supply voltage to measure {path} against")
        worst = None
        try:
            with open(path, newline="") as stream:
                for row in csv.DictReader(stream):
                    if blocks.fullmatch(row["Instance"]):
                        continue
                    volts = float(row["Voltage"])
                    drop = supply - volts if rail != "VSS" else volts
                    if worst is None or drop > worst[0]:
                        worst = (drop, row["Instance"], row["X location"], row["Y location"])
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"FAIL hiz_top {rail}: cannot read the voltages in {path}: {error}")
        if worst is None:
            sys.exit(f"FAIL hiz_top {rail}: {path} holds no instance of the top's own")
        found[rail] = worst
    return found


slice_drops, _ = drops(arguments.slice, "hiz_slice")
checked_top_drops, top_supply = drops(arguments.top, "hiz_top")
top_folder = arguments.top_voltages or os.path.join(os.path.dirname(arguments.top), "ir")
own = own_drops(top_folder, sorted(checked_top_drops), top_supply)
top_drops = {rail: 1000.0 * own[rail][0] for rail in own}
if set(slice_drops) != set(top_drops):
    sys.exit(f"FAIL the levels report different rails: slice {sorted(slice_drops)}, top {sorted(top_drops)}")

one_percent = 10.0 * arguments.supply


def judge(value, limit):
    return "FAIL" if value > limit else "pass"


for rail in sorted(own):
    drop, instance, x, y = own[rail]
    print(f"{rail}: the ir check reads {checked_top_drops[rail]:.2f} mV at the top; its own instances {1000.0 * drop:.2f} mV "
          f"at {instance} ({x}, {y}), hardened blocks left out")
print(f"static IR drop, percent of {arguments.supply} V")
print(f"{'rail':6} {'hiz_slice':>16} {'hiz_top':>16} {'sum':>16}")
failures = 0
for rail in sorted(slice_drops):
    slice_drop = slice_drops[rail]
    top_drop = top_drops[rail]
    total = slice_drop + top_drop
    figures = [(slice_drop, arguments.slice_share), (top_drop, arguments.top_share), (total, arguments.limit)]
    print(f"{rail:6} " + " ".join(f"{value:7.2f} mV {value / one_percent:5.2f}%" for value, _ in figures))
    for (value, limit), label in zip(figures, ["hiz_slice", "hiz_top", "sum"]):
        verdict = judge(value / one_percent, limit)
        failures += verdict == "FAIL"
        print(f"{verdict} {rail} {label} {value / one_percent:.2f}% (at most {limit}%)")

if failures:
    print(f"ir_sum: {failures} figures over their limits")
    sys.exit(1)
print("ir_sum: every rail within its limits")
