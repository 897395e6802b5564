# Connect one pin of a netlist instance to another net

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="net or constant, as written in Verilog")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()

    # Find the instance, by its plain or escaped name, and the end of its statement
    names = [re.escape(arguments.instance) + r"\s*\(", re.escape("\\" + arguments.instance) + r"\s+\("]
    header = re.compile(r"^\s*\w+\s+(?:" + "|".join(names) + ")", re.MULTILINE)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"rewire: {len(found)} instances named {arguments.instance} in {arguments.source}, not one")
    start = found[0].start()
    end = text.index(";", start)

    # Replace the pin's connection
    statement = text[start:end]
    connection = re.compile(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)")
    pins = list(connection.finditer(statement))
    if len(pins) != 1:
        sys.exit(f"rewire: {arguments.instance} has {len(pins)} connections of pin {arguments.pin}, not one")
    old = pins[0].group(1).strip()
    statement = connection.sub(lambda match: f".{arguments.pin}({arguments.net})", statement)
    print(f"rewire: {arguments.instance}.{arguments.pin} from {old} to {arguments.net}")

    with open(arguments.target, "w") as target:
        target.write(text[:start] + statement + text[end:])


if __name__ == "__main__":
    main()
