#!/usr/bin/env python3
"""Scan shift wrapper and chain table"""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["clk", "ring_clk"]
DRIVEN = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in"}


def fail(text):
    print(f"scan setup: FAIL: {text}")
    sys.exit(1)


def read_chains(path, offset=0):
    """Chains as {scan port index: (clock, length, inversions, label)}."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            words = line.split()
            fields = dict(zip(words[::2], words[1::2]))
            try:
                port_in = int(re.fullmatch(r"scan_in\[(\d+)\]", fields["in"])[1])
                port_out = int(re.fullmatch(r"scan_out\[(\d+)\]", fields["out"])[1])
                clock = fields["clock"]
                length = int(fields["flops"])
                inversions = int(fields["inversions"])
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable chain line in {path}: {line}")
            if port_in != port_out:
                fail(f"chain {fields['chain']} in {path} enters at scan_in[{port_in}] and leaves at scan_out[{port_out}]")
            if clock not in CLOCKS:
                fail(f"chain {fields['chain']} in {path} is on clock {clock}")
            current = port_in + offset
            if current in chains:
                fail(f"scan port {current} has two chains")
            chains[current] = [clock, length, inversions, f"{path} chain {fields['chain']}", 0]
        elif line.startswith(" ") and current is not None:
            chains[current][4] += 1
        else:
            fail(f"unreadable line in {path}: {line}")
    for index, (clock, length, inversions, label, listed) in chains.items():
        if listed != length:
            fail(f"{label} states {length} flops and lists {listed}")
    return {index: chain[:4] for index, chain in chains.items()}


def read_ports(netlist, module):
    """Ports of the module as [(direction, width or None, name)]."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} has no module {module}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                match[2], re.M):
        width = int(msb) - int(lsb) + 1 if msb else None
        ports.append((direction, width, name))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains", nargs="*", default=[], metavar="FILE:OFFSET",
                        help="chains of a block passed straight to the level's scan ports from OFFSET")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + [item.rsplit(":", 1)[0] for item in args.block_chains]:
        if not Path(path).is_file():
            fail(f"{path} not found")

    ports = read_ports(args.netlist, args.level)
    names = {name: (direction, width) for direction, width, name in ports}
    for name in DRIVEN | {"scan_out"}:
        if name not in names:
            fail(f"{args.level} has no port {name}")
    count = names["scan_in"][1]
    if names["scan_out"][1] != count:
        fail("scan_in and scan_out differ in width")

    # Chains of the level, then of its blocks where the level lists none
    chains = read_chains(args.chains)
    for item in args.block_chains:
        path, offset = item.rsplit(":", 1)
        for index, chain in read_chains(path, int(offset)).items():
            chains.setdefault(index, chain)
    missing = [index for index in range(count) if index not in chains]
    extra = [index for index in chains if index >= count]
    if missing or extra:
        fail(f"scan ports without a chain: {missing}, chains without a port: {extra}")

    # Wrapper with the functional inputs held at 0
    connections = []
    for direction, width, name in ports:
        if name in DRIVEN or name == "scan_out":
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_dut.sv").write_text(
        "// Scan shift wrapper, written by scripts/scan_shift_setup.py\n\n"
        "module scan_shift_dut (\n"
        "  input  wire clk,\n  input  wire ring_clk,\n  input  wire rst_n,\n  input  wire ring_rst_n,\n"
        "  input  wire scan_en,\n  input  wire scan_mode,\n"
        f"  input  wire [{count - 1}:0] scan_in,\n  output wire [{count - 1}:0] scan_out\n);\n\n"
        f"  {args.level} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    # Table of length and inversion parity, one chain a line
    with open(out / "chains.hex", "w") as table:
        for index in range(count):
            clock, length, inversions, label = chains[index]
            table.write(f"{length:x} {inversions % 2:x}\n")
    longest = max(chain[1] for chain in chains.values())
    print(f"scan setup: {count} chains of up to {longest} flops, table in {out / 'chains.hex'}")
    (out / "chains.count").write_text(f"{count}\n")


if __name__ == "__main__":
    main()
