#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import re
import sys
from pathlib import Path

# targets of the specification
ASPECT = 1.5
CHANNEL_MAX_UM = 10.0
LAYER_LIMITS = {
    "kse_partition": {"signal": "M6", "supply": "M6"},
    "assens_kse": {"signal": "M7", "supply": "M9"},
}
NORTH_PORTS = [r"s_ct_.*", r"s_body_.*"]
SOUTH_PORTS = [r"m_res_.*", r"ring_.*", r"scan_.*", r"clk", r"ring_clk", r"rst_n", r"ring_rst_n"]

# Spare cells, which the flow inserts after global placement and which count in the utilization
SPARE = re.compile(r"spare_g\d+_\w+$")

# One row in a die of some 100 um moves the aspect by about 0.003.
ASPECT_TOLERANCE = 0.01

# DEF orientations as (mirror x, then turn) acting on a macro's west, east, south and north edges
EDGE_MAPS = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}

failures = []


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def stop(text):
    print(f"FAIL {text}")
    print("floorplan check: FAIL (cannot run)")
    sys.exit(1)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        stop(f"layer {layer} is not a metal of the kit")
    return int(match[1])


def read_settings(paths):
    """Top-level `set NAME VALUE` lines of flow setup files, braced values over several lines included.

    A later file's value wins, as when the flow reads a speed grade's settings after a level's setup."""
    settings = {}
    for path in paths:
        lines = iter(Path(path).read_text().splitlines())
        for line in lines:
            match = re.match(r"set (\w+) (.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            while value.count("{") > value.count("}"):
                value += " " + next(lines).strip()
            settings[name] = value.strip()
    return settings


def setting_source(paths, name):
    """The last of the setup files that sets a name."""
    found = None
    for path in paths:
        if re.search(rf"^set {name} ", Path(path).read_text(), re.M):
            found = path
    return found


def read_lefs(paths):
    """Each macro's size, class and signal pin shapes, in um."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin[2]):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2]):
                    pins.append(tuple(float(value) for value in rect.groups()))
            macros[name] = {
                "width": float(size[1]) if size else 0.0,
                "height": float(size[2]) if size else 0.0,
                "class": kind[1].strip() if kind else "",
                "pins": pins,
            }
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = 1.0 / units
    die = [int(value) * scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append([x * scale, y * scale, (x + count_x * step_x) * scale, y * scale])
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    for row in rows:
        row[3] += row_height
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section[1] if section else "", re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "placed": bool(place),
            "x": int(place[2]) * scale if place else 0.0,
            "y": int(place[3]) * scale if place else 0.0,
            "orient": place[4] if place else "",
        })
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section[1] if section else "", re.S | re.M):
        name, net, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        shapes = []
        for layer in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            if place:
                x0, y0 = int(place[2]), int(place[3])
                lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
                shapes.append((layer[1], (x0 + lx) * scale, (y0 + ly) * scale, (x0 + ux) * scale, (y0 + uy) * scale))
        pins.append({"name": name.replace("\\", ""), "special": "+ SPECIAL" in rest, "shapes": shapes})
    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) ", section[1] if section else ""):
        special_layers.add(match[1])
    signal_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) ", section[1] if section else ""):
        signal_layers.add(match[1])
    return {"die": die, "rows": rows, "row_height": row_height, "components": components, "pins": pins,
            "special_layers": special_layers, "signal_layers": signal_layers}


def box_of(component, macros):
    master = macros[component["master"]]
    turned = component["orient"] in ("W", "E", "FW", "FE")
    width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macros):
    """The edge of the placed macro that its signal pins lie on (W, E, S or N)."""
    master = macros[component["master"]]
    if not master["pins"]:
        stop(f"{component['master']} has no signal pins in its LEF")
    left = min(rect[0] for rect in master["pins"])
    bottom = min(rect[1] for rect in master["pins"])
    right = max(rect[2] for rect in master["pins"])
    top = max(rect[3] for rect in master["pins"])
    gaps = {"W": left, "E": master["width"] - right, "S": bottom, "N": master["height"] - top}
    edge = min(gaps, key=gaps.get)
    if component["orient"] not in EDGE_MAPS:
        stop(f"{component['name']} is turned ({component['orient']}); only upright orientations are checked")
    return EDGE_MAPS[component["orient"]][edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def instances_of(design, master, count):
    found = sorted((item for item in design["components"] if item["master"] == master), key=lambda item: item["name"])
    if len(found) != count:
        stop(f"expected {count} instances of {master}, found {len(found)}")
    unplaced = [item["name"] for item in found if not item["placed"]]
    if unplaced:
        stop(f"{master} instances are not placed: {', '.join(unplaced)}")
    return found


def check_keepouts(design, macros, blocks, halo_x, halo_y):
    """No cell and no row lies within the halo of a block."""
    cells = [item for item in design["components"] if item["placed"] and item["master"] in macros
             and macros[item["master"]]["class"] != "BLOCK"]
    for block in blocks:
        zone = grown(box_of(block, macros), halo_x - 1e-3, halo_y - 1e-3)
        inside = [cell["name"] for cell in cells if overlaps(zone, box_of(cell, macros))]
        rows = [row for row in design["rows"] if overlaps(zone, row)]
        report(not inside and not rows, f"keep-out {block['name']}",
               f"{len(inside)} cells and {len(rows)} rows within {halo_x} x {halo_y} um of it"
               + (f", first {inside[0]}" if inside else ""))
    others = [block for block in blocks]
    for index, first in enumerate(others):
        for second in others[index + 1:]:
            if overlaps(box_of(first, macros), box_of(second, macros)):
                report(False, f"overlap {first['name']}", f"overlaps {second['name']}")


def check_layers(design, settings, level):
    limits = LAYER_LIMITS[level]
    signal_limit = layer_number(limits["signal"])
    supply_limit = layer_number(limits["supply"])
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            stop(f"the flow settings have no {name}")
        top = layer_number(settings[name].split("-")[-1])
        report(top <= signal_limit, f"setting {name}", f"{settings[name]}, signal layers up to {limits['signal']}")
    pin_layers = {shape[0] for pin in design["pins"] if not pin["special"] for shape in pin["shapes"]}
    if not pin_layers:
        stop("the DEF has no placed signal pins")
    high = max(pin_layers, key=layer_number)
    report(layer_number(high) <= signal_limit, "signal pin layers", f"{', '.join(sorted(pin_layers))}")
    if design["signal_layers"]:
        high = max(design["signal_layers"], key=layer_number)
        report(layer_number(high) <= signal_limit, "signal wiring", f"up to {high}, limit {limits['signal']}")
    if not design["special_layers"]:
        stop("the DEF has no power grid")
    high = max(design["special_layers"], key=layer_number)
    report(layer_number(high) == supply_limit, "supply top layer", f"{high}, target {limits['supply']}")


def setting_number(settings, name):
    if name not in settings:
        stop(f"the flow settings have no {name}")
    try:
        return float(settings[name])
    except ValueError:
        stop(f"the flow setting {name} is not a number: {settings[name]}")


def check_outline(design, settings):
    """The die is the frozen outline of the settings."""
    lx, ly, ux, uy = design["die"]
    width, height = setting_number(settings, "die_width"), setting_number(settings, "die_height")
    report(abs(lx) < 1e-3 and abs(ly) < 1e-3 and abs(ux - width) < 1e-3 and abs(uy - height) < 1e-3, "outline",
           f"die {ux - lx:.3f} x {uy - ly:.3f} um ({(ux - lx) * (uy - ly):.1f} um2), frozen at {width:.3f} x {height:.3f} um")


def netlist_area(path, macros):
    """Area of the synthesized netlist's cells and macros in a floorplan DEF, taps and fill aside, and their names."""
    design = read_def(path)
    missing = sorted({item["master"] for item in design["components"] if item["master"] not in macros})
    if missing:
        stop(f"no LEF was given for {', '.join(missing[:5])}")
    cells = [item for item in design["components"] if not re.match(r"(TAPCELL|FILLER)", item["master"])]
    if not cells:
        stop(f"{path} has no cells")
    return sum(macros[item["master"]]["width"] * macros[item["master"]]["height"] for item in cells), \
        {item["name"] for item in cells}


def utilization_band(settings):
    """The target utilization and the accepted band, in percent."""
    target = 100 * setting_number(settings, "utilization")
    if "utilization_band" not in settings:
        stop("the flow settings have no utilization_band")
    try:
        low, high = (100 * float(value) for value in settings["utilization_band"].strip("{}").split())
    except ValueError:
        stop(f"the flow setting utilization_band is not two numbers: {settings['utilization_band']}")
    if not low <= target <= high:
        stop(f"the utilization of {target:g} % lies outside the utilization_band of {low:g} to {high:g} %")
    return target, (low, high)


def check_partition(design, macros, settings, settings_files, final, floorplan):
    lx, ly, ux, uy = design["die"]
    if not design["rows"]:
        stop("the DEF has no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    check_outline(design, settings)

    # utilization and aspect
    target, band = utilization_band(settings)
    band_file = setting_source(settings_files, "utilization_band")
    print(f"INFO setting utilization: {target:g} %, inside the band of {band[0]:g} to {band[1]:g} % that {band_file} "
          f"gives")
    if "aspect_ratio" not in settings:
        stop("the flow settings have no aspect_ratio")
    report(abs(float(settings["aspect_ratio"]) - ASPECT) < 1e-9, "setting aspect_ratio",
           f"{settings['aspect_ratio']}, target {ASPECT}")
    missing = sorted({item["master"] for item in design["components"] if item["master"] not in macros})
    if missing:
        stop(f"no LEF was given for {', '.join(missing[:5])}")
    placed = [item for item in design["components"] if item["placed"] and not item["master"].startswith("FILLER")]
    area = sum(macros[item["master"]]["width"] * macros[item["master"]]["height"] for item in placed)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area

    # judge the netlist at the floorplan, and report the placed or routed figure beside it
    # Taps, placement buffers, the tree and hold repair come later and only have to route, which sign-off judges.
    stage = "routed without fill" if final else "placed"
    print(f"INFO utilization {stage}: {utilization:.2f} % of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
          f"core, {utilization - target:+.2f} points over the target's {target:g} %, not judged")
    if floorplan:
        # add the spare cells of this layout that the floorplan does not hold yet
        netlist, names = netlist_area(floorplan, macros)
        spares = [item for item in design["components"] if SPARE.match(item["name"]) and item["name"] not in names]
        spare_area = sum(macros[item["master"]]["width"] * macros[item["master"]]["height"] for item in spares)
        at_floorplan = 100 * (netlist + spare_area) / core_area
        report(band[0] <= at_floorplan <= band[1], "utilization",
               f"{at_floorplan:.2f} % of the core from the synthesized netlist at the floorplan and "
               f"{len(spares)} spare cells of {spare_area:.2f} um2, accepted {band[0]:g} to {band[1]:g} % ({band_file})")
    elif not final:
        stop("the partition's utilization is judged at the floorplan: give --floorplan")

    aspect = (uy - ly) / (ux - lx)
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect", f"{aspect:.4f} for a {ux - lx:.3f} x {uy - ly:.3f} um die")

    # accumulators together on the west edge at mid-height, pins inward
    master = settings.get("accumulator_master")
    if not master:
        stop("the flow settings have no accumulator_master")
    accumulators = instances_of(design, master, 2)
    boxes = [box_of(item, macros) for item in accumulators]
    for item, box in zip(accumulators, boxes):
        report(pin_side(item, macros) == "E", f"orientation {item['name']}",
               f"{item['orient']}, pins face {pin_side(item, macros)}, target east")
        report(abs(box[0] - core[0]) < 1e-3, f"west edge {item['name']}", f"x {box[0]:.3f}, core edge {core[0]:.3f}")
    bottom, top = min(box[1] for box in boxes), max(box[3] for box in boxes)
    stacked = sum(box[3] - box[1] for box in boxes)
    report(abs((top - bottom) - stacked) < 1e-3, "accumulators together", f"stack {bottom:.3f} to {top:.3f} um")
    middle = (core[1] + core[3]) / 2
    report(abs((bottom + top) / 2 - middle) <= design["row_height"], "accumulators at mid-height",
           f"centre {(bottom + top) / 2:.3f} um, core middle {middle:.3f} um")
    check_keepouts(design, macros, accumulators, float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))

    # ports on the spine-facing edge
    wrong = [pin["name"] for pin in design["pins"] if not pin["special"]
             and not any(abs(shape[3] - ux) < 1e-3 for shape in pin["shapes"])]
    count = sum(not pin["special"] for pin in design["pins"])
    report(not wrong, "pin side", f"{count - len(wrong)} of {count} signal pins on the east edge"
           + (f", not {', '.join(wrong[:5])}" if wrong else ""))
    supply = {shape[0] for pin in design["pins"] if pin["special"] for shape in pin["shapes"]}
    target = settings.get("supply_pin_layer", "")
    report(supply == {LAYER_LIMITS["kse_partition"]["supply"]} and target == LAYER_LIMITS["kse_partition"]["supply"],
           "supply pins", f"on {', '.join(sorted(supply)) or 'no layer'}, target M6")


def check_top(design, macros, settings):
    lx, ly, ux, uy = design["die"]
    middle_x = (lx + ux) / 2
    check_outline(design, settings)

    # partitions two a side, ports towards the spine
    for name in ("partition_master", "buffer_master", "macro_halo_x", "macro_halo_y"):
        if name not in settings:
            stop(f"the flow settings have no {name}")
    partitions = instances_of(design, settings["partition_master"], 4)
    where = {}
    for item in partitions:
        index = int(re.findall(r"\d+", item["name"])[-1])
        where[index] = (item, box_of(item, macros))
    if sorted(where) != [0, 1, 2, 3]:
        stop(f"the partitions are not numbered 0 to 3: {', '.join(item['name'] for item in partitions)}")
    targets = {0: ("west", "south", "N"), 1: ("west", "north", "N"), 2: ("east", "north", "FN"), 3: ("east", "south", "FN")}
    for index, (column, row, orient) in targets.items():
        item, box = where[index]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        at = ("west" if centre_x < middle_x else "east", "south" if centre_y < (ly + uy) / 2 else "north")
        report(at == (column, row), f"place {item['name']}", f"{at[1]}-{at[0]}, target {row}-{column}")
        side = pin_side(item, macros)
        inward = "E" if column == "west" else "W"
        report(item["orient"] == orient and side == inward, f"orientation {item['name']}",
               f"{item['orient']}, ports face {side}, target {orient} facing {inward}")
    places = re.findall(r"\{([\d.]+) ([\d.]+) (\w+)\}", settings.get("partition_places", ""))
    if len(places) != 4:
        stop("the flow settings have no four partition_places")
    for index, (x, y, orient) in enumerate(places):
        item, box = where[index]
        report(abs(box[0] - float(x)) < 1e-3 and abs(box[1] - float(y)) < 1e-3, f"frozen place {item['name']}",
               f"at {box[0]:.3f} {box[1]:.3f} um, frozen at {float(x):.3f} {float(y):.3f} um")
    for lower, upper in ((0, 1), (3, 2)):
        channel = where[upper][1][1] - where[lower][1][3]
        report(0 <= channel <= CHANNEL_MAX_UM, f"channel {where[lower][0]['name']}",
               f"{channel:.3f} um to {where[upper][0]['name']}, at most {CHANNEL_MAX_UM}")

    # buffers upright in the spine, pins towards the logic column
    # Each takes the side that the settings name for it in name order, the product's two one a side.
    spine = (where[0][1][2], where[3][1][0])
    sides = settings.get("buffer_sides", "west east").strip("{}").split()
    if not sides or any(side not in ("west", "east") for side in sides):
        stop(f"the flow settings' buffer_sides is not a list of west and east: {settings['buffer_sides']}")
    buffers = instances_of(design, settings["buffer_master"], len(sides))

    # a core tall enough for the buffers and their halos, which bounds the top's height from below
    if "die_margin" not in settings:
        stop("the flow settings have no die_margin")
    core_height = (uy - ly) - 2 * float(settings["die_margin"])
    span = macros[settings["buffer_master"]]["height"] + 2 * float(settings["macro_halo_y"])
    report(core_height >= span - 1e-6, "core height",
           f"{core_height:.3f} um, the buffers span {span:.3f} um with their halos")
    for item, target in zip(buffers, sides):
        box = box_of(item, macros)
        upright = box[3] - box[1] > box[2] - box[0]
        inside = spine[0] <= box[0] and box[2] <= spine[1]
        side = pin_side(item, macros)
        half = "west" if (box[0] + box[2]) / 2 < middle_x else "east"
        towards = "E" if target == "west" else "W"
        report(upright and inside and side == towards and half == target, f"buffer {item['name']}",
               f"{item['orient']}, {'upright' if upright else 'lying'}, {'in' if inside else 'outside'} the spine, "
               f"pins face {side}, target {towards}" + ("" if half == target else f", on the {half} side, target {target}"))
    check_keepouts(design, macros, [where[index][0] for index in range(4)] + buffers,
                   float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))

    # ports on their edges
    wrong = []
    count = 0
    for pin in design["pins"]:
        if pin["special"]:
            continue
        count += 1
        north = any(re.fullmatch(pattern, pin["name"].split("[")[0]) for pattern in NORTH_PORTS)
        south = any(re.fullmatch(pattern, pin["name"].split("[")[0]) for pattern in SOUTH_PORTS)
        on_top = any(abs(shape[4] - uy) < 1e-3 for shape in pin["shapes"])
        on_bottom = any(abs(shape[2] - ly) < 1e-3 for shape in pin["shapes"])
        if not ((north and on_top) or (south and on_bottom)):
            wrong.append(pin["name"])
    report(not wrong, "pin sides", f"{count - len(wrong)} of {count} ports on their edge"
           + (f", not {', '.join(wrong[:5])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LAYER_LIMITS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", required=True, help="setup files, later ones over earlier ones")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", action="store_true", help="a routed layout: fill is left out of utilization")
    parser.add_argument("--floorplan", help="the partition's floorplan DEF, for utilization from the netlist")
    args = parser.parse_args()
    for path in [args.def_file, *args.settings, *args.lef] + ([args.floorplan] if args.floorplan else []):
        if not Path(path).is_file():
            stop(f"missing {path}")

    print(f"floorplan check: {args.level} from {args.def_file}, settings {' then '.join(args.settings)}")
    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if args.level == "kse_partition":
        check_partition(design, macros, settings, args.settings, args.final, args.floorplan)
    else:
        check_top(design, macros, settings)
    check_layers(design, settings, args.level)
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
