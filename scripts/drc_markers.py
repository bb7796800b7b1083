#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def marker_centre(value):
    numbers = [float(text) for text in NUMBER.findall(value)]
    if len(numbers) < 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the .lyrdb file")
    parser.add_argument("--name", default="drc")
    parser.add_argument("--shown", type=int, default=3)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {args.name}: report unreadable: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL {args.name}: report has no items section")
        return 1

    markers = defaultdict(list)
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            print(f"FAIL {args.name}: a marker without a rule")
            return 1
        values = [value.text or "" for value in item.iter("value")]
        markers[category.strip("'")].append(marker_centre(" ".join(values)))

    for rule in sorted(markers):
        places = [f"({x:.2f}, {y:.2f})" for x, y in (c for c in markers[rule][:args.shown] if c)]
        more = len(markers[rule]) - len(places)
        tail = f" and {more} more" if more > 0 else ""
        print(f"  rule/{rule}: {len(markers[rule])} at {', '.join(places)}{tail}")
    total = sum(len(places) for places in markers.values())
    if total:
        print(f"FAIL {args.name}: {total} markers")
        return 1
    print(f"PASS {args.name}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
