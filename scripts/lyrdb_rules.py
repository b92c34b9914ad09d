#!/usr/bin/env python3
"""Markers of a KLayout report database by rule, with the first place of each."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET


def first_point(values):
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.text or "")
        if len(numbers) >= 2:
            return f"({float(numbers[0]):.2f}, {float(numbers[1]):.2f})"
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    total = 0
    for path in args.reports:
        try:
            root = ET.parse(path).getroot()
        except (OSError, ET.ParseError) as error:
            print(f"FAIL {path}: {error}")
            return 2
        if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
            print(f"FAIL {path}: no categories or items section")
            return 2

        rules = [category.findtext("name") for category in root.find("categories").iter("category")]
        counts = {}
        places = {}
        for item in root.find("items").findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            if rule not in rules:
                print(f"FAIL {path}: a marker of rule {rule!r}, which the report does not list")
                return 2
            counts[rule] = counts.get(rule, 0) + 1
            values = item.find("values")
            places.setdefault(rule, first_point([] if values is None else values))

        print(f"{path}: {len(rules)} rules, {sum(counts.values())} markers")
        for rule in sorted(counts):
            print(f"  {rule:28s} {counts[rule]:8d}  first at {places[rule]}")
        total += sum(counts.values())

    print(f"markers: {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
