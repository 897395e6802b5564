# Run an own check on a bad input and expect it to fail

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--expect", action="append", required=True, help="regular expression of a line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    # Run the check and keep its output
    print(f"negative: {arguments.name}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    with open(arguments.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = Path(arguments.log).read_text(errors="replace").splitlines()

    # Find each expected line
    seen = []
    missing = []
    for pattern in arguments.expect:
        matches = [line for line in lines if re.search(pattern, line)]
        if matches:
            seen.append(matches[0].strip())
        else:
            missing.append(pattern)
    print(f"negative: {arguments.name}: exit {status} after {seconds:.1f} s")
    for line in seen:
        print(f"negative: {arguments.name}: seen: {line}")
    for pattern in missing:
        print(f"negative: {arguments.name}: MISSING a line matching {pattern}")

    # Pass only on a failing exit with every expected line
    verdict = "PASS" if status != 0 and not missing else "FAIL"
    reason = "the check failed as expected" if verdict == "PASS" else \
        "the check passed" if status == 0 else "the check failed without the expected lines"
    with open(arguments.result, "w") as result:
        result.write(f"{arguments.name}\t{verdict}\t{status}\t{seconds:.1f}\t" + "\t".join(seen) + "\n")
    print(f"negative: {arguments.name}: {verdict}, {reason} (log {arguments.log})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
