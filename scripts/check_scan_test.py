#!/usr/bin/env python3
"""Scan chain check test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_scan.py")
SETTINGS = "flow/kse_partition/setup.tcl"
SYNCHRONIZER = "u_enable_sync.stage[0]$_DFF_P_"
ASYNC_PORT = "rst_n"


def split_chains(text):
    """The header lines and each chain's lines, its own line first."""
    blocks = re.split(r"^(?=chain )", text, flags=re.M)
    return blocks[0], blocks[1:]


def join_chains(header, chains):
    return header + "".join(chains)


def set_count(block, count):
    return re.sub(r"flops \d+ inversions \d+", f"flops {count} inversions {count}", block, count=1)


def state_inversions(text, change):
    return re.sub(r"(chain 0 .* inversions )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + change),
                  text, count=1)


def merge_first_two(text):
    """Chain 1's flops appended to chain 0, and chain 1 dropped."""
    header, chains = split_chains(text)
    first, second = chains[0].splitlines(keepends=True), chains[1].splitlines(keepends=True)
    merged = set_count("".join(first[:1]), len(first) + len(second) - 2) + "".join(first[1:] + second[1:])
    return join_chains(header, [merged] + chains[2:])


def move_ring_flop(text):
    """The first flop of the first ring chain moved to the end of chain 0."""
    header, chains = split_chains(text)
    ring = next(index for index, block in enumerate(chains) if " clock ring_clk " in block.splitlines()[0])
    ring_lines = chains[ring].splitlines(keepends=True)
    moved = ring_lines.pop(1)
    core_lines = chains[0].splitlines(keepends=True)
    chains[0] = set_count(core_lines[0], len(core_lines)) + "".join(core_lines[1:]) + moved
    chains[ring] = set_count(ring_lines[0], len(ring_lines) - 1) + "".join(ring_lines[1:])
    return join_chains(header, chains)


def end_on_synchronizer(text, first_stage):
    """Chain 0 with a synchronizer's first stage moved to its end."""
    header, chains = split_chains(text)
    for index, block in enumerate(chains):
        lines = block.splitlines(keepends=True)
        found = [line for line in lines[1:] if line.strip() == first_stage]
        if found:
            lines.remove(found[0])
            chains[index] = set_count(lines[0], len(lines) - 1) + "".join(lines[1:])
            break
    else:
        sys.exit(f"test: {first_stage} is in no chain")
    lines = chains[0].splitlines(keepends=True)
    chains[0] = set_count(lines[0], len(lines)) + "".join(lines[1:]) + f"  {first_stage}\n"
    return join_chains(header, chains)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def reclock_flop(chains_text, def_text):
    """The DEF with the first flop of chain 0 moved onto a leaf net of the ring clock's tree."""
    _, chains = split_chains(chains_text)
    core_flop = chains[0].splitlines()[1].strip()
    ring = next(block for block in chains if " clock ring_clk " in block.splitlines()[0])
    ring_flop = ring.splitlines()[1].strip()
    core_pin = f"( {escaped(core_flop)} CLK )"
    ring_pin = f"( {escaped(ring_flop)} CLK )"
    if core_pin not in def_text or ring_pin not in def_text:
        sys.exit(f"test: no clock pin of {core_flop} or {ring_flop} in the DEF")
    return def_text.replace(core_pin, "", 1).replace(ring_pin, f"{ring_pin} {core_pin}", 1)


def sample_port(chains_text, def_text, port):
    """The DEF with the last flop of chain 0 taking its D pin straight from a port's net."""
    _, chains = split_chains(chains_text)
    flop = chains[0].splitlines()[-1].strip()
    data_pin = f"( {escaped(flop)} D )"
    port_pin = f"( PIN {port} )"
    if data_pin not in def_text or port_pin not in def_text:
        sys.exit(f"test: no D pin of {flop} or no net on {port} in the DEF")
    return def_text.replace(data_pin, "", 1).replace(port_pin, f"{port_pin} {data_pin}", 1)


def untie_spare_flop(def_text):
    """The DEF with the first spare flop's scan enable moved from its tie to the scan enable port's net."""
    match = re.search(r"\( (spare_g\d+_sdfh\d) SE \)", def_text)
    if not match or "( PIN scan_en )" not in def_text:
        sys.exit("test: no spare flop or no scan_en net in the DEF")
    pin = match[0]
    return def_text.replace(pin, "", 1).replace("( PIN scan_en )", f"( PIN scan_en ) {pin}", 1)


def name_async_ports(settings_text, ports):
    """The settings with the given ports named asynchronous."""
    return settings_text + f"set scan_async_ports {{{' '.join(ports)}}}\n"


def run(chains, def_file, settings, lefs):
    command = [sys.executable, str(CHECK), str(chains), str(def_file), "--settings", *map(str, settings), "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = Path(args.chains).read_text()
    design = Path(args.def_file).read_text()
    settings = Path(SETTINGS).read_text()
    cases = [
        ("stitched partition", chains, design, settings, None),
        ("chains 0 and 1 as one chain", merge_first_two(chains), design, settings, "length chain 0"),
        ("a ring clock flop in chain 0", move_ring_flop(chains), design, settings, "clock chain 0"),
        ("a chain 0 flop clocked by the ring clock", chains, reclock_flop(chains, design), settings, "clock chain 0"),
        ("chain 0 ending on a synchronizer's first stage", end_on_synchronizer(chains, SYNCHRONIZER), design,
         settings, "end chain 0"),
        (f"chain 0 ending on a flop that samples {ASYNC_PORT}, named asynchronous", chains,
         sample_port(chains, design, ASYNC_PORT), name_async_ports(settings, [ASYNC_PORT]), "end chain 0"),
        ("an asynchronous port that is not in the DEF", chains, design, name_async_ports(settings, ["test_rst_n"]),
         "asynchronous ports"),
        ("no DEF", chains, None, settings, "missing"),
        ("chain 0 stating two inversions more, the same polarity", state_inversions(chains, 2), design, settings, None),
        ("chain 0 stating one inversion more", state_inversions(chains, 1), design, settings, "inversions chain 0"),
    ]

    # spare flops, where the layout holds them
    if re.search(r"- spare_g\d+_sdfh\d ", design):
        cases.append(("a spare flop's scan enable on scan_en", chains, untie_spare_flop(design), settings, "spare flops"))

    # a speed grade's settings, read after the level's setup
    cases += [
        ("stitched partition with an empty grade's settings", chains, design, settings, None,
         "# Partition settings of a speed grade\n"),
        ("a grade that plans the core chains without chain 8", chains, design, settings, "chains",
         "set scan_chains {clk {0 1 2 3 4 5 6 7} ring_clk {9 10}}\n"),
    ]

    passed = failed = 0
    for number, (name, chains_text, def_text, settings_text, expected, *grade) in enumerate(cases):
        chains_file = work / f"case{number}.txt"
        def_file = work / f"case{number}.def"
        settings_file = work / f"case{number}.tcl"
        chains_file.write_text(chains_text)
        settings_file.write_text(settings_text)
        settings_files = [settings_file]
        for text in grade:
            settings_files.append(work / f"case{number}_grade.tcl")
            settings_files[-1].write_text(text)
        def_file.unlink(missing_ok=True)
        if def_text is not None:
            def_file.write_text(def_text)
        print(f"test: {name}")
        code, output = run(chains_file, def_file, settings_files, args.lef)
        if expected is None:
            good = code == 0
            seen = "passes" if good else "fails"
        else:
            lines = [line for line in output.splitlines() if line.startswith(f"FAIL {expected}")]
            good = code == 1 and bool(lines)
            seen = lines[0] if lines else f"exit {code}, no 'FAIL {expected}'"
        print(f"{'ok  ' if good else 'BAD '} {name}: {seen}")
        passed += good
        failed += not good
        if not good:
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
