#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(text):
    print(f"scan cells: FAIL: {text}")
    sys.exit(1)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(text, start):
    """Parse the group that opens at start; returns it and the offset after its closing brace."""
    tokens = TOKEN.finditer(text, start)
    stack = []
    words = []
    for match in tokens:
        token = match[0]
        if token == "\\\n":
            continue
        if token == "{":
            name = words[0]
            args = [unquote(word) for word in words[2:-1] if word != ","]
            group = Group(name, args)
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
            words = []
        elif token == "}":
            group = stack.pop()
            words = []
            if not stack:
                return group, match.end()
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1].attributes[words[0]] = unquote(" ".join(words[2:]))
            words = []
        else:
            words.append(token)
    fail("unterminated group in Liberty")


def read_cells(paths, wanted):
    """The Liberty groups of the wanted cells, from the first file that holds each."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        # End each simple attribute at its line, since some of the kit's cells leave out the semicolon
        text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s\\])[ \t]*$", r"\1;", text, flags=re.M)
        for match in CELL_START.finditer(text):
            name = match[1]
            if name in wanted and name not in cells:
                cells[name] = parse_group(text, match.start())[0]
    return cells


def expression(function):
    """A Liberty function in Verilog syntax."""
    if "'" in function:
        fail(f"postfix complement in '{function}' is not handled")
    text = re.sub(r"\s*\*\s*|\s*&\s*", " & ", function)
    text = re.sub(r"\s*\+\s*|\s*\|\s*", " | ", text)
    text = text.replace("!", "~")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return text.strip()


def clock_edge(expression_text):
    text = expression_text.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*(\w+)", text)
    if match:
        return f"negedge {match[1]}"
    fail(f"clock '{text}' is not a single pin")


def write_cell(name, cell):
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    if cell.find("bus"):
        fail(f"{name} has a bus, which is not handled")
    ports = []
    for pin_name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction in ("input", "output"):
            ports.append(f"  {direction} wire {pin_name}")
    lines = [f"module {name} (", ",\n".join(ports), ");"]

    flops = cell.find("ff")
    latches = cell.find("latch")
    gate_kind = cell.attributes.get("clock_gating_integrated_cell")
    if len(flops) + len(latches) > 1:
        fail(f"{name} has more than one storage group")
    functions = " ".join(pin.attributes.get("function", "") for pin in pins.values())

    # Storage element
    for flop in flops:
        state, inverse = flop.args
        for key in ("clear", "preset"):
            if key in flop.attributes:
                fail(f"{name} has an asynchronous {key}, which is not handled")
        lines += [f"  reg {state};",
                  f"  always @({clock_edge(flop.attributes['clocked_on'])})",
                  f"    {state} <= {expression(flop.attributes['next_state'])};"]
        if re.search(rf"\b{inverse}\b", functions):
            lines.append(f"  wire {inverse} = ~{state};")
    for latch in latches:
        state, inverse = latch.args
        if "data_in" not in latch.attributes or "enable" not in latch.attributes:
            fail(f"{name} has a latch without data_in or enable")
        lines += [f"  reg {state};",
                  "  always_latch",
                  f"    if ({expression(latch.attributes['enable'])})",
                  f"      {state} = {expression(latch.attributes['data_in'])};"]
        if re.search(rf"\b{inverse}\b", functions):
            lines.append(f"  wire {inverse} = ~{state};")
    if gate_kind:
        roles = {}
        for pin_name, pin in pins.items():
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin_name
        if gate_kind != "latch_posedge_precontrol" or set(roles) != {"clock", "enable", "test", "out"}:
            fail(f"{name} is a clock gate of kind {gate_kind} with pins {roles}, which is not handled")

        # Latch the enable while the clock is low, the cell's own latch
        lines += ["  reg enable_latched;",
                  "  always_latch",
                  f"    if (!{roles['clock']})",
                  f"      enable_latched = {roles['enable']} | {roles['test']};",
                  f"  assign {roles['out']} = {roles['clock']} & enable_latched;"]

    if not gate_kind and any(pin.attributes.get("clock_gate_out_pin") == "true" for pin in pins.values()):
        fail(f"{name} has a clock gate output but no clock gating kind")

    # Outputs
    for pin_name, pin in pins.items():
        if pin.attributes.get("direction") != "output" or pin.attributes.get("clock_gate_out_pin") == "true":
            continue
        function = pin.attributes.get("function")
        if function is None:
            fail(f"{name} output {pin_name} has no function")
        lines.append(f"  assign {pin_name} = {expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def netlist_masters(paths):
    """Names of the modules instantiated in the netlists, less those they define."""
    masters = set()
    defined = set()
    for path in paths:
        text = Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        masters.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return masters - defined - {"module", "input", "output", "wire", "assign"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files that model some masters already")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.liberty + args.models:
        if not Path(path).is_file():
            fail(f"{path} not found")

    modelled = set()
    for path in args.models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    wanted = netlist_masters(args.netlist) - modelled
    cells = read_cells(args.liberty, wanted)

    # Cells without pins, such as taps, need only an empty module
    missing = sorted(wanted - set(cells))
    texts = ["// Cell models written from Liberty by scripts/scan_shift_cells.py\n"]
    for name in sorted(cells):
        texts.append(write_cell(name, cells[name]))
    for name in missing:
        if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
            fail(f"no Liberty cell and no model for {name}")
        texts.append(f"module {name} ();\nendmodule\n")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(texts))
    print(f"scan cells: {len(cells)} cells from Liberty, {len(missing)} empty, "
          f"{len(modelled)} from models, written to {args.out}")


if __name__ == "__main__":
    main()
