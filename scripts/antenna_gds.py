"""Antenna check on a GDS, with a driver or diode counted only from the metal that joins it

The kit's antenna deck counts a net's diode or driver on every layer once any
layer joins it, so a gate whose lower layers reach a diode only through a
higher metal passes there, although the higher metal is not yet made when the
lower layers charge. This check writes a copy of the kit's deck with three
changes: on each layer, a net's metal and gate area count only when the
metal up to that layer joins no diffusion of more than 0.16 um2, and the
deck's own diode flag is held at 0, so that its Ant.b limit applies to every
cumulative ratio. It runs the copy on the whole GDS, the metal and gates
inside the macros included, and fails on any marker, on a deck change that
matches nothing, a KLayout failure, a time-out or a report that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The three changes to the kit's deck, each of which must match
DECK_CHANGES = [
    # The deck's diode flag, which lets the Ant.e limit stand for Ant.b
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    # Each layer's evaluation also sees the diffusion joined up to that layer
    (re.compile(r"\{ var => "), '{ "d" => diode, var => '),
    # and counts the layer's area only where none is joined
    (re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(kit_deck, output):
    """Write the strict copy of the kit's deck and return its path"""
    text = kit_deck.read_text()
    for pattern, replacement in DECK_CHANGES:
        text, count = pattern.subn(replacement, text)
        if count == 0:
            raise SystemExit(f"antenna_gds: FAIL the kit's deck has no '{pattern.pattern}' to change")
    # The copy lies outside the kit's folder, so it is told where the kit's rule files are
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        raise SystemExit("antenna_gds: FAIL the kit's deck sets script_dir other than once")
    output.write_text(text)
    return output


PROPERTY = re.compile(r"\[#(\w+)\] float: ([-+.\deE]+)")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


def read_markers(report):
    """Return (rule, x, y, ratio) for each marker of the deck's report

    A marker is a gate's polygon carrying the net's ratios up to the marker's
    layer, so the largest of them is the cumulative ratio the rule judged.
    """
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"antenna_gds: FAIL {report} has no items section")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = item.find("values")
        text = " ".join((value.text or "").strip() for value in values) if values is not None else ""
        points = [(float(x), float(y)) for x, y in POINT.findall(text.split("[#")[0])]
        ratios = [float(value) for name, value in PROPERTY.findall(text) if name.endswith("_ratio") or name.startswith("sum_")]
        if not points or not ratios:
            raise SystemExit(f"antenna_gds: FAIL a marker of {category} could not be read: {text[:200]}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        markers.append((category, x, y, max(ratios)))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    arguments = parser.parse_args()

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        raise SystemExit(f"antenna_gds: FAIL no kit deck at {kit_deck}")
    if not Path(arguments.gds).is_file():
        raise SystemExit(f"antenna_gds: FAIL no GDS at {arguments.gds}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = write_deck(kit_deck, out / "antenna_strict.drc")
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)

    # Run the deck
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"threads={arguments.threads}",
               "-rd", f"input={Path(arguments.gds).resolve()}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report.resolve()}"]
    print(f"antenna_gds: {arguments.gds} ({arguments.top}), {arguments.threads} threads", flush=True)
    start = time.monotonic()
    with open(out / "klayout.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"antenna_gds: FAIL the deck ran over {arguments.timeout} s")
    seconds = time.monotonic() - start
    if status != 0:
        raise SystemExit(f"antenna_gds: FAIL KLayout exited with {status}, see {out / 'klayout.log'}")
    if not report.is_file():
        raise SystemExit(f"antenna_gds: FAIL KLayout wrote no report {report}")

    # Judge the markers
    markers = read_markers(report)
    print(f"antenna_gds: the deck took {seconds:.0f} s and left {len(markers)} markers")
    gates = {}
    for rule, x, y, ratio in markers:
        print(f"antenna_gds: marker {rule} at gate ({x:.2f}, {y:.2f}): ratio {ratio:.1f}")
        gates.setdefault((round(x, 2), round(y, 2)), []).append((ratio, rule))
    if markers:
        for (x, y), found in sorted(gates.items(), key=lambda entry: -max(entry[1])[0]):
            ratio, rule = max(found)
            print(f"antenna_gds: gate at ({x:.2f}, {y:.2f}): {len(found)} markers, at most {ratio:.1f} ({rule})")
        print(f"antenna_gds: FAIL {len(markers)} markers on {len(gates)} gates over the kit's antenna limits")
        return 1
    print("antenna_gds: PASS no gate over the kit's antenna limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
