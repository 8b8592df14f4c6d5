#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    parser.add_argument("--sdc", nargs="+", required=True, help="the grade's constraints, as the flow reads them")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())

    # set the core clock to the grade's period and keep the ring clock
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1:
        sys.exit(f"grade: {arguments.design} names {len(cores)} clocks on port clk, not one")
    cores[0]["period_ns"] = arguments.period_ns
    cores[0]["target_ns"] = arguments.period_ns

    for path in arguments.sdc:
        if not pathlib.Path(path).is_file():
            sys.exit(f"grade: {path} is not a file")
    design["flow"]["sdc"] = arguments.sdc

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade: {arguments.out} at {arguments.period_ns} ns, constraints {' '.join(arguments.sdc)}")


if __name__ == "__main__":
    main()
