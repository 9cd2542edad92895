#!/usr/bin/env python3
"""The deck scripts/short_edges.drc on the final layouts and on a case of its own.

    short_edges.py case FILE          write a small GDS with one gap below each rule and one at each rule's value
    short_edges.py expect REPORT      pass only when the deck's report on that case holds the expected markers
    short_edges.py judge REPORT NAME  count a layout's markers: any marker fails, but those at pads of via arrays,
                                      which the stock blocks have too, are counted and let pass
"""

import collections
import sys
import xml.etree.ElementTree as ElementTree

RULES = [f"{layer}.S.{rule}" for layer in ("M2", "M3") for rule in ("2", "2.array", "3", "4", "5")]


def markers(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database":
        sys.exit(f"FAIL {report} is not a KLayout report database")
    return collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))


def case(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edges_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))

    # nm; M2 with V1 below it, M3 with V2 below it
    for layer, below, row in ((20, 21, 0), (30, 25, 2000)):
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
        # a pad of a two-cut via array 20 nm from a long side (S.2 at an array)
        box(layer, 0, row + 800, 90, row + 834)
        box(below, 10, row + 808, 28, row + 826)
        box(below, 46, row + 808, 64, row + 826)
        box(layer, 110, row + 700, 150, row + 934)

    layout.write(path)


def expect(report):
    found = markers(report)
    wrong = {rule: found[rule] for rule in set(RULES) | set(found) if found[rule] != (rule in RULES)}
    for rule, count in sorted(wrong.items()):
        print(f"FAIL {rule}: {count} markers, the case has {int(rule in RULES)}")
    if not wrong:
        print(f"pass short-edge deck: one marker on each of {', '.join(RULES)}, none at the rules' values")
    return 1 if wrong else 0


def judge(report, name):
    found = markers(report)
    unknown = sorted(set(found) - set(RULES))
    if unknown:
        print(f"FAIL {name}: the report names rules that the deck does not have: {', '.join(unknown)}")
        return 1
    failing = {rule: count for rule, count in found.items() if not rule.endswith(".array")}
    arrays = ", ".join(f"{rule} {found[rule]}" for rule in RULES if rule.endswith(".array"))
    if failing:
        print(f"FAIL {name} spacing at short edges: " + ", ".join(f"{rule} {count}" for rule, count in sorted(failing.items())))
    else:
        print(f"pass {name} spacing at short edges: no marker of M2 or M3 S.2 to S.5 outside via arrays")
    print(f"     at pads of via arrays, as in stock blocks: {arrays}")
    return 1 if failing else 0


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "case":
        case(sys.argv[2])
    elif command == "expect":
        sys.exit(expect(sys.argv[2]))
    elif command == "judge":
        sys.exit(judge(sys.argv[2], sys.argv[3]))
    else:
        sys.exit(f"unknown command {command}")
