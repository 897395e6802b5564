# Lengthen one net of a SPEF file

import argparse
import re
import sys


def name_index(lines, instance):
    """Index of an instance in the name map."""
    escaped = re.sub(r"([\[\]/.])", r"\\\1", instance)
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] in (instance, escaped):
            return fields[0]
    return None


def lengthen(net, scale):
    """Scale the resistance and ground capacitance of one *D_NET section."""
    section = None
    ground = 0.0
    result = []
    for line in net:
        fields = line.split()
        if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif section == "*CAP" and len(fields) == 3:
            ground += float(fields[2])
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * scale:g}\n"
        elif section == "*RES" and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * scale:g}\n"
        result.append(line)
    header = result[0].split()
    total = float(header[2]) + (scale - 1.0) * ground
    result[0] = f"{header[0]} {header[1]} {total:g}\n"
    return result, header[1], ground


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN on the net")
    parser.add_argument("--scale", type=float, required=True, help="factor on resistance and ground capacitance")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    instance, pin = arguments.pin.rsplit("/", 1)

    with open(arguments.source) as source:
        lines = source.readlines()
    index = name_index(lines, instance)
    if index is None:
        sys.exit(f"long wire: {instance} is not in the name map of {arguments.source}")
    terminal = f"{index}:{pin}"

    # Copy every net, the one that connects the pin lengthened
    output = []
    net = None
    found = 0
    for line in lines:
        if line.startswith("*D_NET"):
            net = [line]
            continue
        if net is None:
            output.append(line)
            continue
        net.append(line)
        if not line.startswith("*END"):
            continue
        if any(other.split()[:2] in (["*I", terminal], ["*P", terminal]) for other in net):
            net, name, ground = lengthen(net, arguments.scale)
            found += 1
            print(f"long wire: net {name} at {arguments.pin}, {ground:g} of ground capacitance, "
                  f"resistance and capacitance scaled by {arguments.scale:g}")
        output.extend(net)
        net = None
    if found != 1:
        sys.exit(f"long wire: {found} nets connect {arguments.pin} in {arguments.source}, not one")

    with open(arguments.target, "w") as target:
        target.writelines(output)


if __name__ == "__main__":
    main()
