#!/usr/bin/env python3
"""Floorplan check test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")

# One spare group as the flow inserts it, kinds and cells, 2.42 um2 in LVT
SPARE_GROUP = [("sdfh0", "SDFHx1"), ("sdfh1", "SDFHx1"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("nand3", "NAND3x1"),
               ("nor3", "NOR3x1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("ao22", "AO22x1"), ("xor2", "XOR2x1"),
               ("xnor2", "XNOR2x1"), ("oa22", "OA22x2"), ("inv0", "INVx2"), ("inv1", "INVx2"), ("buf", "BUFx2"),
               ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]


def component_line(text, master, index=0):
    lines = re.findall(rf"^ *- \S+ {master} \+ \w+ \( -?\d+ -?\d+ \) \w+ ;$", text, re.M)
    if len(lines) <= index:
        sys.exit(f"test: no placed {master} in the DEF")
    return sorted(lines)[index]


def move_component(text, master, index, dx, dy):
    line = component_line(text, master, index)
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
    return text.replace(line, line.replace(f"( {x} {y} )", f"( {x + dx} {y + dy} )"))


def turn_component(text, master, index, orientation):
    line = component_line(text, master, index)
    return text.replace(line, re.sub(r"\) \w+ ;$", f") {orientation} ;", line))


def move_pin(text, name, edge):
    """Put a pin on another edge of the die, keeping its shape."""
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    match = re.search(rf"(- {re.escape(name)} \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
    if not match:
        sys.exit(f"test: no pin {name} in the DEF")
    x, y = {"north": ((die[0] + die[2]) // 2, die[3]), "south": ((die[0] + die[2]) // 2, die[1])}[edge]
    return text[:match.start()] + f"{match[1]}{x} {y}{match[4]}" + text[match.end():]


def drop_cells(text, share):
    """Leave out every n-th placed or unplaced standard cell, as if the netlist had shrunk."""
    lines = text.split("\n")
    step = round(1 / share)
    kept, seen = [], 0
    for line in lines:
        if re.match(r"^ *- \S+ (?!TAPCELL|fake|kse_)\S+ ", line) and line.rstrip().endswith(";"):
            seen += 1
            if seen % step == 0:
                continue
        kept.append(line)
    return "\n".join(kept)


def add_spares(text, groups):
    """Add spare groups as the flow places them after global placement, fixed along the lowest rows."""
    match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    row = re.search(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) ", text, re.M)
    left, y, sites, step = (int(value) for value in row.groups())
    x = left
    lines = []
    for group in range(groups):
        for kind, cell in SPARE_GROUP:
            lines.append(f"    - spare_g{group:02d}_{kind} {cell}_ASAP7_75t_L + FIXED ( {x} {y} ) N ;")
            x += 10 * step
            if x > left + (sites - 10) * step:
                x, y = left, y + 270
    count = int(match[1]) + len(lines)
    return text[:match.start()] + f"COMPONENTS {count} ;\n" + "\n".join(lines) + text[match.end():]


def resize_die(text, dx, dy):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    lx, ly, ux, uy = (int(value) for value in match.groups())
    return text.replace(match[0], f"DIEAREA ( {lx} {ly} ) ( {ux + dx} {uy + dy} )")


def run(level, def_file, settings, lefs, floorplan):
    command = [sys.executable, str(CHECK), level, str(def_file), "--settings", *settings, "--lef", *lefs,
               "--floorplan", str(floorplan)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    flow = Path(args.flow_dir)
    work = flow / "check_test"
    work.mkdir(parents=True, exist_ok=True)

    partition = (flow / "kse_partition" / "place.def").read_text()
    floorplan = (flow / "kse_partition" / "floorplan.def").read_text()
    (work / "floorplan.def").write_text(floorplan)
    (work / "floorplan_small.def").write_text(drop_cells(floorplan, 0.05))
    top = (flow / "assens_kse" / "place.def").read_text()
    accumulator, partition_block, buffer = "fakeregfile_128x64", "kse_partition", "fakeram7_2048x39"
    cases = [
        ("kse_partition", "placed partition", partition, None),
        ("kse_partition", "accumulator off the west edge", move_component(partition, accumulator, 0, 5000, 0), "west edge"),
        ("kse_partition", "accumulator pins facing west", turn_component(partition, accumulator, 1, "N"), "orientation"),
        ("kse_partition", "grp_valid on the north edge", move_pin(partition, "grp_valid", "north"), "pin side"),
        ("kse_partition", "die 1.08 um wider than the frozen outline", resize_die(partition, 1080, 0), "outline"),
        ("kse_partition", "netlist 5 % smaller in the frozen outline", partition, "utilization"),
        ("assens_kse", "placed top", top, None),
        ("assens_kse", "north-east partition not mirrored", turn_component(top, partition_block, 2, "N"), "orientation"),
        ("assens_kse", "south-west partition 4 um lower", move_component(top, partition_block, 0, 0, -4000), "channel"),
        ("assens_kse", "west buffer not mirrored", turn_component(top, buffer, 0, "N"), "buffer"),
        ("assens_kse", "s_ct_tvalid on the south edge", move_pin(top, "s_ct_tvalid", "south"), "pin sides"),
        ("assens_kse", "south-east partition 1 um lower", move_component(top, partition_block, 3, 0, -1000),
         "frozen place"),
        ("assens_kse", "die 2.16 um taller than the frozen outline", resize_die(top, 0, 2160), "outline"),
        ("assens_kse", "die 32.4 um shorter, a core under the buffers", resize_die(top, 0, -32400), "core height"),
    ]

    cases.append(("kse_partition", "missing DEF", None, "missing"))

    # a speed grade's settings, read after the level's setup
    (work / "grade_empty.tcl").write_text("# Partition settings of a speed grade\n")
    (work / "grade_aspect.tcl").write_text("set aspect_ratio 1.6\n")

    # place the grade's bands just beside the partition's own utilization, as the check reads it
    measure = work / "measure.def"
    measure.write_text(partition)
    code, output = run("kse_partition", measure, ["flow/kse_partition/setup.tcl"], args.lef, work / "floorplan.def")
    found = re.search(r"^PASS utilization: (\d+\.\d+) %", output, re.M)
    if code != 0 or not found:
        print(output)
        sys.exit("test: the placed partition's utilization could not be read")
    share = float(found[1]) / 100
    low, high = share + 0.0005, share - 0.0005
    print(f"test: the placed partition's utilization is {found[1]} %")
    (work / "grade_band_low.tcl").write_text(f"set utilization_band {{{low:.4f} {low + 0.006:.4f}}}\n")
    (work / "grade_band_high.tcl").write_text(
        f"set utilization 0.555\nset utilization_band {{{high - 0.008:.4f} {high:.4f}}}\n")
    cases += [
        ("kse_partition", "placed partition with an empty grade's settings", partition, None, "grade_empty.tcl"),
        ("kse_partition", "placed partition with a grade's aspect of 1.6", partition, "setting aspect_ratio",
         "grade_aspect.tcl"),
        ("kse_partition", f"placed partition with a grade's band from {100 * low:.2f} %", partition, "utilization",
         "grade_band_low.tcl"),
        ("kse_partition", f"placed partition with a grade's band up to {100 * high:.2f} %", partition, "utilization",
         "grade_band_high.tcl"),
    ]

    # the top's buffer sides, as a derivative's settings name them
    (work / "grade_one_buffer.tcl").write_text("set buffer_sides {west}\n")
    (work / "grade_buffers_swapped.tcl").write_text("set buffer_sides {east west}\n")
    cases += [
        ("assens_kse", "placed top with settings for one buffer", top, "expected 1 instances", "grade_one_buffer.tcl"),
        ("assens_kse", "placed top with the buffer sides swapped", top, "buffer", "grade_buffers_swapped.tcl"),
    ]

    # spare groups, which count in the utilization at the floorplan; a setup copy without the band replaces the
    # level's own
    setup = Path("flow/kse_partition/setup.tcl").read_text()
    (work / "setup_no_band.tcl").write_text(re.sub(r"^set utilization_band .*\n", "", setup, flags=re.M))
    cases += [
        ("kse_partition", "placed partition with 8 spare groups, 19.4 um2", add_spares(partition, 8), None),
        ("kse_partition", "placed partition with 30 spare groups, 72.6 um2", add_spares(partition, 30),
         "utilization"),
        ("kse_partition", "settings without a utilization band", partition,
         "the flow settings have no utilization_band", "setup_no_band.tcl"),
    ]

    passed = failed = 0
    for number, (level, name, text, expected, *grade) in enumerate(cases):
        def_file = work / f"case{number}.def"
        def_file.unlink(missing_ok=True)
        if text is not None:
            def_file.write_text(text)
        small = name.startswith("netlist 5 % smaller")
        own = [] if grade and grade[0].startswith("setup_") else [f"flow/{level}/setup.tcl"]
        settings = own + [str(work / file) for file in grade]
        code, output = run(level, def_file, settings, args.lef,
                           work / ("floorplan_small.def" if small else "floorplan.def"))
        if expected is None:
            good = code == 0
            seen = "passes" if good else "fails"
        else:
            lines = [line for line in output.splitlines() if line.startswith(f"FAIL {expected}")]
            good = code == 1 and bool(lines)
            seen = lines[0] if lines else f"exit {code}, no 'FAIL {expected}'"
        print(f"{'ok  ' if good else 'BAD '} {level}: {name}: {seen}")
        passed += good
        failed += not good
        if not good:
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
