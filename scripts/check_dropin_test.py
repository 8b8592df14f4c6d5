#!/usr/bin/env python3
"""Drop-in check test"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_dropin.py")
MOVED_TOP_PIN = "clk"
MOVED_PARTITION_PIN = "grp_valid"
MOVED_ABSTRACT_PIN = "clk"


def pin_match(text, name):
    match = re.search(rf"^ *- {re.escape(name)} \+ NET .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                      text, re.S | re.M)
    if not match:
        sys.exit(f"dropin test: no placed pin {name} in the DEF")
    return match


def track_step(text, axis, layer):
    match = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
    if not match:
        sys.exit(f"dropin test: no {axis} tracks on {layer} in the DEF")
    return int(match[1])


def move_pin(text, name, axis):
    """Move a pin by one track of its layer along its edge."""
    match = pin_match(text, name)
    layer, x, y = match[1], int(match[2]), int(match[3])
    step = track_step(text, axis, layer)
    moved = (x + step, y) if axis == "X" else (x, y + step)
    start, end = match.span(2)[0], match.span(3)[1]
    print(f"dropin test: {name} moved from ({x} {y}) to ({moved[0]} {moved[1]}), one {layer} track")
    return text[:start] + f"{moved[0]} {moved[1]}" + text[end:]


def swap_neighbours(text):
    """Swap the places of two neighbouring signal pins on the south edge."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    south = []
    for match in re.finditer(r"^ *- (\S+) \+ NET (?:(?!\+ SPECIAL)[^;])*?\+ PLACED \( (-?\d+) (-?\d+) \) N ;",
                             section[1], re.S | re.M):
        south.append((int(match[2]), int(match[3]), match[1]))
    low = min(y for _, y, _ in south)
    south = sorted(pin for pin in south if pin[1] == low)
    if len(south) < 2:
        sys.exit("dropin test: fewer than two signal pins on the south edge")
    first, second = south[len(south) // 2 - 1], south[len(south) // 2]
    print(f"dropin test: {first[2]} at x {first[0]} and {second[2]} at x {second[0]} swapped")
    swapped = text
    for (x, y, name), (new_x, new_y, _) in ((first, second), (second, first)):
        match = pin_match(swapped, name)
        start, end = match.span(2)[0], match.span(3)[1]
        swapped = swapped[:start] + f"{new_x} {new_y}" + swapped[end:]
    return swapped, first[2], second[2]


def resize_die(text, dy):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("dropin test: no rectangular DIEAREA in the DEF")
    lx, ly, ux, uy = (int(value) for value in match.groups())
    return text.replace(match[0], f"DIEAREA ( {lx} {ly} ) ( {ux} {uy + dy} )", 1)


def drop_pins(text):
    return re.sub(r"^PINS \d+ ;.*?^END PINS", "PINS 0 ;\nEND PINS", text, count=1, flags=re.S | re.M)


def move_abstract_pin(text, name, dy):
    match = re.search(rf"^\s*PIN {re.escape(name)}\s*$.*?(RECT\s+(\S+) (\S+) (\S+) (\S+) ;)", text, re.S | re.M)
    if not match:
        sys.exit(f"dropin test: no pin {name} in the LEF")
    lx, ly, ux, uy = (float(value) for value in match.groups()[1:])
    print(f"dropin test: abstract pin {name} moved from y {ly:g} to {ly + dy:.3f}")
    rect = f"RECT {lx:g} {ly + dy:.3f} {ux:g} {uy + dy:.3f} ;"
    return text[:match.start(1)] + rect + text[match.end(1):]


def run(top, partition, abstract, config, root):
    command = [sys.executable, str(CHECK), "--top", str(top[0]), str(top[1]), "--partition", str(partition[0]),
               str(partition[1]), "--abstract", str(abstract[0]), str(abstract[1]),
               "--config", str(config[0]), str(config[1]), "--root", str(root)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the 1.06 GHz top's final DEF")
    parser.add_argument("--partition", required=True, help="the 1.06 GHz partition's final DEF")
    parser.add_argument("--abstract", required=True, help="the 1.06 GHz partition's LEF abstract")
    parser.add_argument("--config", nargs=2, required=True, metavar=("GRADE", "REFERENCE"))
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root)

    print("dropin test: reading the 1.06 GHz layouts")
    top = Path(args.top).read_text()
    partition = Path(args.partition).read_text()
    abstract = Path(args.abstract).read_text()
    grade_config = Path(args.config[0]).read_text()
    bumps_entry = re.search(r'"([^"]+\.bumps\.toml)"', grade_config)
    if not bumps_entry:
        sys.exit(f"dropin test: {args.config[0]} names no bump file")
    bumps = (root / bumps_entry[1]).read_text()

    # bad copies
    moved_top = move_pin(top, MOVED_TOP_PIN, "X")
    moved_partition = move_pin(partition, MOVED_PARTITION_PIN, "Y")
    swapped_top, first, second = swap_neighbours(top)
    other_bumps = work / "other.bumps.toml"
    other_bumps.write_text(re.sub(r"\[\"M9\", ([\d.]+),", lambda match: f'["M9", {float(match[1]) + 0.25:.3f},',
                                  bumps, count=1))
    other_entry = os.path.relpath(other_bumps, root)
    other_config = grade_config.replace(f'"{bumps_entry[1]}"', f'"{other_entry}"')
    no_bumps_config = grade_config.replace(f', "{bumps_entry[1]}"', "")
    if other_config == grade_config or no_bumps_config == grade_config:
        sys.exit(f"dropin test: cannot replace the bump file include of {args.config[0]}")

    good_top = (args.top, args.top)
    good_partition = (args.partition, args.partition)
    good_abstract = (args.abstract, args.abstract)
    good_config = tuple(args.config)
    cases = [
        ("good", {}, ["DROP-IN PASS"]),
        ("top pin moved one track", {"top": moved_top}, ["FAIL top pin shapes", f"    {MOVED_TOP_PIN}: "]),
        ("partition pin moved one track", {"partition": moved_partition},
         ["FAIL partition pin shapes", f"    {MOVED_PARTITION_PIN}: "]),
        ("top pins swapped", {"top": swapped_top}, ["FAIL top pin order", f": {first}, reference {second}",
                                                    f": {second}, reference {first}"]),
        ("top die area changed", {"top": resize_die(top, 270)}, ["FAIL top outline", "199.530 um"]),
        ("partition die area changed", {"partition": resize_die(partition, 270)},
         ["FAIL partition outline", "60.804 x 91.530 um"]),
        ("abstract size changed", {"abstract": abstract.replace("SIZE 60.804 BY 91.26 ;", "SIZE 60.804 BY 91.53 ;")},
         ["FAIL abstract kse_partition size", "91.530"]),
        ("abstract pin moved", {"abstract": move_abstract_pin(abstract, MOVED_ABSTRACT_PIN, 0.048)},
         ["FAIL abstract kse_partition pin shapes", f"    {MOVED_ABSTRACT_PIN}: "]),
        ("grade includes another bump file", {"config": other_config},
         ["FAIL bump map", f"{bumps_entry[1]}: missing from", f"{other_entry}: not in"]),
        ("grade includes no bump file", {"config": no_bumps_config}, ["FAIL bump map", "includes no bump file"]),
        ("grade configuration not TOML", {"config": grade_config.replace("[files]", "[files")},
         ["FAIL bump map", "not TOML"]),
        ("top without pins", {"top": drop_pins(top)}, ["FAIL top", "no signal pins"]),
        ("partition cut short", {"partition": partition[:len(partition) // 2]}, ["FAIL partition", "no END DESIGN"]),
        ("abstract cut short", {"abstract": abstract[:len(abstract) // 2]}, ["FAIL abstract", "no END LIBRARY"]),
        ("abstract missing", {"abstract": None}, ["FAIL abstract", "not found"]),
    ]

    passed = failed = 0
    for number, (name, changes, wanted) in enumerate(cases):
        inputs = {"top": good_top, "partition": good_partition, "abstract": good_abstract, "config": good_config}
        written = []
        for kind, text in changes.items():
            suffix = {"top": ".def", "partition": ".def", "abstract": ".lef", "config": ".toml"}[kind]
            path = work / f"case{number}_{kind}{suffix}"
            path.unlink(missing_ok=True)
            if text is not None:
                path.write_text(text)
            written.append(path)
            inputs[kind] = (path, inputs[kind][1])
        code, output = run(inputs["top"], inputs["partition"], inputs["abstract"], inputs["config"], root)

        # judge the exit code, the verdict and the named pin or figure
        should_pass = name == "good"
        missing = [text for text in wanted if text not in output]
        verdict = "DROP-IN PASS" if should_pass else "DROP-IN FAIL"
        good = (code == 0) == should_pass and not missing and output.rstrip().splitlines()[-1].startswith(verdict)
        shown = next((line.strip() for line in output.splitlines() if wanted[-1] in line), wanted[-1])
        print(f"dropin test: {'PASS' if good else 'FAIL'} {name}: exit {code}, {shown}")
        if good:
            for path in written:
                path.unlink(missing_ok=True)
        else:
            print(f"dropin test: missing {missing}, inputs kept in {work}")
            print(output)
        passed += good
        failed += not good

    print(f"dropin test: {passed} passed, {failed} failed")
    print("DROP-IN TEST PASS" if failed == 0 else "DROP-IN TEST FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
