# Reset paths into the tracker store's control pins

import argparse
import json
import re
import sys
from collections import deque

STORE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STORE_PINS = {"A_MEN": 1, "A_WEN": 1, "A_REN": 1, "A_ADDR": 8}

# Inputs through which a flop's or latch's output follows its input at once
# D, E and a synchronous reset are sampled at a clock edge, so they stop the trace.
# A clock input still leads on, because a clock that follows rst_n would move the flop.
GATE_FLOPS = [
    (re.compile(r"^\$_SDFFC?E?_"), {"C"}),
    (re.compile(r"^\$_DFFSRE?_"), {"C", "S", "R"}),
    (re.compile(r"^\$_DFFE?_"), {"C", "R"}),
    (re.compile(r"^\$_ALDFFE?_"), {"C", "L", "AD"}),
    (re.compile(r"^\$_FF_$"), set()),
]
GATE_LATCHES = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_")
GATE_LOGIC = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4|MUX4|MUX8|MUX16)_$")

# Kit cells, by the inputs that lead to each output
# The clock gate latches its enables while CLK is low, so only CLK leads on.
KIT_CELLS = {
    "sg13g2_IOPadIn": {"pad": ["p2c"]},
    "sg13g2_IOPadOut4mA": {"c2p": ["pad"]},
    "sg13g2_IOPadOut16mA": {"c2p": ["pad"]},
    "sg13g2_IOPadOut30mA": {"c2p": ["pad"]},
    "sg13g2_slgcp_1": {"CLK": ["GCLK"]},
}
KIT_MUX = re.compile(r"^sg13g2_mux2_\d+$")
KIT_MEMORY = re.compile(r"^RM_IHPSG13_\w+$")
BLACK_BOXES = ("dbf_slice",)


def fail(message):
    print(f"reset_paths: FAIL {message}")
    sys.exit(1)


def input_cone(bit, drivers):
    """Bits at the start of the combinational cone of a bit: flop outputs, inputs and constants."""
    starts = set()
    seen = {bit}
    stack = [bit]
    while stack:
        current = stack.pop()
        if current not in drivers:
            starts.add(current)
            continue
        for source in drivers[current]:
            if not isinstance(source, str) and source not in seen:
                seen.add(source)
                stack.append(source)
    return starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened chip netlist written by yosys as JSON")
    parser.add_argument("--top", default="dbf_chip")
    parser.add_argument("--reset", default="rst_n")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"reset_paths: reading {arguments.netlist}", flush=True)
    try:
        with open(arguments.netlist) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")
    module = design.get("modules", {}).get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top} in the netlist")
    cells = module["cells"]

    # Name every bit after its public net highest in the hierarchy
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            old = names.get(bit)
            if old is None or (label.count("."), len(label), label) < (old.count("."), len(old), old):
                names[bit] = label

    def bit_name(bit):
        return names.get(bit, f"net {bit}")

    # Find the inputs of each cell that lead to its outputs
    sinks = {}
    drivers = {}
    flops = set()
    for cell_name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        if not directions:
            fail(f"cell {cell_name} of type {kind} has no pin directions")
        inputs = [port for port, direction in directions.items() if direction in ("input", "inout")]
        outputs = [port for port, direction in directions.items() if direction in ("output", "inout")]
        arcs = {}
        flop_inputs = None
        for pattern, leading in GATE_FLOPS:
            if pattern.match(kind):
                flop_inputs = leading
                break
        if flop_inputs is not None:
            flops.add(cell_name)
            arcs = {port: ["Q"] for port in flop_inputs if port in connections}
        elif GATE_LATCHES.match(kind):
            flops.add(cell_name)
            arcs = {port: ["Q"] for port in inputs}
        elif GATE_LOGIC.match(kind):
            arcs = {port: ["Y"] for port in inputs}
        elif kind in KIT_CELLS:
            arcs = KIT_CELLS[kind]
        elif KIT_MUX.match(kind):
            # Follow only the selected input when the select is constant
            select = connections["S"][0]
            leading = {"0": ["A0"], "1": ["A1"]}.get(select, ["A0", "A1", "S"])
            arcs = {port: ["X"] for port in leading}
        elif KIT_MEMORY.match(kind):
            flops.add(cell_name)
            arcs = {port: outputs for port in inputs if port.endswith("_CLK")}
        elif kind in BLACK_BOXES:
            # Take every output of the slice to follow every input, which also
            # holds for its flops that its own reset synchronizers clear
            arcs = {port: outputs for port in inputs}
        else:
            fail(f"cell {cell_name} of type {kind} has no rule for the trace")
        for port, targets in arcs.items():
            if port not in connections:
                fail(f"cell {cell_name} ({kind}) has no pin {port}")
            for bit in connections[port]:
                if isinstance(bit, str):
                    continue
                for target in targets:
                    for out_bit in connections.get(target, []):
                        if not isinstance(out_bit, str):
                            sinks.setdefault(bit, []).append((out_bit, cell_name, kind, port, target))
        if cell_name not in flops:
            for target in {target for targets in arcs.values() for target in targets}:
                for out_bit in connections.get(target, []):
                    drivers.setdefault(out_bit, []).extend(
                        bit for port, targets in arcs.items() if target in targets for bit in connections[port])

    # Start at the reset port
    port = module["ports"].get(arguments.reset)
    if port is None or port["direction"] != "input":
        fail(f"{arguments.top} has no input port {arguments.reset}")
    start = [bit for bit in port["bits"] if not isinstance(bit, str)]
    if not start:
        fail(f"port {arguments.reset} has no net")

    # Mark every bit that follows the reset pin without a clock edge
    parent = {bit: None for bit in start}
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        for out_bit, cell_name, kind, pin, target in sinks.get(bit, []):
            if out_bit not in parent:
                parent[out_bit] = (bit, cell_name, kind, pin, target)
                queue.append(out_bit)

    # Count the flops that the reset pin clears or sets without a clock edge
    cleared = 0
    for cell_name in flops:
        cell = cells[cell_name]
        if not cell["type"].startswith("$_") or cell["type"].startswith("$_SDFF"):
            continue
        pins = [pin for pin in ("R", "S", "L") if pin in cell["connections"]]
        if any(bit in parent for pin in pins for bit in cell["connections"][pin]):
            cleared += 1
    print(f"reset_paths: {len(flops)} flop, latch and memory cells traced, {cleared} of them set or cleared "
          f"by nets that follow {arguments.reset} without a clock edge ({len(parent)} such nets)")
    if cleared == 0:
        fail(f"{arguments.reset} clears no flop asynchronously, so the trace found nothing to follow")

    # Find the tracker store
    stores = [name for name, cell in cells.items() if cell["type"] == STORE_MACRO]
    if len(stores) != 1:
        fail(f"{len(stores)} instances of {STORE_MACRO}, not one")
    store = stores[0]
    connections = cells[store]["connections"]
    print(f"reset_paths: tracker store {store}")

    # Judge each enable and address pin
    checked = 0
    reached = []
    for pin, width in STORE_PINS.items():
        bits = connections.get(pin)
        if bits is None or len(bits) != width:
            fail(f"{store} pin {pin} has {0 if bits is None else len(bits)} bits, not {width}")
        for index, bit in enumerate(bits):
            label = f"{pin}[{index}]" if width > 1 else pin
            checked += 1
            if bit == "x" or bit == "z":
                reached.append((label, None))
            elif not isinstance(bit, str) and bit in parent:
                reached.append((label, bit))
            elif isinstance(bit, str):
                print(f"reset_paths: pass {label} is tied to {bit}")
            else:
                cone = sorted({bit_name(start) for start in input_cone(bit, drivers)})
                shown = ", ".join(cone[:3]) + (", ..." if len(cone) > 3 else "")
                print(f"reset_paths: pass {label}, its cone starts at {len(cone)} flop outputs and inputs ({shown})")
    print(f"reset_paths: {checked} store pins checked, {len(reached)} follow {arguments.reset} without a clock edge")

    # Show the path to each pin reached, nearest the pin first
    for label, bit in reached:
        if bit is None:
            print(f"reset_paths: FAIL {store} {label} is undriven")
            continue
        print(f"reset_paths: FAIL {store} {label} follows {arguments.reset} without a clock edge")
        cone = sorted({bit_name(start) for start in input_cone(bit, drivers) if start in parent})
        shown = ", ".join(cone[:6]) + (", ..." if len(cone) > 6 else "")
        print(f"reset_paths:   {len(cone)} flop outputs and inputs of its cone follow {arguments.reset} ({shown})")
        print("reset_paths:   shortest path, from the pin:")
        hops = []
        while parent[bit] is not None:
            previous, cell_name, kind, pin, target = parent[bit]
            if cell_name in flops or not kind.startswith("$_") or not bit_name(bit).startswith("net "):
                instance = "" if cell_name.startswith("$") else f" {cell_name}"
                hops.append(f"{bit_name(bit)} <- {kind}{instance} pin {pin}")
            bit = previous
        hops.append(bit_name(bit))
        for hop in hops:
            print(f"reset_paths:   {hop}")

    if reached:
        undriven = sum(1 for label, bit in reached if bit is None)
        print(f"reset_paths: FAIL {len(reached)} of {checked} enable and address pins of the tracker store "
              f"follow {arguments.reset} without a clock edge" + (f" or are undriven ({undriven})" if undriven else ""))
        sys.exit(1)
    print(f"reset_paths: PASS no enable or address pin of the tracker store follows {arguments.reset} "
          f"without a clock edge ({checked} pins)")


if __name__ == "__main__":
    main()
