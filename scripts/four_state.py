#!/usr/bin/env python3
"""Four-state simulation of the RTL top after reset: no control output may be unknown."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command of the four-state simulator")
    parser.add_argument("--design", default="designs/rtmr_core.json")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or clock gate")
    parser.add_argument("--bench", default="scripts/four_state_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    def stop(text):
        print("FAIL four_state: %s" % text)
        print("FOUR_STATE FAIL")
        sys.exit(1)

    try:
        files = json.load(open(args.design))["files"]
    except (OSError, ValueError, KeyError) as problem:
        stop("cannot read the RTL list of %s: %s" % (args.design, problem))
    sources = files + args.model + [args.bench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        stop("missing %s" % " ".join(missing))

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log = os.path.join(args.work, "simulate.log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "four_state_tb", "--seed", str(args.seed)]
    command += ["+" + plusarg.lstrip("+") for plusarg in args.plusargs]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        stop("the simulator %s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        stop("no end after %d s (%s)" % (args.timeout, log))

    # The bench prints one line an item and a closing line.
    verdicts = []
    closing = None
    for line in open(log):
        line = line.rstrip()
        if re.match(r"(PASS|FAIL|INFO) \S+: ", line):
            verdicts.append(line)
        elif line.startswith("FOUR_STATE "):
            closing = line
    for line in verdicts:
        print(line)
    failed = sum(line.startswith("FAIL") for line in verdicts)
    if result.returncode != 0:
        stop("the simulator ended with exit %d (%s)" % (result.returncode, log))
    if closing is None:
        stop("the bench did not finish (%s)" % log)
    if not any(line.startswith("PASS") for line in verdicts) and not failed:
        stop("the bench judged nothing (%s)" % log)
    print("FOUR_STATE %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
