#!/usr/bin/env python3
"""Spare cell check test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_spares import read_group, read_lefs

CHECK = Path(__file__).with_name("check_spares.py")
UNITS = 1000
ROW_X, ROW_Y, ROW_HEIGHT, SITE = 1080, 1080, 270, 54
ROW_COUNT, ROW_SITES = 140, 1200
REGISTER = "SDFHx1_ASAP7_75t_R"
BLOCK = "fakeregfile_128x64"
HALO = (2.16, 0.54)
GROUP_ROW = 68
GROUP_STARTS = (14.04, 36.0, 55.98)
REGISTER_XS = (14.0, 30.0, 46.0, 62.0)
REGISTER_ROWS = (3, 70, 133)
RING_X = 27.0
TAKEN = ("spare_g01_nand2", "spare_g01_inv0")


def site_x(x_um):
    return ROW_X + round((x_um * UNITS - ROW_X) / SITE) * SITE


def row_y(row):
    return ROW_Y + row * ROW_HEIGHT


def row_orient(row):
    return "N" if row % 2 == 0 else "FS"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def fixture(group, macros):
    """A small layout: one block at the west edge, a grid of registers, two ring registers and three spare groups."""
    components = [f"- u_regfile {BLOCK} + FIXED ( {ROW_X} {row_y(8)} ) N"]
    nets = {"clk": [("PIN", "clk")], "scan_enable": [("PIN", "scan_enable")], "scan_in": [("PIN", "scan_in")]}

    # registers in a chain
    registers = [f"reg_{index}" for index in range(len(REGISTER_XS) * len(REGISTER_ROWS))]
    places = [(site_x(x), row) for row in REGISTER_ROWS for x in REGISTER_XS]
    registers += ["u_ring.state[0]", "u_ring.state[1]"]
    places += [(site_x(RING_X), GROUP_ROW), (site_x(RING_X), GROUP_ROW + 1)]
    for index, (name, (x, row)) in enumerate(zip(registers, places)):
        components.append(f"- {escaped(name)} {REGISTER} + PLACED ( {x} {row_y(row)} ) {row_orient(row)}")
        nets["clk"].append((name, "CLK"))
        nets["scan_enable"].append((name, "SE"))
        nets["scan_in"].append((name, "SI"))
        if index:
            nets[f"d_{index}"] = [(registers[index - 1], "QN"), (name, "D")]
        else:
            nets["d_0"] = [("PIN", "data_in"), (name, "D")]

    # spare groups, each over two rows
    for number, start in enumerate(GROUP_STARTS):
        ties = {"hi": [], "lo": []}
        x, row = site_x(start), GROUP_ROW
        for position, (kind, entry) in enumerate(group.items()):
            if position == 8:
                x, row = site_x(start), GROUP_ROW + 1
            name = f"spare_g{number:02d}_{kind}"
            master = macros[entry["master"]]
            components.append(f"- {name} {entry['master']} + SOURCE DIST + FIXED ( {x} {row_y(row)} ) {row_orient(row)}")
            x += round(master["width"] * UNITS)
            for pin, direction in master["pins"].items():
                if kind in ("tiehi", "tielo"):
                    ties[kind[3:]].insert(0, (name, pin))
                elif direction == "INPUT":
                    ties[entry["tie"]].append((name, pin))
        for tie, connections in ties.items():
            nets[f"spare_g{number:02d}_{tie}"] = connections

    width = ROW_X * 2 + ROW_SITES * SITE
    height = ROW_Y * 2 + ROW_COUNT * ROW_HEIGHT
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_fixture ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    lines += [f"ROW ROW_{row} asap7sc7p5t {ROW_X} {row_y(row)} {row_orient(row)} DO {ROW_SITES} BY 1 STEP {SITE} 0 ;"
              for row in range(ROW_COUNT)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    {component} ;" for component in components]
    lines += ["END COMPONENTS", "PINS 4 ;"]
    for pin, direction in (("clk", "INPUT"), ("scan_enable", "INPUT"), ("scan_in", "INPUT"), ("data_in", "INPUT")):
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [net_line(name, connections) for name, connections in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def net_line(name, connections):
    return f"    - {escaped(name)} " + " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in connections) \
        + " + USE SIGNAL ;"


def net_match(text, net):
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    match = re.compile(rf"^    - {re.escape(net)} (\(.*) \+ USE SIGNAL ;$", re.M).search(text, start)
    if not match:
        sys.exit(f"spare test: no net {net} in the fixture")
    return match


def detach(text, net, instance, pin):
    match = net_match(text, net)
    connection = f"( {instance} {pin} )"
    if connection not in match[1]:
        sys.exit(f"spare test: {instance} {pin} is not on {net}")
    kept = " ".join(match[1].replace(connection, "").split())
    return text[:match.start(1)] + kept + text[match.end(1):]


def attach(text, net, instance, pin):
    match = net_match(text, net)
    return text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


def rewire(text, instance, pin, old, new):
    return attach(detach(text, old, instance, pin), new, instance, pin)


def add_net(text, name, connections):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M)[1])
    text = text.replace(f"NETS {count} ;", f"NETS {count + 1} ;")
    return text.replace("END NETS", net_line(name, connections) + "\nEND NETS")


def drop_net(text, name):
    match = net_match(text, name)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M)[1])
    text = text[:match.start()] + text[match.end() + 1:]
    return text.replace(f"NETS {count} ;", f"NETS {count - 1} ;")


def component_match(text, name):
    match = re.search(rf"^    - {re.escape(name)} (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$", text, re.M)
    if not match:
        sys.exit(f"spare test: no placed {name} in the fixture")
    return match


def drop_component(text, name):
    match = component_match(text, name)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
    text = text[:match.start()] + text[match.end() + 1:]
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")
    for net in re.findall(rf"^    - (\S+) .*\( {re.escape(name)} \w+ \)", text, re.M):
        for pin in re.findall(rf"\( {re.escape(name)} (\w+) \)", net_match(text, net)[1]):
            text = detach(text, net, name, pin)
    return text


def drop_group(text, number):
    text = drop_net(drop_net(text, f"spare_g{number}_hi"), f"spare_g{number}_lo")
    for name in re.findall(rf"^    - (spare_g{number}_\w+) \S+ \+", text, re.M):
        text = drop_component(text, name)
    return text


def move_component(text, name, dx, dy):
    match = component_match(text, name)
    x, y = int(match[3]) + dx, int(match[4]) + dy
    return text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]


def place_at(text, name, x, row):
    match = component_match(text, name)
    return text[:match.start(3)] + f"{x} {row_y(row)} ) {row_orient(row)}" + text[match.end(5):]


def set_status(text, name, status):
    match = component_match(text, name)
    return text[:match.start(2)] + status + text[match.end(2):]


def set_master(text, name, master):
    match = component_match(text, name)
    return text[:match.start(1)] + master + text[match.end(1):]


def rename(text, old, new):
    return re.sub(rf"(?<=[ (]){re.escape(old)}(?= )", new, text)


def eco_layout(base):
    """ECO 2 in small: a NAND2 and an inverter of group 01 put between d_0 and the SE pin of reg_5."""
    text = rewire(base, "spare_g01_nand2", "A", "spare_g01_hi", "d_0")
    text = detach(text, "spare_g01_lo", "spare_g01_inv0", "A")
    text = add_net(text, "eco2_n0", [("spare_g01_nand2", "Y"), ("spare_g01_inv0", "A")])
    text = detach(text, "scan_enable", "reg_5", "SE")
    return add_net(text, "eco2_n1", [("spare_g01_inv0", "Y"), ("reg_5", "SE")])


def run(mode, def_file, options):
    command = [sys.executable, str(CHECK), mode, str(def_file), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEFs and the block's LEF")
    parser.add_argument("--group", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    group = read_group(args.group)
    macros = read_lefs(args.lef)
    good = fixture(group, macros)
    eco = eco_layout(good)
    (work / "base.def").write_text(good)
    (work / "eco.def").write_text(eco)
    (work / "taken.txt").write_text("\n".join(TAKEN) + "\n")
    broken = Path(args.group).read_text().replace("{tielo ", "{tielo {", 1)
    (work / "group_open.tcl").write_text(broken)
    (work / "settings.tcl").write_text(f"set macro_halo_x {HALO[0]}\nset macro_halo_y {HALO[1]}\n")
    print(f"spare test: fixture of {len(GROUP_STARTS)} groups and "
          f"{len(REGISTER_XS) * len(REGISTER_ROWS) + 2} registers in {work}")

    block_x = ROW_X + round(macros[BLOCK]["width"] * UNITS)
    common = ["--lef", *args.lef, "--group", args.group]
    settings = common + ["--settings", str(work / "settings.tcl")]
    base = settings + ["--groups", "2", "3"]
    top = base + ["--ring", "u_ring.", "--max-area", "10"]
    cases = [
        ("base", "good layout", good, base, None),
        ("base", "good layout, halo given", good, common + ["--halo", *map(str, HALO), "--groups", "3", "3"], None),
        ("base", "good layout as a top", good, top, None),
        ("base", "a spare removed", drop_component(good, "spare_g01_xor2"), base, "groups complete"),
        ("base", "a spare on the wrong master", set_master(good, "spare_g00_buf", "BUFx2_ASAP7_75t_R"), base,
         "groups complete"),
        ("base", "a spare moved off the site grid", move_component(good, "spare_g02_inv1", SITE // 2, 0), base,
         "row sites"),
        ("base", "a spare moved between rows", move_component(good, "spare_g02_inv1", 0, ROW_HEIGHT // 2), base,
         "row sites"),
        ("base", "a spare moved into the block's halo", place_at(good, "spare_g00_nand3", site_x(block_x / UNITS + 0.1), 40),
         base, "halos"),
        ("base", "a spare moved out of the core", move_component(good, "spare_g02_buf", 0, -ROW_Y * 70), base, "core"),
        ("base", "a spare only placed", set_status(good, "spare_g01_sdfh0", "PLACED"), base, "fixed"),
        ("base", "an input untied", detach(good, "spare_g00_hi", "spare_g00_aoi22", "B2"), base, "ties"),
        ("base", "an input on another group's tie net",
         rewire(good, "spare_g02_nor2", "A", "spare_g02_lo", "spare_g01_lo"), base, "ties"),
        ("base", "an input on the wrong tie", rewire(good, "spare_g00_nand2", "A", "spare_g00_hi", "spare_g00_lo"),
         base, "ties"),
        ("base", "an output connected", add_net(good, "stray", [("spare_g01_nor3", "Y"), ("reg_2", "SE")]), base,
         "outputs"),
        ("base", "a register on a tie net", rewire(good, "reg_4", "SE", "scan_enable", "spare_g02_lo"), base,
         "tie nets"),
        ("base", "a group missing", drop_group(good, "02"), base, "30 um rule"),
        ("base", "a ring register with one group in reach", drop_group(drop_group(good, "02"), "01"),
         settings + ["--groups", "1", "3", "--ring", "u_ring."], "ring reach"),
        ("base", "more groups than allowed", good, settings + ["--groups", "1", "2"], "group count"),
        ("base", "more area than allowed", good, base + ["--max-area", "7"], "area"),
        ("base", "a spare named off the convention", rename(good, "spare_g00_inv1", "spare_g0_inv1"), base, "names"),
        ("base", "a DEF cut short", good[:len(good) // 2], base, "cannot run"),
        ("base", "no group file", good, [option if option != args.group else str(work / "none.tcl")
                                         for option in base], "cannot run"),
        ("base", "a group file with a brace left open", good,
         [option if option != args.group else str(work / "group_open.tcl") for option in base], "cannot run"),
    ]

    # ECO 2's top against the base
    listed = work / "taken.txt"
    eco_options = common + ["--base", str(work / "base.def"), "--taken", str(listed)]
    cases += [
        ("eco", "good ECO", eco, eco_options, None),
        ("eco", "a taken spare still tied", eco, "spare_g00_buf", "taken"),
        ("eco", "an untaken spare rewired", rewire(eco, "spare_g02_xor2", "A", "spare_g02_lo", "d_1"), eco_options,
         "free"),
        ("eco", "an untaken spare on another tie net", rewire(eco, "spare_g02_xor2", "A", "spare_g02_lo", "spare_g01_lo"),
         eco_options, "unchanged"),
        ("eco", "a spare moved", move_component(eco, "spare_g00_sdfh1", 10 * SITE, 0), eco_options, "places"),
        ("eco", "a spare removed", drop_component(eco, "spare_g02_oa22"), eco_options, "present"),
        ("eco", "a taken spare's output unloaded", drop_net(eco, "eco2_n1"), eco_options, "taken"),
        ("eco", "a list naming a register", eco, "reg_3", "taken list"),
        ("eco", "a tie cell taken for a constant", rewire(eco, "reg_9", "SE", "scan_enable", "spare_g02_hi"),
         "spare_g02_tiehi", None),
        ("eco", "a tie cell taken and given no load", eco, "spare_g02_tiehi", "taken"),
        ("eco", "no base", eco, [option if not option.endswith("base.def") else str(work / "none.def")
                                 for option in eco_options], "cannot run"),
    ]

    passed = failed = 0
    for number, (mode, name, text, options, expected) in enumerate(cases):
        def_file = work / f"case{number}.def"
        def_file.write_text(text)
        if isinstance(options, str):
            extra = work / f"case{number}_taken.txt"
            extra.write_text("\n".join(TAKEN + (options,)) + "\n")
            options = [option if option != str(listed) else str(extra) for option in eco_options]
        code, output = run(mode, def_file, options)
        if expected is None:
            good_case = code == 0 and "SPARES FAIL" not in output
            seen = "passes" if good_case else f"exit {code}"
        else:
            lines = [line for line in output.splitlines() if line.startswith(f"SPARES FAIL {expected}")]
            good_case = code == 1 and bool(lines)
            seen = lines[0] if lines else f"exit {code}, no 'SPARES FAIL {expected}'"
        print(f"{'ok ' if good_case else 'BAD'} {mode}: {name}: {seen}")
        passed += good_case
        failed += not good_case
        if not good_case:
            print(output)
    print(f"spare test: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
