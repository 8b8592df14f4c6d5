#!/usr/bin/env python3
"""Netlist activity from a simulation's activity file"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(text):
    print(f"power activity: FAIL: {text}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Duration, tick and {instance path below scope: {net: (T0, T1, TC)}} of an activity file."""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale:
        fail(f"{path} has no DURATION or TIMESCALE")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    tick = int(timescale[1]) * units[timescale[2]]
    scope_path = tuple(scope.split("."))

    instances = {}
    path_names = []
    kinds = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                path_names.append(unescape(tokens[index + 2]))
                kinds.append("INSTANCE")
                index += 3
                continue
            if kinds and kinds[-1] == "NET" and keyword != "NET":
                fields = {}
                position = index + 2
                while tokens[position] == "(":
                    fields[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                if tuple(path_names[:len(scope_path)]) == scope_path:
                    below = tuple(path_names[len(scope_path):])
                    instances.setdefault(below, {})[unescape(keyword)] = (
                        fields.get("T0", 0), fields.get("T1", 0), fields.get("TC", 0))
                kinds.append("VALUE")
                index = position
                continue
            kinds.append(keyword)
            index += 2
            continue
        if token == ")":
            kind = kinds.pop() if kinds else None
            if kind == "INSTANCE":
                path_names.pop()
        index += 1
    if not instances:
        fail(f"{path} has no nets below {scope}")
    return int(duration[1]), tick, instances


def read_netlist(path, module):
    """Ports, and each instance with pins as (name, master, output pin)."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {module}")
    body = match[1]
    ports = []
    for msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    instances = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("module", "input", "output", "wire") or not pins.strip():
            continue
        output = "QN" if ".QN(" in pins else "Q"
        instances.append((name.lstrip("\\"), master, output))
    return ports, instances


def write_saif(path, module, duration, tick, ports, instances):
    """A flat activity file: the ports, then each instance of the level with its pins."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{module}")',
             "(DIVIDER / )", f"(TIMESCALE {timescale_text(tick)})", f"(DURATION {duration})",
             f"(INSTANCE {module}", "(NET"]
    for name, (low, high, count) in ports:
        lines.append(f"({escape(name)} (T0 {low}) (T1 {high}) (TX 0) (TC {count}))")
    lines.append(")")

    # The reader takes no divider in a net name and no escape in an instance name, so each instance is
    # written bare below the level
    for name, pins in instances:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\].]*", name):
            fail(f"instance name {name} cannot be written as one word")
        lines += [f"(INSTANCE {name}", "(NET"]
        for pin, (low, high, count) in pins.items():
            lines.append(f"({escape(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {count}))")
        lines += [")", ")"]
    lines += [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")


def from_rtl(nets, registers):
    """Register outputs from the RTL signals of their names; QN holds the complement."""
    found = []
    missing = []
    for name, _, output in registers:
        signal = REGISTER_SUFFIX.sub("", name)
        if signal not in nets:
            missing.append(name)
            continue
        low, high, count = nets[signal]
        if output == "QN":
            low, high = high, low
        found.append((name, {output: (low, high, count)}))
    return found, missing


def timescale_text(tick):
    for unit, size in (("fs", 1e-15), ("ps", 1e-12), ("ns", 1e-9), ("us", 1e-6)):
        for multiplier in (1, 10, 100):
            if abs(tick - multiplier * size) < 1e-3 * size:
                return f"{multiplier} {unit}"
    fail(f"time unit {tick} s is not 1, 10 or 100 of a standard unit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity file of a simulation")
    parser.add_argument("--source", choices=["rtl", "netlist"], required=True,
                        help="what was simulated: the RTL, or the netlist itself")
    parser.add_argument("--scope", required=True, help="dotted instance path of the level in it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-coverage", type=float, default=0.95,
                        help="share of registers (rtl) or instances (netlist) that must be found")
    args = parser.parse_args()

    for path in (args.activity, args.netlist):
        if not Path(path).is_file():
            fail(f"{path} not found")
    duration, tick, activity = read_saif(args.activity, args.scope)
    names, instances = read_netlist(args.netlist, args.module)
    top = activity.get((), {})
    ports = [(port, top[port]) for port in names if port in top]
    seconds = duration * tick
    print(f"power activity: {seconds * 1e9:.1f} ns of {args.source} activity, {len(ports)} of {len(names)} ports found")

    # Registers by their RTL names, or every instance by its own name
    registers = [item for item in instances if item[1].startswith("SDF")]
    if not registers:
        fail(f"{args.netlist} has no scan registers")
    if args.source == "rtl":
        nets = {".".join(path + (net,)): value for path, values in activity.items() for net, value in values.items()}
        found, missing = from_rtl(nets, registers)
        kind = "registers"
        total = len(registers)
    else:
        found = []
        missing = []
        for name, _, _ in instances:
            pins = activity.get((name,))
            if pins is None:
                missing.append(name)
            else:
                found.append((name, pins))
        kind = "instances"
        total = len(instances)

    # Mean toggle rate of the register outputs, the figure to quote beside the power
    outputs = {name: output for name, _, output in registers}
    counts = [pins[outputs[name]][2] for name, pins in found if name in outputs and outputs[name] in pins]
    if counts:
        rate = sum(counts) / len(counts) / seconds
        print(f"power activity: register outputs toggle {rate * 1e-9:.4f} times per ns on average, "
              f"over {len(counts)} registers")

    coverage = 1 - len(missing) / total
    print(f"power activity: {total - len(missing)} of {total} {kind} found ({100 * coverage:.1f}%)")
    for name in missing[:10]:
        print(f"power activity: not found: {name}")
    write_saif(args.out, args.module, duration, tick, ports, found)
    print(f"power activity: {len(ports)} ports and {len(found)} {kind} written to {args.out}")
    if coverage < args.min_coverage:
        fail(f"only {100 * coverage:.1f}% of the {kind} were found, {100 * args.min_coverage:.0f}% needed")


if __name__ == "__main__":
    main()
