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


def read_planned(paths):
    """The scan_chains setting of a level's layout settings, later files over earlier ones: {port index: clock}."""
    found = None
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} not found")
        for match in re.finditer(r"^set scan_chains \{(.*)\}$", Path(path).read_text(), re.M):
            found = match[1]
    if found is None:
        fail(f"no scan_chains setting in {' or '.join(paths)}")
    words = re.findall(r"\{[^}]*\}|\S+", found)
    return {int(number): clock for clock, numbers in zip(words[::2], words[1::2])
            for number in numbers.strip("{}").split()}


def check_planned(chains, planned, label, settings):
    """The chains of a chain list are on the ports and clocks that the level's settings give."""
    listed = {index: chain[0] for index, chain in chains.items()}
    if listed != planned:
        wrong = sorted(index for index in set(listed) | set(planned) if listed.get(index) != planned.get(index))
        fail(f"{label} has {len(listed)} chains and the settings ({' then '.join(settings)}) give {len(planned)}; "
             f"ports that differ: " + ", ".join(f"{index} ({listed.get(index, 'none')} against "
                                                f"{planned.get(index, 'none')})" for index in wrong[:5]))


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
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the level's layout settings, later files over earlier ones")
    parser.add_argument("--block-chains", help="chains of a block whose copies pass straight to the level's scan ports")
    parser.add_argument("--block-copies", type=int, default=0, help="copies of the block, in the order of their ports")
    parser.add_argument("--block-settings", nargs="*", default=[], help="the block's layout settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + ([args.block_chains] if args.block_chains else []):
        if not Path(path).is_file():
            fail(f"{path} not found")
    if bool(args.block_chains) != bool(args.block_copies) or bool(args.block_chains) != bool(args.block_settings):
        fail("give --block-chains, --block-copies and --block-settings together")

    ports = read_ports(args.netlist, args.level)
    names = {name: (direction, width) for direction, width, name in ports}
    for name in DRIVEN | {"scan_out"}:
        if name not in names:
            fail(f"{args.level} has no port {name}")
    count = names["scan_in"][1]
    if names["scan_out"][1] != count:
        fail("scan_in and scan_out differ in width")

    # Chains of the level, then of each copy of its block after the chains of the copies before it
    chains = read_chains(args.chains)
    check_planned(chains, read_planned(args.settings), args.chains, args.settings)
    if args.block_chains:
        planned = read_planned(args.block_settings)
        block = read_chains(args.block_chains)
        check_planned(block, planned, args.block_chains, args.block_settings)
        print(f"scan setup: {len(planned)} chains a block from {' then '.join(args.block_settings)}, "
              f"{args.block_copies} copies")
        for copy in range(args.block_copies):
            for index, chain in read_chains(args.block_chains, copy * len(planned)).items():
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
