# Scan chain tracing of the chip netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl
from state_probes import escape

# Chip chains: name, scan input pad, scan output pad, as (lane, bit)
CHIP_CHAINS = []
for slice_index in range(4):
    for chain in range(2):
        output_lane = slice_index % 2
        output_bit = 2 * (slice_index // 2) + chain
        CHIP_CHAINS.append((f"slice{slice_index}.{chain}", (slice_index, chain), (output_lane, output_bit)))
for chain in range(4):
    output_lane = chain // 2
    output_bit = 4 + chain % 2
    CHIP_CHAINS.append((f"spine.{chain}", (chain, 2), (output_lane, output_bit)))


class Chain:
    def __init__(self):
        self.flops = []
        self.falling = []
        self.parities = []
        self.invert = None
        self.faults = []
        self.notes = []

    @property
    def stages(self):
        """Shift cycles from a scan input bit to the strobe at which each flop holds it.

        Inputs change after the rising edge and are strobed before the next, so a
        falling-edge flop takes its input half a cycle after it changed. Behind a
        rising-edge flop it then holds that flop's bit at the strobe.
        """
        edge = 0
        stages = []
        for falling in self.falling:
            edge += 1
            if (edge % 2 == 1) != bool(falling):
                edge += 1
            stages.append(edge // 2)
        return stages

    @property
    def delay(self):
        """Shift cycles from a scan input bit to the strobe of the same bit at the output."""
        return self.stages[-1] if self.flops else 0


def scan_terminals(design, mode, net, parity):
    found = []
    end_ports = []
    for instance, pin, arrived in mode.forward(net, parity):
        if not instance:
            end_ports.append((pin, arrived))
        elif nl.FLOP_CELL.match(design.cell[instance]) and pin == "SCD":
            found.append((instance, pin, arrived))
        elif not design.is_leaf(instance) and pin.startswith("scan_in["):
            found.append((instance, pin, arrived))
    return found, end_ports


def trace(design, mode, start, end_port, blocks, clock_port="core_clk"):
    """Follow one chain from a start net to an output port through flops and hardened blocks."""
    chain = Chain()
    scan_enable = {net for net, parity in mode.forward_buffers("scan_en", 0) if parity == 0}
    net_parities = [(start, 0)]
    seen = set()
    last = start
    while True:
        found = []
        ends = []
        for net, parity in net_parities:
            if net is None:
                continue
            more, more_ends = scan_terminals(design, mode, net, parity)
            found.extend(more)
            ends.extend(more_ends)
        end = [parity for port, parity in ends if port == end_port]
        if not found:
            if end:
                chain.invert = end[0]
                return chain
            chain.faults.append(f"breaks after {last}: reaches neither a scan input nor {end_port}")
            return chain
        if end:
            chain.faults.append(f"{last} reaches both {end_port} and a scan input")
        if len(found) > 1:
            names = ", ".join(f"{instance}.{pin}" for instance, pin, parity in found[:4])
            chain.faults.append(f"{last} forks to {len(found)} scan inputs: {names}")
            return chain
        instance, pin, parity = found[0]
        if instance in seen:
            chain.faults.append(f"loops back to {instance}")
            return chain
        seen.add(instance)
        last = instance
        if nl.FLOP_CELL.match(design.cell[instance]):
            if design.net(instance, "SCE") not in scan_enable:
                chain.faults.append(f"{instance} has SCE on {design.net(instance, 'SCE')}, not scan_en")
            port, falling = mode.clock_edge(instance)
            if port != clock_port:
                chain.faults.append(f"{instance} is not clocked from {clock_port} in test mode")
            chain.flops.append(instance)
            chain.falling.append(falling)
            chain.parities.append(parity)
            net_parities = [(design.net(instance, "Q"), parity), (design.net(instance, "Q_N"), parity ^ 1)]
        else:
            index = int(pin[len("scan_in["):-1])
            block = blocks[design.cell[instance]][index]
            for port in ("core_clk", "scan_en", "test_mode"):
                source, source_pin, source_parity = mode.backward(design.net(instance, port))
                if source != "" or source_pin != port or source_parity:
                    chain.faults.append(f"{instance}.{port} is not driven from the {port} port")
            if block.invert is None:
                chain.faults.append(f"{instance} chain {index} is broken inside the block")
                return chain
            chain.flops.extend(f"{instance}/{name}" for name in block.flops)
            chain.falling.extend(block.falling)
            chain.parities.extend(parity ^ flop_parity for flop_parity in block.parities)
            net_parities = [(design.net(instance, f"scan_out[{index}]"), parity ^ block.invert)]


def check_order(chain):
    """Hold the first flop to the rising edge and find falling-edge flops behind rising-edge ones.

    The chip's shift inputs change until 20 ns after the rising edge, when a
    falling-edge flop samples, so a chain that begins on the falling edge is a
    fault. A falling-edge flop behind a rising-edge one takes the same bit half
    a cycle later, so the two hold one bit after every shift and the delay
    counts them as one stage.
    """
    if chain.falling and chain.falling[0]:
        chain.faults.append(f"first flop {chain.flops[0]} samples its scan input on the falling edge")
    for position in range(1, len(chain.falling)):
        if chain.falling[position] and not chain.falling[position - 1]:
            chain.notes.append(f"falling-edge flop {chain.flops[position]} follows rising-edge flop "
                               f"{chain.flops[position - 1]}, so both shift in one cycle")


def check_report(chains, path, level):
    """Compare traced chains with the flow's list of stitched flops."""
    listed = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            listed.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    for index, chain in chains.items():
        names = listed.get(index, [])
        if len(names) != len(chain.flops):
            chain.faults.append(f"{level} flow lists {len(names)} flops in chain {index}, the netlist has {len(chain.flops)}")
        elif names != chain.flops:
            position = next(i for i, (a, b) in enumerate(zip(names, chain.flops)) if a != b)
            print(f"scan chains: note: {level} chain {index} is ordered unlike the flow's list from flop {position}")


def flop_path(name):
    """Hierarchical path of a flop's output in the chip netlist."""
    return "chip." + ".".join(escape(level) for level in name.split("/")) + ".Q"


def write_probes(path, results):
    """Write a probe of every flop of the chains that have falling-edge flops.

    At each strobe the bench compares these flops with the bit that the stage
    count puts there, so a falling-edge flop is seen to hold its neighbour's bit.
    """
    probes = []
    for index, (name, start, end, chain) in enumerate(results):
        if chain.invert is None or not any(chain.falling):
            continue
        for flop, stage, parity in zip(chain.flops, chain.stages, chain.parities):
            probes.append((index, stage, parity, flop))
    slots = max(1, len(probes))
    with open(path, "w") as out:
        out.write("// Scan chain flop probes of the chip netlist\n\n")
        out.write(f"localparam int PROBE_COUNT = {len(probes)};\n\n")
        out.write(f"integer probe_chain [{slots}];\n")
        out.write(f"integer probe_stage [{slots}];\n")
        out.write(f"integer probe_invert [{slots}];\n")
        out.write(f"logic probe_state [{slots}];\n\n")
        out.write("task automatic sample_probes;\n")
        for position, (index, stage, parity, flop) in enumerate(probes):
            out.write(f"  probe_state[{position}] = {flop_path(flop)};\n")
        out.write("endtask\n")
        out.write("\ntask automatic load_probes;\n")
        for position, (index, stage, parity, flop) in enumerate(probes):
            out.write(f"  probe_chain[{position}] = {index}; probe_stage[{position}] = {stage}; "
                      f"probe_invert[{position}] = {parity};\n")
        out.write("endtask\n\n")
        out.write("function automatic [8*128-1:0] probe_name(input integer position);\n")
        out.write("  case (position)\n")
        for position, (index, stage, parity, flop) in enumerate(probes):
            out.write(f"    {position}: probe_name = \"{flop}\";\n")
        out.write("    default: probe_name = \"?\";\n")
        out.write("  endcase\n")
        out.write("endfunction\n")
    chains = len({probe[0] for probe in probes})
    print(f"scan chains: {len(probes)} flops of {chains} chains with falling-edge flops probed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--slice-report")
    parser.add_argument("--chip-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--probes", required=True)
    arguments = parser.parse_args()

    # Read the cell models and both netlists
    library = nl.read_library(arguments.library)
    slice_modules = nl.read_netlist(arguments.slice)
    if "dbf_slice" not in slice_modules:
        sys.exit(f"scan chains: {arguments.slice} has no module dbf_slice")
    library.update(slice_modules)
    chip_modules = nl.read_netlist(arguments.chip)
    if "dbf_chip" not in chip_modules:
        sys.exit(f"scan chains: {arguments.chip} has no module dbf_chip")

    # Trace the slice chains
    slice_design = nl.Design(slice_modules["dbf_slice"], library)
    slice_mode = nl.TestMode(slice_design)
    slice_chains = {}
    for index in range(2):
        chain = trace(slice_design, slice_mode, f"scan_in[{index}]", f"scan_out[{index}]", {})
        slice_chains[index] = chain
        print(f"scan chains: slice chain {index}: {len(chain.flops)} flops, "
              f"{sum(chain.falling)} on the falling edge")
    if arguments.slice_report and Path(arguments.slice_report).exists():
        check_report(slice_chains, arguments.slice_report, "slice")
        print(f"scan chains: slice chains compared with {arguments.slice_report}")
    else:
        print("scan chains: no slice chain list to compare with")
    slice_flops = len(nl.scan_flops(slice_design))
    stitched = sum(len(chain.flops) for chain in slice_chains.values())
    if stitched != slice_flops:
        print(f"scan chains: slice has {slice_flops} scan flops, {stitched} of them on chains")

    # Find the slice's feed-through from a lane pin to the spine's chain input
    feedthrough = slice_mode.output_ports()
    for bit, (port, parity) in sorted(feedthrough.items()):
        print(f"scan chains: slice passes {bit} to {port}{' inverted' if parity else ''} in test mode")

    # Trace the chip chains from pad to pad
    chip_design = nl.Design(chip_modules["dbf_chip"], library)
    chip_mode = nl.TestMode(chip_design, feedthrough={"dbf_slice": feedthrough})
    results = []
    for name, (input_lane, input_bit), (output_lane, output_bit) in CHIP_CHAINS:
        start = f"rx_data{input_lane}[{input_bit}]"
        end = f"tx_data{output_lane}[{output_bit}]"
        chain = trace(chip_design, chip_mode, start, end, {"dbf_slice": slice_chains})
        check_order(chain)
        if name.startswith("slice"):
            chain.faults[:0] = slice_chains[int(name[-1])].faults
        results.append((name, start, end, chain))
    if arguments.chip_report and Path(arguments.chip_report).exists():
        spine = {index: results[8 + index][3] for index in range(4)}
        check_report(spine, arguments.chip_report, "chip")
        print(f"scan chains: spine chains compared with {arguments.chip_report}")
    else:
        print("scan chains: no spine chain list to compare with")
    chip_flops = len(nl.scan_flops(chip_design))
    spine_stitched = sum(len(chain.flops) for name, start, end, chain in results[8:])
    if spine_stitched != chip_flops:
        print(f"scan chains: spine has {chip_flops} scan flops and {len(nl.flops(chip_design))} flops, "
              f"{spine_stitched} of them on chains")

    # Write the table for the shift simulation
    with open(arguments.out, "w") as table:
        for index, (name, start, end, chain) in enumerate(results):
            ok = chain.invert is not None and not chain.faults
            delay = chain.delay if chain.invert is not None else -1
            input_lane, input_bit = CHIP_CHAINS[index][1]
            output_lane, output_bit = CHIP_CHAINS[index][2]
            table.write(f"{index} {input_lane} {input_bit} {output_lane} {output_bit} "
                        f"{len(chain.flops)} {delay} {chain.invert or 0} {int(ok)} {name}\n")
            status = "traced" if ok else "FAULT"
            print(f"scan chains: {name:8s} {start} -> {end}: {len(chain.flops)} flops "
                  f"({sum(chain.falling)} falling edge), shift delay {delay}, "
                  f"{'inverting' if chain.invert else 'non-inverting'}, {status}")
            for note in chain.notes:
                print(f"scan chains:   {name}: note: {note}")
            for fault in chain.faults:
                print(f"scan chains:   {name}: {fault}")

    # Write the flop probes of the mixed-edge chains
    write_probes(arguments.probes, results)


if __name__ == "__main__":
    main()
