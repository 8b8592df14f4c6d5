#!/usr/bin/env python3
# Clock gate arcs for timing with scan enable high

import argparse
import re
import sys
from pathlib import Path

CONDITION = "(ENA) + (!ENA * SE)"
CELL = re.compile(r"^\s*cell\s*\(\s*(\S+?)\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*(\S+?)\s*\)\s*\{")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$')


def progress(text):
    print(f"handoff liberty: {text}", flush=True)


# Drop the when of every clock gate's CLK to GCLK fall arc that is enabled by ENA or SE.
# The timer disables a cell's unconditional arc while a conditional arc between the same pins evaluates to 1.
# With SE held at 1 this condition is always 1, so only the fall arc would remain and no rising clock edge would
# pass the gate, leaving every register behind it untimed without a warning. Without the when, the unconditional
# arc keeps both edges, and the arc for ENA and SE both low still lapses as it should.
def correct(lines):
    corrected = []
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    timing = None
    found = []
    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        match = CELL.match(line)
        if match:
            cell, cell_depth = match.group(1), depth + 1
        elif cell and PIN.match(line):
            pin, pin_depth = PIN.match(line).group(1), depth + 1
        elif pin == "GCLK" and TIMING.match(line):
            timing = {"start": len(corrected), "depth": depth + 1, "words": {}}
        if timing is not None:
            key = line.split(":", 1)
            if len(key) == 2 and depth == timing["depth"]:
                timing["words"][key[0].strip()] = (len(corrected), key[1].strip().rstrip(";").strip().strip('"'))
        corrected.append(line)
        depth += opened - closed

        # Judge a finished timing group of a gate's GCLK pin
        if timing is not None and depth < timing["depth"]:
            words = timing["words"]
            if (cell.startswith("ICG") and words.get("related_pin", (0, ""))[1] == "CLK"
                    and words.get("timing_type", (0, ""))[1] == "combinational_fall"
                    and words.get("when", (0, ""))[1] == CONDITION):
                index = words["when"][0]
                if not WHEN.match(corrected[index]):
                    raise ValueError(f"{cell}: when of the GCLK arc is not on a line of its own")
                del corrected[index]
                found.append(cell)
            timing = None
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    return corrected, found


def main():
    parser = argparse.ArgumentParser(prog="handoff_liberty.py")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()

    # Read the kit's file and count its clock gates
    lines = arguments.source.read_text().splitlines(keepends=True)
    gates = sorted({CELL.match(line).group(1) for line in lines if CELL.match(line)
                    and CELL.match(line).group(1).startswith("ICG")})
    try:
        corrected, found = correct(lines)
    except ValueError as error:
        progress(f"FAIL: {arguments.source}: {error}")
        return 1

    # Require exactly one arc in every gate
    if not gates or sorted(found) != gates:
        missing = sorted(set(gates) - set(found))
        progress(f"FAIL: {arguments.source}: {len(found)} arcs corrected in {len(gates)} clock gates"
                 f" (missing {', '.join(missing) or 'none'})")
        return 1
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.target.with_name(arguments.target.name + ".partial")
    partial.write_text("".join(corrected))
    partial.replace(arguments.target)
    progress(f"{arguments.target.name}: when '{CONDITION}' dropped from the CLK to GCLK fall arc of {len(found)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
