#!/usr/bin/env python3
"""Markers of a KLayout report by rule, or of a band run, inside the band and on its cut lines."""

import argparse
import collections
import re
import xml.etree.ElementTree as ElementTree


def markers(path):
    """(rule, heights of the marker's points) of every marker in a report."""
    for item in ElementTree.parse(path).getroot().iter("item"):
        numbers = [float(n) for value in item.find("values").iter("value")
                   for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        yield item.findtext("category").strip("'"), numbers[1::2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seam", type=float, help="the band's centre line, um")
    parser.add_argument("--half", type=float, default=20.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        found = list(markers(path))
        if args.seam is None:
            print(f"{path}: {len(found)} markers")
            for rule, count in sorted(collections.Counter(rule for rule, _ in found).items()):
                print(f"    {rule:24s} {count}")
            continue

        # A marker that reaches within 0.5 um of a cut line belongs to the cut.
        low, high = args.seam - args.half + 0.5, args.seam + args.half - 0.5
        inside = collections.Counter(rule for rule, heights in found if heights and all(low < y < high for y in heights))
        print(f"{path}: {sum(inside.values())} markers inside the band, {len(found) - sum(inside.values())} on its cut lines")
        for rule, count in sorted(inside.items()):
            print(f"    inside  {rule:24s} {count}")
        failed |= bool(inside)
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
