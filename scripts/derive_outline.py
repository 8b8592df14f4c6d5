#!/usr/bin/env python3
"""Outline derivation"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lefs, read_settings  # noqa: E402

failures = []


def progress(text):
    print(f"derive_outline: {text}", flush=True)


def stop(text):
    print(f"derive_outline: ERROR: {text}", flush=True)
    sys.exit(2)


def number(settings, name):
    if name not in settings:
        stop(f"the settings have no {name}")
    try:
        return float(settings[name])
    except ValueError:
        stop(f"the setting {name} is not a number: {settings[name]}")


def netlist_area(path, macros):
    """Area of the cells and macros that a synthesized netlist instantiates, split into cells and blocks."""
    if not Path(path).is_file():
        stop(f"{path} is not a file")
    cells = blocks = 0.0
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        master = macros.get(match[1])
        if master is None:
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            blocks += area
        else:
            cells += area
            count += 1
    if not count:
        stop(f"{path} instantiates no cell of the LEFs given")
    return cells, blocks, count


def group_area(path, macros):
    """Area of one spare group, from the masters that the group file lists."""
    text = Path(path).read_text()
    masters = re.findall(r"\{\w+ (\w+_ASAP7_75t_\w+) [\w-]+\}", text)
    if not masters:
        stop(f"{path} lists no spare masters")
    missing = [master for master in masters if master not in macros]
    if missing:
        stop(f"no LEF was given for {', '.join(missing)}")
    return sum(macros[master]["width"] * macros[master]["height"] for master in masters), len(masters)


def tech_figures(path, lefs):
    """Site size of the cell LEFs and the M4 pitch of the kit's technology LEF."""
    site = None
    for lef in lefs:
        site = site or re.search(r"^SITE asap7sc7p5t\b(.*?)^END asap7sc7p5t", Path(lef).read_text(), re.S | re.M)
    text = Path(path).read_text()
    layer = re.search(r"^LAYER M4\b(.*?)^END M4", text, re.S | re.M)
    if not layer:
        stop(f"{path} has no layer M4")
    pitch = re.search(r"PITCH ([\d.]+)", layer[1])
    if not pitch:
        stop(f"{path} gives M4 no pitch")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site[1]) if site else None
    return (float(size[1]), float(size[2])) if size else (None, None), float(pitch[1])


def units(value, step):
    """Value as a whole number of steps, to the nearest."""
    return round(value / step)


def least_step(row, pitch, grid=0.001):
    """The least length that holds whole rows and whole pitches, on the manufacturing grid."""
    row_units, pitch_units = round(row / grid), round(pitch / grid)
    return row_units * pitch_units // math.gcd(row_units, pitch_units) * grid


def derive_partition(arguments, macros, settings):
    cells, blocks, count = netlist_area(arguments.netlist, macros)
    group, kinds = group_area(arguments.group, macros)
    groups = int(number(settings, "spare_max_groups")) if "spare_sites" in settings else 0
    spares = groups * group
    utilization = number(settings, "utilization")
    aspect = number(settings, "aspect_ratio")
    margin = number(settings, "core_margin")
    site_width, row_height = arguments.site_width, arguments.row_height
    progress(f"partition netlist: {count} cells of {cells:.1f} um2 and macros of {blocks:.1f} um2, "
             f"{cells + blocks:.1f} um2 in all")
    progress(f"spares: {groups} groups of {kinds} cells, {group:.2f} um2 each, {spares:.2f} um2")

    # solve (W - 2m)(aW - 2m) = core for the die width W
    core = (cells + blocks + spares) / utilization
    a, b, c = aspect, -2 * margin * (1 + aspect), 4 * margin * margin - core
    width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    progress(f"core at {100 * utilization:g} %: {core:.1f} um2, a die {width:.3f} x {aspect * width:.3f} um at aspect "
             f"{aspect:g} with a {margin:g} um margin")

    # round the core to whole sites and rows
    sites = units(width - 2 * margin, site_width)
    rows = units(aspect * width - 2 * margin, row_height)
    core_width, core_height = sites * site_width, rows * row_height
    die = (round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3))
    at_floorplan = 100 * (cells + blocks + spares) / (core_width * core_height)
    progress(f"partition die {die[0]:.3f} x {die[1]:.3f} um ({die[0] * die[1]:.1f} um2, aspect "
             f"{die[1] / die[0]:.3f}), core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows), "
             f"{at_floorplan:.2f} % with spares, {100 * (cells + blocks) / (core_width * core_height):.2f} % without")
    return die


def derive_top(arguments, macros, settings, partition, step):
    width, height = partition
    margin = number(settings, "die_margin")
    limit = number(settings, "channel_limit")
    gap = number(settings, "buffer_gap")
    least = number(settings, "row_least")
    halo_x, halo_y = number(settings, "macro_halo_x"), number(settings, "macro_halo_y")
    buffer = macros.get(settings.get("buffer_master", ""))
    if buffer is None:
        stop("no LEF was given for the top's buffer_master")

    # the spine holds both buffers, their gaps and halos and a centre column, in an even number of sites
    fixed = 2 * gap + 2 * buffer["width"] + 4 * halo_x
    pair = 2 * arguments.site_width
    spine = round(math.ceil(round((fixed + least) / pair, 6)) * pair, 3)
    progress(f"spine: buffers {buffer['width']:.3f} um wide, {fixed:.3f} um with gaps and halos, "
             f"{fixed + least:.3f} um with the {least:g} um centre column, {spine:.3f} um in even sites")

    # the upper partitions a whole number of steps above the lower ones, channel at most the limit
    steps = math.floor(round((height + limit) / step, 6))
    offset = round(steps * step, 3)
    channel = round(offset - height, 3)
    if channel < 0:
        stop(f"{steps} steps of {step:g} um do not clear a partition {height:.3f} um tall")
    die = (round(2 * margin + 2 * width + spine, 3), round(2 * margin + height + offset, 3))
    core_height = die[1] - 2 * margin
    span = buffer["height"] + 2 * halo_y
    east = round(margin + width + spine, 3)
    places = [(margin, margin, "R0"), (margin, round(margin + offset, 3), "R0"),
              (east, round(margin + offset, 3), "MY"), (east, margin, "MY")]
    progress(f"upper partitions {steps} steps of {step:g} um up ({offset:.3f} um), channel {channel:.3f} um")
    progress(f"top die {die[0]:.3f} x {die[1]:.3f} um ({die[0] * die[1]:.1f} um2), core {die[0] - 2 * margin:.3f} x "
             f"{core_height:.3f} um")
    fits = core_height >= span - 1e-6
    print(f"{'PASS' if fits else 'FAIL'} buffers: they span {span:.3f} um with their halos in a core "
          f"{core_height:.3f} um tall, {core_height - span:.3f} um to spare")
    if not fits:
        failures.append("buffers")
    return die, spine, channel, places


def compare(settings, name, value):
    given = settings.get(name)
    if given is None:
        print(f"FAIL {name}: not set, derived {value}")
        failures.append(name)
        return
    same = abs(float(given) - value) < 1e-6 if isinstance(value, float) else given == value
    print(f"{'PASS' if same else 'FAIL'} {name}: set {given}, derived {value}")
    if not same:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the partition's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--group", required=True, help="the Tcl file that defines spare_group")
    parser.add_argument("--partition-settings", nargs="+", required=True)
    parser.add_argument("--top-settings", nargs="+", required=True)
    parser.add_argument("--check", action="store_true", help="compare the frozen figures of the settings")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef + [arguments.tech_lef])
    (arguments.site_width, arguments.row_height), pitch = tech_figures(arguments.tech_lef, arguments.lef)
    if arguments.site_width is None:
        stop("no LEF given has the site asap7sc7p5t")
    step = least_step(arguments.row_height, pitch)
    partition_settings = read_settings(arguments.partition_settings)
    top_settings = read_settings(arguments.top_settings)

    partition = derive_partition(arguments, macros, partition_settings)
    die, spine, channel, places = derive_top(arguments, macros, top_settings, partition, step)
    frozen = "{\n" + "".join(f"  {{{x:g} {y:g} {orientation}}}\n" for x, y, orientation in places) + "}"
    print("partition settings:")
    print(f"  set die_width {partition[0]:.3f}\n  set die_height {partition[1]:.3f}")
    print("top settings:")
    print(f"  set die_width {die[0]:.3f}\n  set die_height {die[1]:.3f}\n  set spine_width {spine:.3f}\n"
          f"  set channel {channel:g}\n  set partition_places {frozen}")
    if arguments.check:
        for name, value in (("die_width", partition[0]), ("die_height", partition[1])):
            compare(partition_settings, f"{name}", value)
        for name, value in (("die_width", die[0]), ("die_height", die[1]), ("spine_width", spine),
                            ("channel", channel)):
            compare(top_settings, name, value)
        given = re.findall(r"\{([\d.]+) ([\d.]+) (\w+)\}", top_settings.get("partition_places", ""))
        same = len(given) == 4 and all(abs(float(x) - want[0]) < 1e-6 and abs(float(y) - want[1]) < 1e-6
                                       and orientation == want[2] for (x, y, orientation), want in zip(given, places))
        print(f"{'PASS' if same else 'FAIL'} partition_places: set {given}, derived {places}")
        if not same:
            failures.append("partition_places")
    if failures:
        print(f"derive_outline: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("derive_outline: PASS")


if __name__ == "__main__":
    main()
