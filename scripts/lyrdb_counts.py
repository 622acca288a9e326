#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by rule.

Usage: lyrdb_counts.py REPORT.lyrdb [...]

Prints one line per rule that has markers and a total for each file. A file that is missing or does
not parse as a report database stops it with an error, so that a deck that did not finish is never
read as clean.
"""
import sys
import xml.etree.ElementTree as ElementTree


def counts(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database (root element {root.tag})")
    rules = {}
    categories = root.find("categories")
    if categories is not None:
        for category in categories.iter("category"):
            name = category.findtext("name")
            if name:
                rules.setdefault(name.strip("'"), 0)
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        rules[name] = rules.get(name, 0) + 1
    return rules


def main(paths):
    if not paths:
        sys.exit("usage: lyrdb_counts.py REPORT.lyrdb [...]")
    for path in paths:
        rules = counts(path)
        total = 0
        for name in sorted(rules):
            if rules[name]:
                print(f"{path}\t{name}\t{rules[name]}")
                total += rules[name]
        print(f"{path}\ttotal\t{total}\tof {len(rules)} rules")


if __name__ == "__main__":
    main(sys.argv[1:])
