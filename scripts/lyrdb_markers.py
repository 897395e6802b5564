"""List the markers of a KLayout report and fail on any

A report that is missing or has no items section fails as well.
"""

import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lyrdb_markers.py NAME REPORT")
    name, report = sys.argv[1], Path(sys.argv[2])
    if not report.is_file():
        raise SystemExit(f"{name}: FAIL no report {report}")
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        raise SystemExit(f"{name}: FAIL {report} has no items section")
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = item.find("values")
        text = " ".join((value.text or "").strip() for value in values) if values is not None else ""
        print(f"{name}: marker {rule}: {text[:200]}")
    if len(items):
        print(f"{name}: FAIL {len(items)} markers")
        return 1
    print(f"{name}: PASS no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
