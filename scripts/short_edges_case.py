#!/usr/bin/env python3
"""A small GDS with one gap below each rule of signoff/decks/short_edges.drc, and gaps at the rules' values,
for make short-edges-bad: 'write FILE' writes it, and 'expect REPORT' passes only when the deck's report holds
exactly one marker of each rule on M2 and M3."""

import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RULES = [f"{layer}.S.{rule}" for layer in ("M2", "M3") for rule in (2, 3, 4, 5)]


def expect(report):
    markers = collections.Counter(item.findtext("category").strip("'")
                                  for item in ElementTree.parse(report).getroot().iter("item"))
    wrong = {rule: markers[rule] for rule in set(RULES) | set(markers) if markers[rule] != (rule in RULES)}
    for rule, count in sorted(wrong.items()):
        print(f"FAIL {rule}: {count} markers, the case has {int(rule in RULES)}")
    if not wrong:
        print(f"pass short-edge deck: one marker on each of {', '.join(RULES)}, none at the rules' values")
    return 1 if wrong else 0


if sys.argv[1] == "expect":
    sys.exit(expect(sys.argv[2]))

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("short_edges_case")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))


# nm; each case in a row of its own, 200 nm apart
for layer, row in ((20, 0), (30, 2000)):
    # tip of an 18 nm wire 20 nm from a long side (S.2), and one at 25 nm
    box(layer, 0, row, 100, row + 18)
    box(layer, 120, row - 100, 160, row + 118)
    box(layer, 0, row + 400, 100, row + 418)
    box(layer, 125, row + 300, 165, row + 518)
    # two 30 nm tips 25 nm apart (S.3), and two 27 nm apart
    box(layer, 400, row, 500, row + 30)
    box(layer, 525, row, 625, row + 30)
    box(layer, 400, row + 400, 500, row + 430)
    box(layer, 527, row + 400, 627, row + 430)
    # two 18 nm tips 28 nm apart (S.4), and two 31 nm apart
    box(layer, 800, row, 900, row + 18)
    box(layer, 928, row, 1028, row + 18)
    box(layer, 800, row + 400, 900, row + 418)
    box(layer, 931, row + 400, 1031, row + 418)
    # a 30 nm tip 28 nm from an 18 nm tip (S.5), and one 31 nm from it
    box(layer, 1200, row, 1300, row + 30)
    box(layer, 1328, row + 6, 1428, row + 24)
    box(layer, 1200, row + 400, 1300, row + 430)
    box(layer, 1331, row + 406, 1431, row + 424)
    # long sides 18 nm apart
    box(layer, 1600, row, 1800, row + 18)
    box(layer, 1600, row + 36, 1800, row + 54)

layout.write(sys.argv[2])
