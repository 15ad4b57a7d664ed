"""Count the markers of a KLayout report database, by rule.

    python3 scripts/drc_extra/count_markers.py REPORT.lyrdb

Prints one line per rule with markers (its count and the first marker's
box in um), then 'N markers in M rules', and exits 1 on any marker, on a
missing or unreadable report, or on a report without categories.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL report: {path} not read ({error})")

categories = [category.findtext("name") for category in root.iter("category")]
if not categories:
    sys.exit(f"FAIL report: {path} lists no rules")

markers = {}
for item in root.find("items") if root.find("items") is not None else []:
    rule = (item.findtext("category") or "").strip("'")
    value = item.findtext("values/value") or ""
    markers.setdefault(rule, []).append(value)

for rule in sorted(markers):
    first = markers[rule][0]
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", first)]
    place = ""
    if numbers:
        xs, ys = numbers[0::2], numbers[1::2]
        place = f" first at ({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}) um"
    print(f"FAIL rule/{rule}: {len(markers[rule])} markers{place}")
total = sum(len(found) for found in markers.values())
print(f"{total} markers in {len(markers)} rules, {len(categories)} rules checked")
sys.exit(1 if total else 0)
