# Flop probes for the four-state simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

# Control flops without an asynchronous reset
# Every flop with an asynchronous reset counts as control state. These flops
# of the output path have a synchronous clear instead, and set the lane clocks
# and the frame timing. The header registers are loaded in every slot before
# the first header leaves, so the bench judges them at the pins.
SYNCHRONOUS_CONTROL = [
    r"u_spine\.u_lane\d\.(divided|lane_released)",
    r"u_spine\.u_output_feed\.(started|headers_seen|lane_hold|lane_step|lane_sync)",
]

# Data registers with an asynchronous reset
# The output lanes' pin registers carry the data words as well as the idle and
# header words. The bench judges them at the pins, word by word.
RESET_DATA = [
    r"u_spine\.u_lane\d\.tx_data",
]

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def escape(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def group_of(prefix, name):
    stem = re.sub(r"\[.*$|\$.*$", "", name)
    levels = stem.split(".")
    if len(levels) == 1:
        return f"{prefix}unnamed" if stem.startswith("_") else f"{prefix}{stem}"
    depth = 2 if levels[0] == "u_spine" else 1
    return prefix + ".".join(levels[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the cell models and both netlists
    library = nl.read_library(arguments.library)
    slice_modules = nl.read_netlist(arguments.slice)
    library.update(slice_modules)
    chip_modules = nl.read_netlist(arguments.chip)
    slice_design = nl.Design(slice_modules["dbf_slice"], library)
    chip_design = nl.Design(chip_modules["dbf_chip"], library)
    synchronous = re.compile("|".join(f"(?:{pattern})$" for pattern in SYNCHRONOUS_CONTROL))
    data = re.compile("|".join(f"(?:{pattern})$" for pattern in RESET_DATA))

    # List every flop of the chip, the slices' through each instance
    probes = []
    for name in nl.flops(chip_design):
        stem = re.sub(r"\[.*$|\$.*$", "", name)
        control = (nl.has_reset(chip_design, name) and not data.match(stem)) or bool(synchronous.match(stem))
        probes.append((group_of("", name), name, f"chip.{escape(name)}.Q", control))
    instances = sorted(name for name, cell in chip_design.cell.items() if cell == "dbf_slice")
    slice_flops = [(name, nl.has_reset(slice_design, name)) for name in nl.flops(slice_design)]
    for instance in instances:
        for name, control in slice_flops:
            probes.append((group_of(f"{instance}/", name), f"{instance}/{name}",
                           f"chip.{escape(instance)}.{escape(name)}.Q", control))
    probes.sort()
    control = [index for index, probe in enumerate(probes) if probe[3]]

    # Write the probes, the group ranges and the control flop names
    with open(arguments.out, "w") as out:
        out.write("// Flop probes of the chip netlist\n\n")
        out.write(f"localparam int FLOP_COUNT = {len(probes)};\n")
        out.write(f"localparam int CONTROL_COUNT = {len(control)};\n\n")
        out.write("wire [FLOP_COUNT-1:0] flop_state;\n")
        out.write("wire [CONTROL_COUNT-1:0] control_state;\n\n")
        for index, (group, name, path, is_control) in enumerate(probes):
            out.write(f"assign flop_state[{index}] = {path};\n")
        out.write("\n")
        for position, index in enumerate(control):
            out.write(f"assign control_state[{position}] = flop_state[{index}];\n")
        out.write("\ntask automatic report_groups;\n")
        first = 0
        for index in range(1, len(probes) + 1):
            if index == len(probes) or probes[index][0] != probes[first][0]:
                out.write(f"  report_group(\"{probes[first][0]}\", {first}, {index - 1});\n")
                first = index
        out.write("endtask\n\n")
        out.write("function automatic [8*128-1:0] control_name(input integer index);\n")
        out.write("  case (index)\n")
        for position, index in enumerate(control):
            out.write(f"    {position}: control_name = \"{probes[index][1]}\";\n")
        out.write("    default: control_name = \"?\";\n")
        out.write("  endcase\n")
        out.write("endfunction\n")
    print(f"state probes: {len(probes)} flops, {len(control)} of them control state, "
          f"{len(instances)} slice instances")


if __name__ == "__main__":
    main()
