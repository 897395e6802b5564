# Measurements document from the sign-off runs and the own checks

import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CORNER_LOGS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}

# Limits of the specification
CAPTURE_SKEW_NS = 1.2
OUTPUT_SKEW_NS = 1.0
WINDOW_BEFORE_NS = 4.0
WINDOW_AFTER_NS = 3.0
TREE_LIMITS_NS = {"core_clk": (6.0, 0.8), "rx_clk": (3.5, 0.5)}
LATENCY_CYCLES = 60
IR_DROP_PCT = 3.0


class Missing(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Missing(f"cannot read {path}")
    return Path(path).read_text()


def number(text, pattern, where):
    match = re.search(pattern, text)
    if not match:
        raise Missing(f"no {pattern!r} in {where}")
    return match


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=92) + "\n"


def verdict(ok):
    return "met" if ok else "**missed**"


def table(header, rows):
    """A list-table in reStructuredText."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def check_commit(report, commit, run):
    """Hold the named commit to the source files that the sign-off run read."""
    checked = 0
    for path, digest in report["inputs"].items():
        if path.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if shown.returncode or hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise Missing(f"{path} at commit {commit} is not the file that run {run} read")
        checked += 1
    print(f"measurements: commit {commit} holds the {checked} source files that run {run} read")


def read_report(folder, run, commit):
    path = Path(folder) / "report.json"
    report = json.loads(read_text(path))
    print(f"measurements: reading {path} ({report['name']}, {report['verdict']})")
    check_commit(report, commit, run)
    return report


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise Missing(f"no item {check}:{name} in the {report['name']} report")


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"no figure {name} in the {report['name']} report")
    return report["figures"][name]


def read_tables(folder, width):
    """Per-corner tables of the skew checks: {corner: {group: [(name, ns)]}}."""
    tables = {}
    for corner in CORNERS:
        path = Path(folder) / f"{corner}.txt"
        groups = {}
        for number_, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split()
            if len(fields) != 3:
                raise Missing(f"{path} line {number_} not understood: {line}")
            groups.setdefault(fields[0], []).append((fields[1], float(fields[2])))
        for group, times in groups.items():
            if len(times) != width:
                raise Missing(f"{path} holds {len(times)} times of {group}, not {width}")
        tables[corner] = groups
    if len({tuple(sorted(groups)) for groups in tables.values()}) != 1:
        raise Missing(f"the corners of {folder} hold different groups")
    return tables


def logged_spreads(path):
    """Spreads that the check itself printed, to hold this reading to it."""
    spreads = {}
    for match in re.finditer(r": (PASS|FAIL) (\S+) spread ([-\d.]+) ns", read_text(path)):
        spreads[match.group(2)] = float(match.group(3))
    return spreads


def spread(times):
    values = [time for name, time in times]
    return min(values), max(values), max(values) - min(values)


def lane_times(folder, width):
    """Each lane's times by corner and over all corners, held to the spread that the check printed."""
    tables = read_tables(folder, width)
    checked = logged_spreads(Path(folder) / "spread.log")
    for lane in sorted(tables[CORNERS[0]]):
        by_corner = {corner: tables[corner][lane] for corner in CORNERS}
        every = [entry for corner in CORNERS for entry in by_corner[corner]]
        total = spread(every)[2]
        if abs(total - checked.get(lane, -1.0)) > 0.0015:
            raise Missing(f"{lane}: spread {total:.3f} ns here, {checked.get(lane)} in the check's log")
        yield lane, by_corner, every, total


def capture_section(folder, source):
    spreads = []
    worst_bits = []
    for lane, by_corner, every, total in lane_times(folder, 36):
        row = [lane]
        for corner in CORNERS:
            low, high, width = spread(by_corner[corner])
            row.append(f"{width:.3f} ({low:+.3f} to {high:+.3f})")
        spreads.append(row + [f"{total:.3f}", verdict(total <= CAPTURE_SKEW_NS)])

    # Find the bit whose times widen the lane most
        bits = sorted({name.split(",")[0] for name, time in every})
        without = {bit: spread([entry for entry in every if entry[0].split(",")[0] != bit])[2] for bit in bits}
        worst = min(bits, key=lambda bit: without[bit])
        bit_low, bit_high, bit_width = spread([entry for entry in every if entry[0].split(",")[0] == worst])
        worst_bits.append([lane, f"``{worst}``", f"{bit_low:+.3f} to {bit_high:+.3f}", f"{without[worst]:.3f}"])

    text = ["Lane capture skew", "=================", "",
            paragraph("A lane's capture skew is the arrival of a data or frame bit at its capture flop minus",
                      "the lane clock's arrival at that flop, both taken from the pads. It is measured for",
                      "both data transitions at the rising-edge and the falling-edge flop of every bit, and",
                      f"the specification allows a spread of {CAPTURE_SKEW_NS} ns across the bits, edges and",
                      f"corners of a lane. The figures come from {source}. Each corner gives the spread and,",
                      "in parentheses, the earliest and latest time in ns."),
            table(["Lane"] + CORNERS + [f"All corners (limit {CAPTURE_SKEW_NS} ns)", "Result"], spreads),
            paragraph("The worst bit of a lane is the one whose removal narrows the lane's spread the most."),
            table(["Lane", "Worst bit", "Its times (ns)", "Lane spread without it (ns)"], worst_bits)]
    return "\n".join(text)


def output_section(folder, report, source, chip_source):
    spreads = []
    changes = []
    for lane, by_corner, every, total in lane_times(folder, 27):
        spread_row = [lane]
        change_row = [lane]
        for corner in CORNERS:
            times = by_corner[corner]
            data_low, data_high, data_width = spread([entry for entry in times if not entry[0].startswith("tx_clk")])
            spread_row.append(f"{spread(times)[2]:.3f}")
            change_row.append(f"{data_low:+.3f} to {data_high:+.3f}")
        spreads.append(spread_row + [f"{total:.3f}", verdict(total <= OUTPUT_SKEW_NS)])
        changes.append(change_row)

    # Take the sign-off's window slacks where a lane pin sets them
    window = []
    for corner in CORNERS:
        row = [corner]
        for kind, bound in (("output_setup", WINDOW_BEFORE_NS), ("output_hold", WINDOW_AFTER_NS)):
            entry = item(report, "slack", f"{kind}/func/{corner}")
            slack = float(number(entry["text"], r"^([-\d.]+) ns", f"{kind}/func/{corner}").group(1))
            pin = entry["text"].rsplit(" to ", 1)[-1]
            if pin.startswith("tx_"):
                row.append(f"{slack:+.3f} at ``{pin}``")
            else:
                row.append(f"at least {slack:+.3f} (the worst output is ``{pin}``)")
        window.append(row)

    text = ["Output lanes", "============", "",
            paragraph("Every pin of an output lane is timed from the ``core_clk`` edge at the pad that starts",
                      "its word, and written relative to the falling edge of the lane's ``tx_clk`` at its pin,",
                      "at which the word changes. The lane skew is the spread of these times across the pins",
                      "and corners, the clock's own included, and the specification allows",
                      f"{OUTPUT_SKEW_NS} ns. The figures come from {source}."),
            table(["Lane"] + CORNERS + [f"All corners (limit {OUTPUT_SKEW_NS} ns)", "Result"], spreads),
            paragraph("The data pins change within these times of the falling ``tx_clk`` edge (ns):"),
            table(["Lane"] + CORNERS, changes)]
    text.append(paragraph(
        "The receiver samples on the rising ``tx_clk`` edge, and data must be valid from",
        f"{WINDOW_BEFORE_NS} ns before to {WINDOW_AFTER_NS} ns after it. The constraints state this window as",
        f"output delays on ``tx_clk``, and the sign-off of {chip_source} judges it with OCV and clock",
        "uncertainty. A positive slack means that the window is met at the worst pin of both lanes."))
    text.append(table(["Corner", f"Before the edge ({WINDOW_BEFORE_NS} ns), slack (ns)",
                       f"After the edge ({WINDOW_AFTER_NS} ns), slack (ns)"], window))
    text.append(paragraph(
        "Note that neither source gives the window of each lane on its own. The sign-off reports the",
        "worst output of the chip, and the own check times ``tx_clk`` only by its falling edge, so the",
        "place of the rising edge at the pin is not measured."))
    return "\n".join(text)


def clock_section(folder, source):
    clocks = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
    rows = {clock: [f"``{clock}``"] for clock in clocks}
    met = {clock: True for clock in clocks}
    sink_counts = {}
    pattern = re.compile(r"^clock_trees: (PASS|FAIL) (\S+) (insertion|skew) at (\S+) ([-\d.]+) ns", re.MULTILINE)
    for corner in CORNERS:
        path = Path(folder) / f"{CORNER_LOGS[corner]}.log"
        text = read_text(path)
        sinks = dict(re.findall(r"^(\S+) sinks: (\d+)$", text, re.MULTILINE))
        figures = {(clock, kind): float(value) for result, clock, kind, at, value in pattern.findall(text)
                   if at == corner}
        # The check's own verdict counts too, since it judges the unrounded figure
        failed = {clock for result, clock, kind, at, value in pattern.findall(text)
                  if at == corner and result == "FAIL"}
        for clock in clocks:
            if (clock, "insertion") not in figures or (clock, "skew") not in figures or clock not in sinks:
                raise Missing(f"{path} gives no insertion, skew and sinks of {clock}")
            if sink_counts.setdefault(clock, sinks[clock]) != sinks[clock]:
                raise Missing(f"{clock} reaches {sinks[clock]} sinks at {corner}, {sink_counts[clock]} at another")
            insertion_limit, skew_limit = TREE_LIMITS_NS["core_clk" if clock == "core_clk" else "rx_clk"]
            insertion = figures[(clock, "insertion")]
            skew = figures[(clock, "skew")]
            rows[clock].append(f"{insertion:.3f} / {skew:.3f}")
            met[clock] = met[clock] and insertion <= insertion_limit and skew <= skew_limit and clock not in failed
    body = []
    for clock in clocks:
        limits = TREE_LIMITS_NS["core_clk" if clock == "core_clk" else "rx_clk"]
        body.append(rows[clock][:1] + [sink_counts[clock]] + rows[clock][1:] +
                    [f"{limits[0]} / {limits[1]}", verdict(met[clock])])
    text = ["Clock trees", "===========", "",
            paragraph("Insertion is the latest arrival at a sink from the clock's pad, and skew the latest",
                      "minus the earliest, over every register and memory clock pin that the clock reaches",
                      "in the spine and in the four slices. Both levels are timed flat with their extracted",
                      "parasitics and without OCV derates. The output lanes' dividers start clocks of their",
                      f"own and are not sinks of ``core_clk``. The figures come from {source}. Each corner",
                      "gives insertion / skew in ns."),
            table(["Clock", "Sinks"] + CORNERS + ["Limit (ns)", "Result"], body)]
    return "\n".join(text)


def level_notes(levels, check):
    """The sign-off's notes on a check, each with its level."""
    lines = ["The sign-off notes on these figures:", ""]
    for name, level in levels:
        lines += [f"- {name}: {note}" for note in level["checks"][check]["notes"]]
    return lines + [""]


def workload_section(checks, checks_run, report, slice_report, chip_source, slice_source):
    latency_log = Path(checks) / "latency.log"
    latency = int(number(read_text(latency_log), r"alignment-buffer read to output pins (\d+) core_clk cycles",
                         latency_log).group(1))
    bench_latency = figure(report, "bench_latency_cycles")
    if latency != bench_latency:
        raise Missing(f"latency {latency} cycles in {latency_log}, {bench_latency} in the chip report")
    if item(report, "bench", "run/test=workload")["status"] != "pass":
        raise Missing("the chip's workload run did not pass")
    beam = figure(report, "bench_beam_msps")
    output = figure(report, "bench_output_msps")
    beams = round(output / beam)

    # Power at the corner and activity that the sign-off names
    power = {}
    for name, level in (("chip", report), ("slice", slice_report)):
        total = item(level, "power", "total")["text"]
        corner = number(total, r"corner (\S+)", f"{name} power").group(1)
        run = number(total, r"on the run ([^,\s]+)", f"{name} power").group(1)
        power[name] = (figure(level, "power_mw"), corner, run)
    estimate = power["chip"][0] + 4 * power["slice"][0]
    parts = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]

    text = ["Latency, throughput and power", "=============================", "",
            paragraph("The latency runs from the alignment-buffer read to the output pins, the tracked delay",
                      "aside, and the throughput counts the beam samples that leave the output lanes. Both come",
                      f"from the workload run of the chip testbench in the sign-off of {chip_source}. The own",
                      f"latency check of run {checks_run} reads the same run.")]
    text.append(table(["Figure", "Limit", "Measured", "Result"], [
        ["Latency", f"at most {LATENCY_CYCLES} ``core_clk`` cycles", f"{latency} cycles",
         verdict(latency <= LATENCY_CYCLES)],
        ["Throughput per beam", "7.68 MSPS", f"{beam:.2f} MSPS", verdict(beam >= 7.68 - 1e-3)],
        ["Throughput, all beams", f"beams x 7.68 MSPS ({beams} beams)", f"{output:.2f} MSPS",
         verdict(output >= beams * 7.68 - 1e-2)],
    ]))
    text.append(paragraph(
        "Power is taken at the typical corner from the workload's switching activity. The chip's figure",
        "counts each slice only by what its timing view states, so the slices' own figure comes from the",
        f"slice's sign-off in {slice_source}, on the workload of the slice testbench. Their sum is an",
        "estimate, since that activity is not the chip workload's."))
    rows = []
    for name in ("chip", "slice"):
        value, corner, run = power[name]
        level = report if name == "chip" else slice_report
        split = ", ".join(f"{part} {figure(level, f'{part}_power_mw'):.2f}" for part in parts
                          if f"{part}_power_mw" in level["figures"])
        rows.append([name, corner, f"``{run}``", f"{value:.1f}", split])
    rows.append(["chip with four slices (estimate)", power["chip"][1], "", f"{estimate:.1f}", ""])
    text.append(table(["Level", "Corner", "Run", "Power (mW)", "Parts (mW)"], rows))
    text += level_notes([("chip", report), ("slice", slice_report)], "power")
    return "\n".join(text)


def ir_section(report, slice_report, chip_source, slice_source):
    rows = []
    drops = {}
    for name, level in (("chip", report), ("slice", slice_report)):
        for rail in ("VDD", "VSS"):
            text = item(level, "ir", f"drop/{rail}")["text"]
            match = number(text, r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", f"{name} drop/{rail}")
            drops[(name, rail)] = float(match.group(1))
            rows.append([name, rail, f"{drops[(name, rail)]:.3f}", f"{float(match.group(3)):.2f}", match.group(2),
                         f"``{match.group(4)}``"])
    sums = []
    for rail in ("VDD", "VSS"):
        total = drops[("chip", rail)] + drops[("slice", rail)]
        sums.append([rail, f"{drops[('chip', rail)]:.3f}", f"{drops[('slice', rail)]:.3f}", f"{total:.3f}",
                     f"{IR_DROP_PCT}", verdict(total <= IR_DROP_PCT)])
    text = ["Static IR drop", "==============", "",
            paragraph(f"The specification allows {IR_DROP_PCT}% of static drop on each rail, shared out between",
                      "the chip and the slice since their drops add. Each level's figure is its worst point",
                      "with ideal supplies at its own pins, so the sum of the two bounds the drop at any cell",
                      f"of a slice. The chip's figures come from {chip_source}, the slice's from {slice_source}.",
                      *(["The sign-off marks the chip's drop as an estimate, since it counts the slices'",
                         "current only as their views state it."]
                        if any("IR drop are estimates" in note for note in report["checks"]["power"]["notes"])
                        else [])),
            table(["Level", "Rail", "Drop (%)", "Drop (mV)", "Level's share (%)", "Worst point (um)"], rows),
            table(["Rail", "Chip (%)", "Slice (%)", "Sum (%)", "Limit (%)", "Result"], sums)]
    text += level_notes([("chip", report), ("slice", slice_report)], "ir")
    return "\n".join(text)


def check_age(checks, runs):
    """The own checks must be newer than the sign-off data that they read."""
    outputs = [Path(checks) / folder / f"{corner}.txt" for folder in ("capture_skew", "output_lane_skew")
               for corner in CORNERS]
    outputs += [Path(checks) / "clock_trees" / f"{name}.log" for name in CORNER_LOGS.values()]
    outputs += [Path(checks) / "latency.log"]
    data = [Path(run) / "layout/final.v" for run in runs]
    data += [Path(run) / "parasitics" / f"{corner}.spef" for run in runs for corner in CORNERS]
    for path in outputs + data:
        if not path.is_file():
            raise Missing(f"cannot read {path}")
    oldest = min(path.stat().st_mtime for path in outputs)
    for path in data:
        if path.stat().st_mtime > oldest:
            raise Missing(f"{path} is newer than the own checks in {checks}; run the checks again")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="folder of the own checks' outputs")
    parser.add_argument("--checks-run", required=True)
    parser.add_argument("--checks-commit", required=True)
    parser.add_argument("--chip", required=True, help="folder of the chip's sign-off run")
    parser.add_argument("--chip-run", required=True)
    parser.add_argument("--chip-commit", required=True)
    parser.add_argument("--slice", required=True, help="folder of the slice's sign-off run")
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--slice-commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.chip, arguments.chip_run, arguments.chip_commit)
        slice_report = read_report(arguments.slice, arguments.slice_run, arguments.slice_commit)
        check_age(arguments.checks, [arguments.chip, arguments.slice])
        chip_source = f"run {arguments.chip_run} at commit ``{arguments.chip_commit}``"
        slice_source = f"run {arguments.slice_run} at commit ``{arguments.slice_commit}``"
        checks_source = (f"run {arguments.checks_run} at commit ``{arguments.checks_commit}``, on the "
                         f"sign-off data of runs {arguments.chip_run} and {arguments.slice_run}")
        print("measurements: reading the own checks in", arguments.checks)
        sections = [
            capture_section(Path(arguments.checks) / "capture_skew", checks_source),
            output_section(Path(arguments.checks) / "output_lane_skew", report, checks_source, chip_source),
            clock_section(Path(arguments.checks) / "clock_trees", checks_source),
            workload_section(arguments.checks, arguments.checks_run, report, slice_report, chip_source, slice_source),
            ir_section(report, slice_report, chip_source, slice_source),
        ]
    except Missing as problem:
        sys.exit(f"measurements: FAIL {problem}")

    title = "Measurements"
    opening = [
        title, "=" * len(title), "",
        ".. Generated by scripts/measurements.py (make measurements). Edit the generator, not this file.",
        "",
        paragraph(
            "This page holds the chip's lane skews, clock trees, latency, throughput, power and IR drop",
            "against the specification's targets. The figures come from the sign-off runs of the chip",
            f"({chip_source}) and the slice ({slice_source}), and from the own checks on their final",
            f"netlists and extracted parasitics (run {arguments.checks_run} at commit",
            f"``{arguments.checks_commit}``)."),
        paragraph(
            f"The chip's sign-off run ended with SIGNOFF {report['verdict']} and the slice's with SIGNOFF",
            f"{slice_report['verdict']}, so none of these figures is signed off yet.")
        if report["verdict"] != "PASS" or slice_report["verdict"] != "PASS" else
        paragraph("Both sign-off runs ended with SIGNOFF PASS."),
        paragraph(
            "The page is written by ``scripts/measurements.py``. After a sign-off run of both levels and",
            "``make checks``, you can write it again with ``make measurements``, naming the runs and",
            "their commits in ``MEASURE_*_RUN`` and ``MEASURE_*_COMMIT``. The generator fails on a",
            "missing input, on a commit that differs from the files that a sign-off run read, and on",
            "own-check outputs older than the sign-off data."),
    ]
    Path(arguments.out).write_text("\n".join(opening) + "\n" + "\n".join(sections))
    print(f"measurements: wrote {arguments.out}")


if __name__ == "__main__":
    main()
