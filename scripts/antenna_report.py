"""Reads a KLayout report database of the antenna deck and lists its markers by rule.

Exit 0 with no marker, 1 with any, 2 where the report is missing or cannot be read (no root
element report-database, no items section, an item without a category or a category that the
report does not declare).
usage: antenna_report.py REPORT.lyrdb
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def category_names(element, prefix=""):
    names = set()
    for category in element.findall("category"):
        name = (category.findtext("name") or "").strip().strip("'")
        if not name:
            raise ValueError("a category without a name")
        names.add(prefix + name)
        inner = category.find("categories")
        if inner is not None:
            names |= category_names(inner, prefix + name + ".")
    return names


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"cannot read {path}: {error}")
        return 2
    if root.tag != "report-database":
        print(f"{path}: root element {root.tag}, not report-database")
        return 2
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"{path}: no categories or no items section")
        return 2
    try:
        declared = category_names(categories)
    except ValueError as error:
        print(f"{path}: {error}")
        return 2
    counts = Counter()
    lines = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in declared:
            print(f"{path}: an item of category '{category}', which the report does not declare")
            return 2
        counts[category] += 1
        value = (item.findtext("values/value") or "").strip()
        lines.append(f"  {category} {item.findtext('cell') or ''} {value[:160]}")
    print(f"antenna markers: {sum(counts.values())} ({len(declared)} rules read)")
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count}")
    print("\n".join(lines))
    return 1 if counts else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
