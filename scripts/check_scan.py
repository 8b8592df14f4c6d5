#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# target of the specification
MAX_CHAIN_LENGTH = 400
ENABLE_PORT = "scan_en"

failures = []


SPARE_FLOP = re.compile(r"(spare_g\d+)_sdfh\d")


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def stop(text):
    print(f"FAIL {text}")
    print("scan check: FAIL (cannot run)")
    sys.exit(1)


def read_chains(path):
    """Chains in order: number, clock, ports, stated inversions and flops."""
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            words = line.split()
            fields = dict(zip(words[::2], words[1::2]))
            try:
                chains.append({"number": int(fields["chain"]), "clock": fields["clock"], "in": fields["in"],
                               "out": fields["out"], "stated": int(fields["flops"]),
                               "inversions": int(fields["inversions"]), "flops": []})
            except (KeyError, ValueError):
                stop(f"unreadable chain line in {path}: {line}")
        elif line.startswith(" ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            stop(f"unreadable line in {path}: {line}")
    if not chains:
        stop(f"{path} lists no chains")
    return chains


def last_setting(paths, name):
    """The last line that sets a name in the setup files, as the flow reads them in turn."""
    found = None
    for path in paths:
        for match in re.finditer(rf"^set {name} \{{(.*)\}}$", Path(path).read_text(), re.M):
            found = match
    return found


def read_settings(paths):
    """The scan_chains setting: {clock: [chain numbers]}."""
    match = last_setting(paths, "scan_chains")
    if not match:
        stop(f"no scan_chains setting in {' or '.join(paths)}")
    words = re.findall(r"\{[^}]*\}|\S+", match[1])
    return {clock: [int(number) for number in numbers.strip("{}").split()]
            for clock, numbers in zip(words[::2], words[1::2])}


def read_async_ports(paths):
    """The scan_async_ports setting, none where the level has no such line."""
    match = last_setting(paths, "scan_async_ports")
    return match[1].split() if match else []


def read_lefs(paths):
    """Each macro's signal pins and their directions."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match[2], re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin[2]):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
            masters[match[1]] = pins
    return masters


def read_def(path):
    """Components with their masters, and each net's pins as (component, pin), ports as ("PIN", name)."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        stop(f"{path} has no components")
    components = {name.replace("\\", ""): master
                  for name, master in re.findall(r"^\s*- (\S+) (\S+)", section[1], re.M)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        stop(f"{path} has no nets")
    nets = {}
    for entry in section[1].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match[2].split(" + ")[0]
        nets[match[1].replace("\\", "")] = [(component.replace("\\", ""), pin.replace("\\", ""))
                                            for component, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, nets


class Netlist:
    def __init__(self, components, nets, masters, async_ports=()):
        missing = sorted({master for master in components.values() if master not in masters})
        if missing:
            stop(f"no LEF was given for {', '.join(missing[:5])}")
        self.components, self.nets, self.masters = components, nets, masters
        self.async_ports = set(async_ports)
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def direction(self, component, pin):
        return self.masters[self.components[component]].get(pin, "")

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN" or self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def inputs(self, component):
        return [pin for pin, direction in self.masters[self.components[component]].items() if direction == "INPUT"]

    def is_repeater(self, component):
        """A buffer or inverter: one input, one output."""
        pins = self.masters[self.components[component]]
        return list(pins.values()).count("INPUT") == 1 and list(pins.values()).count("OUTPUT") == 1

    def inverts(self, component):
        return self.components[component].startswith("INV")

    def clock_root(self, component):
        """The port behind a register's clock pin, through clock gates, buffers and inverters."""
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = self.inputs(source[0])
            if "CLK" in inputs:
                net = self.net_of.get((source[0], "CLK"))
            elif len(inputs) == 1:
                net = self.net_of.get((source[0], inputs[0]))
            else:
                return None
        return None

    def reach(self, net):
        """Each pin fed from a net through buffers and inverters, with the inverters on the way."""
        reached, todo, seen = {}, [(net, 0)], set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets.get(net, []):
                reached.setdefault((component, pin), inversions)
                if component != "PIN" and self.direction(component, pin) == "INPUT" and self.is_repeater(component):
                    output = next(name for name, kind in self.masters[self.components[component]].items() if kind == "OUTPUT")
                    if (component, output) in self.net_of:
                        todo.append((self.net_of[(component, output)], inversions + self.inverts(component)))
        return reached

    def fanin_async_ports(self, component, pin):
        """The asynchronous ports that drive a pin through buffers and inverters."""
        net = self.net_of.get((component, pin))
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return set()
            if source[0] == "PIN":
                return {source[1]} & self.async_ports
            if not self.is_repeater(source[0]):
                return set()
            net = self.net_of.get((source[0], self.inputs(source[0])[0]))
        return set()

    def fanin_clocks(self, component, pin):
        """The clocks of the registers that feed a pin through logic, and the asynchronous ports behind it."""
        clocks, todo, seen = self.fanin_async_ports(component, pin), [self.net_of.get((component, pin))], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                continue
            if "CLK" in self.masters[self.components[source[0]]]:
                clocks.add(self.clock_root(source[0]))
            else:
                todo.extend(self.net_of.get((source[0], name)) for name in self.inputs(source[0]))
        return clocks


def check_chain(netlist, chain, ports):
    number = chain["number"]
    flops = chain["flops"]

    # length and clock
    report(len(flops) <= MAX_CHAIN_LENGTH, f"length chain {number}", f"{len(flops)} flops, at most {MAX_CHAIN_LENGTH}")
    unknown = [flop for flop in flops if flop not in netlist.components]
    if unknown:
        report(False, f"flops chain {number}", f"{len(unknown)} not in the DEF, such as {unknown[0]}")
        return
    clocks = defaultdict(list)
    for flop in flops:
        clocks[netlist.clock_root(flop)].append(flop)
    others = {clock: names for clock, names in clocks.items() if clock != chain["clock"]}
    report(not others, f"clock chain {number}", f"{len(flops)} flops on {', '.join(sorted(map(str, clocks)))}, stated "
           f"{chain['clock']}" + "".join(f"; {names[0]} on {clock}" for clock, names in others.items()))

    # the last flop drives the port, so it must not be a synchronizer's first stage
    foreign = netlist.fanin_clocks(flops[-1], "D") - {chain["clock"]} if flops else set()
    report(not foreign, f"end chain {number}", f"{flops[-1] if flops else 'no flop'} samples "
           f"{', '.join(sorted(map(str, foreign))) or 'its own clock alone'}")

    # order, from the input port through every flop to the output port
    if chain["in"] not in ports or chain["out"] not in ports:
        report(False, f"ports chain {number}", f"no net on {chain['in']} or {chain['out']}")
        return
    inversions = 0
    source = ports[chain["in"]]
    broken = None
    for flop in flops + [None]:
        target = (flop, "SI") if flop else ("PIN", chain["out"])
        found = netlist.reach(source).get(target)
        if found is None:
            broken = f"{target[0]}/{target[1]} is not fed from net {source}"
            break
        inversions += found
        if flop:
            inversions += 1
            source = netlist.net_of.get((flop, "QN"))
    report(broken is None and len(flops) == chain["stated"], f"order chain {number}",
           broken or f"{chain['in']} through {len(flops)} flops to {chain['out']}")
    # Compare the polarity, which is what a tester needs. Timing repair after stitching may put an inverter pair on
    # a scan path, so the count can grow by an even number.
    if broken is None:
        extra = inversions - chain["inversions"]
        report(extra % 2 == 0, f"inversions chain {number}",
               f"{inversions} on the way, {chain['inversions']} stated" +
               (f", {extra // 2} inverter pairs more, same polarity" if extra and extra % 2 == 0 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", required=True, help="setup files, later ones over earlier ones")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.chains, args.def_file, *args.settings, *args.lef]:
        if not Path(path).is_file():
            stop(f"missing {path}")

    print(f"scan check: {args.chains} against {args.def_file}")
    chains = read_chains(args.chains)
    planned = read_settings(args.settings)
    async_ports = read_async_ports(args.settings)
    netlist = Netlist(*read_def(args.def_file), read_lefs(args.lef), async_ports)
    ports = {pin: net for net, pins in netlist.nets.items() for component, pin in pins if component == "PIN"}

    # asynchronous ports, each a clock of its own at a chain's end
    absent = [port for port in async_ports if port not in ports]
    report(not absent, "asynchronous ports", (", ".join(async_ports) or f"none named in {' or '.join(args.settings)}")
           + (f"; not in the DEF: {', '.join(absent)}" if absent else ""))

    # chains as planned, one clock each
    stated = defaultdict(list)
    for chain in chains:
        stated[chain["clock"]].append(chain["number"])
    report(dict(stated) == planned, "chains", ", ".join(f"{numbers} on {clock}" for clock, numbers in stated.items())
           + f"; planned {', '.join(f'{numbers} on {clock}' for clock, numbers in planned.items())}")
    for chain in chains:
        check_chain(netlist, chain, ports)

    # every scan flop in one chain, every enable from the port
    listed = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [name for name, master in netlist.components.items() if {"SI", "SE"} <= netlist.masters[master].keys()]

    # spare flops stay out of the chains, every input tied low by their own group
    pin_nets = {(component, pin): net for net, pins in netlist.nets.items() for component, pin in pins}
    spares = sorted(name for name in scan_flops if SPARE_FLOP.fullmatch(name))
    loose = [flop for flop in spares if flop in listed or any(
        pin_nets.get((flop, pin)) != f"{SPARE_FLOP.fullmatch(flop)[1]}_lo" for pin in ("CLK", "D", "SI", "SE"))]
    if spares:
        report(not loose, "spare flops", f"{len(spares) - len(loose)} of {len(spares)} in no chain, every input on "
               "their group's low tie" + (f", not {loose[0]}" if loose else ""))
    scan_flops = [name for name in scan_flops if name not in spares]
    twice = len(listed) - len(set(listed))
    left = sorted(set(scan_flops) - set(listed))
    report(not twice and not left, "coverage", f"{len(set(listed))} of {len(scan_flops)} scan flops in chains"
           + (f", {twice} listed twice" if twice else "") + (f", not {left[0]}" if left else ""))
    enabled = netlist.reach(ports[ENABLE_PORT]) if ENABLE_PORT in ports else {}
    apart = [flop for flop in scan_flops if (flop, "SE") not in enabled]
    report(not apart, "enable", f"{len(scan_flops) - len(apart)} of {len(scan_flops)} SE pins fed from {ENABLE_PORT}"
           + (f", not {apart[0]}" if apart else ""))

    print(f"scan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
