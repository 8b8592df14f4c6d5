#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import csv
import re
import sys
from pathlib import Path

REACH_UM = 30.0
RING_GROUPS = 2
SHOWN = 8
NAME = re.compile(r"spare_g(\d\d)_(\w+)")
TIE_NET = "spare_g{group}_{tie}"
TIE_KINDS = {"tiehi": "hi", "tielo": "lo"}
TURNED = ("W", "E", "FW", "FE")
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}

results = []


class Unreadable(Exception):
    pass


def report(passed, name, text, details=()):
    print(f"SPARES {'PASS' if passed else 'FAIL'} {name}: {text}")
    for line in details[:SHOWN]:
        print(f"    {line}")
    if len(details) > SHOWN:
        print(f"    and {len(details) - SHOWN} more")
    results.append((name, passed))


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    return path.read_text()


def read_group(path):
    """The group's {KIND MASTER TIE} triples, in their order."""
    text = read_text(path)
    match = re.search(r"^\s*set spare_group \{", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no 'set spare_group {{...}}'")
    depth, end = 1, match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        raise Unreadable(f"{path}: the spare group's braces do not close")
    body = text[match.end():end - 1]
    triples = re.findall(r"\{\s*(\w+)\s+(\S+)\s+(hi|lo|-)\s*\}", body)
    if re.sub(r"\{\s*\w+\s+\S+\s+(hi|lo|-)\s*\}", "", body).strip():
        raise Unreadable(f"{path}: the spare group holds something other than {{KIND MASTER TIE}} triples")
    kinds = [kind for kind, _, _ in triples]
    if not triples or len(set(kinds)) != len(kinds):
        raise Unreadable(f"{path}: the spare group is empty or names a kind twice")
    for kind, tie in TIE_KINDS.items():
        if (kind, "-") not in [(name, value) for name, _, value in triples]:
            raise Unreadable(f"{path}: the spare group has no {kind} with TIE '-'")
    if any(value == "-" and kind not in TIE_KINDS for kind, _, value in triples):
        raise Unreadable(f"{path}: only the tie cells can have TIE '-'")
    return {kind: {"master": master, "tie": tie} for kind, master, tie in triples}


def read_lefs(paths):
    """Each macro's class, size in um and signal pins with their directions."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE (\w+)", pin[2], re.M)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin[2], re.M)
                pins[pin[1]] = direction[1] if direction else ""
            macros[name] = {"class": kind[1], "width": float(size[1]), "height": float(size[2]), "pins": pins}
    if not macros:
        raise Unreadable("the LEFs hold no macros")
    return macros


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword} (\d+) ;(.*?)^\s*END {keyword}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {keyword} section")
    statements = [statement.strip() for statement in match[2].split(";")]
    if statements[-1]:
        raise Unreadable(f"{path}: the {keyword} section ends without ';'")
    statements = statements[:-1]
    if len(statements) != int(match[1]):
        raise Unreadable(f"{path}: {keyword} says {match[1]}, {len(statements)} read")
    return statements


def read_def(path):
    """Units, rows, components and every net's connections of a DEF."""
    text = read_text(path)
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")

    # rows as site strips
    rows = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in (x, y, count_x, count_y, step_x, step_y))
        for index in range(count_y):
            rows.append({"x": x, "y": y + index * step_y, "orient": orient, "sites": count_x, "step": step_x})
    if not rows:
        raise Unreadable(f"{path}: no rows")

    # components
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unreadable component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) if place else None,
            "y": int(place[3]) if place else None,
            "orient": place[4] if place else "",
        }

    # nets, connections only
    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
            raise Unreadable(f"{path}: unreadable net '{statement[:80]}'")
        connections = []
        for index in range(2, len(head), 4):
            if head[index] != "(" or head[index + 3] != ")":
                raise Unreadable(f"{path}: unreadable connection in net {head[1]}")
            connections.append((head[index + 1].replace("\\", ""), head[index + 2].replace("\\", "")))
        name = head[1].replace("\\", "")
        if name in nets:
            raise Unreadable(f"{path}: net {name} is listed twice")
        nets[name] = connections
    pin_nets = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_nets.setdefault(connection, []).append(net)
    return {"units": int(units[1]), "rows": rows, "components": components, "nets": nets, "pin_nets": pin_nets}


def read_settings(paths):
    """Top-level `set NAME VALUE` lines of the layout settings, later files over earlier ones."""
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def box_of(component, macros, units):
    """A placed component's box in DEF units."""
    master = macros[component["master"]]
    width, height = round(master["width"] * units), round(master["height"] * units)
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def um(value, units):
    return f"{value / units:.3f}"


def find_spares(design, group, macros):
    """Spares by group number and kind; names that break the convention are reported."""
    groups = {}
    wrong = []
    for name, component in design["components"].items():
        if not name.startswith("spare"):
            continue
        match = NAME.fullmatch(name)
        if not match or match[2] not in group:
            wrong.append(name)
            continue
        groups.setdefault(match[1], {})[match[2]] = dict(component, name=name)
    order = list(group)
    groups = {number: dict(sorted(kinds.items(), key=lambda item: order.index(item[0])))
              for number, kinds in sorted(groups.items())}
    report(not wrong, "names", f"{counted(sum(len(kinds) for kinds in groups.values()), 'spare')} named spare_gNN_KIND"
           + (f", {counted(len(wrong), 'other spare name')}" if wrong else ""), sorted(wrong))
    unknown = sorted({cell["master"] for kinds in groups.values() for cell in kinds.values()} - set(macros))
    if unknown:
        raise Unreadable(f"no LEF was given for {', '.join(unknown[:5])}")
    return groups


def group_area(kinds, macros):
    return sum(macros[cell["master"]]["width"] * macros[cell["master"]]["height"] for cell in kinds.values())


def check_groups(groups, group, macros, bounds, max_area):
    count = len(groups)
    numbers = sorted(int(number) for number in groups)
    report(bounds[0] <= count <= bounds[1] and numbers == list(range(count)), "group count",
           f"{count} groups, numbered {', '.join(f'{number:02d}' for number in numbers) or 'none'}, "
           f"accepted {bounds[0]} to {bounds[1]} numbered from 00")

    # every kind once, on its own master
    broken = []
    for number, kinds in sorted(groups.items()):
        missing = [kind for kind in group if kind not in kinds]
        masters = [f"{kinds[kind]['name']} is {kinds[kind]['master']}, not {group[kind]['master']}"
                   for kind in group if kind in kinds and kinds[kind]["master"] != group[kind]["master"]]
        if missing:
            broken.append(f"group {number} lacks {', '.join(missing)}")
        broken += masters
    whole = sum(not any(line.startswith((f"group {number} ", f"spare_g{number}_")) for line in broken) for number in groups)
    report(not broken, "groups complete", f"{whole} of {count} groups hold all {len(group)} cells on their masters", broken)

    # area per group and in all
    planned = sum(macros[entry["master"]]["width"] * macros[entry["master"]]["height"] for entry in group.values())
    areas = {number: group_area(kinds, macros) for number, kinds in groups.items()}
    total = sum(areas.values())
    off = [f"group {number}: {area:.3f} um2" for number, area in sorted(areas.items()) if abs(area - planned) > 1e-6]
    text = f"{planned:.3f} um2 a group, {total:.3f} um2 in all"
    if max_area is not None:
        text += f", at most {max_area:.3f} um2"
    report(not off and (max_area is None or total <= max_area + 1e-9), "area", text, off)


def row_of(box, orient, rows):
    """The row whose sites the box stands on, or None."""
    for row in rows:
        if box[1] != row["y"] or box[0] < row["x"] or box[2] > row["x"] + row["sites"] * row["step"]:
            continue
        if (box[0] - row["x"]) % row["step"] == 0 and orient in ROW_ORIENTS.get(row["orient"], ()):
            return row
    return None


def check_places(spares, design, macros, halo):
    units = design["units"]
    rows = design["rows"]
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["sites"] * row["step"] for row in rows), None)
    heights = sorted({row["y"] for row in rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = core[:3] + (heights[-1] + height,)

    not_fixed = [f"{cell['name']} is {cell['status']}" for cell in spares if cell["status"] != "FIXED"]
    report(not not_fixed, "fixed", f"{len(spares) - len(not_fixed)} of {len(spares)} spares FIXED", not_fixed)
    placed = [cell for cell in spares if cell["x"] is not None]

    outside, off_site = [], []
    for cell in placed:
        box = box_of(cell, macros, units)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(f"{cell['name']} at ({um(box[0], units)} {um(box[1], units)})")
        if row_of(box, cell["orient"], rows) is None:
            off_site.append(f"{cell['name']} at ({um(box[0], units)} {um(box[1], units)}) {cell['orient']}")
    report(not outside, "core", f"{len(placed) - len(outside)} of {len(spares)} spares inside the core "
           f"({um(core[0], units)} {um(core[1], units)}) to ({um(core[2], units)} {um(core[3], units)})", outside)
    report(not off_site, "row sites", f"{len(placed) - len(off_site)} of {len(spares)} spares on a row's sites "
           "in its orientation", off_site)

    # keep-out around blocks
    blocks = [dict(component, name=name) for name, component in design["components"].items()
              if component["master"] in macros and macros[component["master"]]["class"] == "BLOCK"
              and component["x"] is not None]
    grow_x, grow_y = round(halo[0] * units), round(halo[1] * units)
    inside = []
    for block in blocks:
        outline = box_of(block, macros, units)
        zone = (outline[0] - grow_x, outline[1] - grow_y, outline[2] + grow_x, outline[3] + grow_y)
        inside += [f"{cell['name']} in the halo of {block['name']}" for cell in placed
                   if overlaps(zone, box_of(cell, macros, units))]
    report(not inside, "halos", f"{len(placed) - len(inside)} of {len(spares)} spares clear of "
           f"{counted(len(blocks), 'block')} grown by {halo[0]:.3f} x {halo[1]:.3f} um", inside)


def tie_state(cell, group, design, macros):
    """Problems of one spare against the base's ties: its inputs on its own tie net, no net on its outputs."""
    number, kind = NAME.fullmatch(cell["name"]).groups()
    pins = macros[cell["master"]]["pins"]
    problems = []
    if kind in TIE_KINDS:
        net = TIE_NET.format(group=number, tie=TIE_KINDS[kind])
        for pin in pins:
            on = design["pin_nets"].get((cell["name"], pin), [])
            if on != [net]:
                problems.append(f"{cell['name']} {pin} is on {', '.join(on) or 'no net'}, not {net}")
        return problems
    net = TIE_NET.format(group=number, tie=group[kind]["tie"])
    for pin, direction in pins.items():
        on = design["pin_nets"].get((cell["name"], pin), [])
        if direction == "INPUT" and on != [net]:
            problems.append(f"{cell['name']} {pin} is on {', '.join(on) or 'no net'}, not {net}")
        elif direction != "INPUT" and on:
            problems.append(f"{cell['name']} {pin} drives {', '.join(on)}")
    return problems


def tie_net_members(design, groups, group, macros):
    """Connections on each group's tie nets that are neither its tie cell's output nor a tied spare input."""
    strays = {}
    for number, kinds in groups.items():
        for tie in ("hi", "lo"):
            net = TIE_NET.format(group=number, tie=tie)
            allowed = {(kinds[kind]["name"], pin) for kind, entry in group.items() if kind in kinds
                       for pin, direction in macros[kinds[kind]["master"]]["pins"].items()
                       if TIE_KINDS.get(kind) == tie or (entry["tie"] == tie and direction == "INPUT")}
            for connection in design["nets"].get(net, []):
                if connection not in allowed:
                    strays.setdefault(net, []).append(connection)
    return strays


def check_ties(groups, group, design, macros):
    spares = [cell for kinds in groups.values() for cell in kinds.values()]
    problems = {cell["name"]: tie_state(cell, group, design, macros) for cell in spares}
    ties = [cell["name"] for cell in spares if NAME.fullmatch(cell["name"])[2] in TIE_KINDS]
    inputs = [line for name, lines in problems.items() if name not in ties for line in lines if " drives " not in line]
    outputs = [line for lines in problems.values() for line in lines if " drives " in line]
    drivers = [line for name in ties for line in problems[name]]
    pins = sum(direction == "INPUT" for cell in spares for direction in macros[cell["master"]]["pins"].values())
    report(not inputs and not drivers, "ties", f"{pins - len(inputs)} of {pins} spare inputs and "
           f"{len(ties) - len({line.split()[0] for line in drivers})} of {len(ties)} tie cells on their own group's "
           "spare_gNN_hi or spare_gNN_lo", drivers + inputs)
    report(not outputs, "outputs", f"{counted(len(outputs), 'spare output')} on a net", outputs)
    strays = tie_net_members(design, groups, group, macros)
    lines = [f"{net}: {instance} {pin}" for net, connections in sorted(strays.items()) for instance, pin in connections]
    report(not lines, "tie nets", f"{2 * len(groups) - len(strays)} of {2 * len(groups)} tie nets hold their own "
           "group's spares alone", lines)


def registers_of(design, macros, spares):
    names = {cell["name"] for cell in spares}
    found = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "CORE" or "CLK" not in master["pins"]:
            continue
        if component["master"].startswith("ICG") or name in names:
            continue
        if component["x"] is None:
            raise Unreadable(f"register {name} is not placed")
        found.append(dict(component, name=name))
    if not found:
        raise Unreadable("the DEF has no registers")
    return found


def check_reach(groups, design, macros, ring):
    """Manhattan distance between cell centres, from every register to the nearest cell of each group."""
    units = design["units"]
    spares = [cell for kinds in groups.values() for cell in kinds.values() if cell["x"] is not None]
    registers = registers_of(design, macros, spares)
    if not spares:
        report(False, "30 um rule", f"{len(registers)} registers and no placed spare")
        return
    cells = [(NAME.fullmatch(cell["name"])[1], centre_of(box_of(cell, macros, units))) for cell in spares]
    reach = REACH_UM * units

    far, worst = [], (0.0, "", "")
    ring_points = []
    for register in registers:
        x, y = centre_of(box_of(register, macros, units))
        nearest = {}
        for number, (cx, cy) in cells:
            distance = abs(cx - x) + abs(cy - y)
            nearest[number] = min(distance, nearest.get(number, distance))
        number, distance = min(nearest.items(), key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, register["name"], number)
        if distance > reach:
            far.append(f"{register['name']} at ({um(x, units)} {um(y, units)}): group {number} nearest, "
                       f"{um(distance, units)} um")
        if ring and register["name"].startswith(ring):
            ring_points.append((x, y))
    report(not far, "30 um rule", f"{len(registers) - len(far)} of {len(registers)} registers within "
           f"{REACH_UM:.0f} um of a spare group, centre to centre, farthest {worst[1]} at {um(worst[0], units)} um "
           f"from group {worst[2]}", far)

    # groups within reach of the centre of the ring node's registers
    # The ring node's output stage sits by its ports, far from its register file, so the rule holds at the centre.
    if ring:
        if not ring_points:
            raise Unreadable(f"no register is named {ring}*")
        rx = sum(x for x, _ in ring_points) / len(ring_points)
        ry = sum(y for _, y in ring_points) / len(ring_points)
        nearest = {}
        for number, (cx, cy) in cells:
            distance = abs(cx - rx) + abs(cy - ry)
            nearest[number] = min(distance, nearest.get(number, distance))
        within = sorted(number for number, value in nearest.items() if value <= reach)
        report(len(within) >= RING_GROUPS, "ring reach", f"{counted(len(within), 'group')} ({', '.join(within) or 'none'}) "
               f"within {REACH_UM:.0f} um of the centre of {len(ring_points)} {ring}* registers at "
               f"({um(rx, units)} {um(ry, units)}), {RING_GROUPS} needed", [])


def write_list(path, groups, design, macros, taken=()):
    units = design["units"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "cell", "x_um", "y_um", "group", "status"])
        for number, kinds in sorted(groups.items()):
            for cell in kinds.values():
                x = um(cell["x"], units) if cell["x"] is not None else ""
                y = um(cell["y"], units) if cell["y"] is not None else ""
                writer.writerow([cell["name"], cell["master"], x, y, number, "used" if cell["name"] in taken else "free"])
    print(f"spare check: wrote {path}, {sum(len(kinds) for kinds in groups.values())} spares")


def check_base(args, group, macros):
    if args.halo:
        halo = tuple(args.halo)
    else:
        settings = read_settings(args.settings or [])
        if "macro_halo_x" not in settings or "macro_halo_y" not in settings:
            raise Unreadable("give --halo or --settings with macro_halo_x and macro_halo_y")
        halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
    print(f"spare check: reading {args.def_file}")
    design = read_def(args.def_file)
    missing = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if missing:
        raise Unreadable(f"no LEF was given for {', '.join(missing[:5])}")

    groups = find_spares(design, group, macros)
    if not groups:
        raise Unreadable(f"{args.def_file} has no spare_gNN_KIND cells")
    spares = [cell for kinds in groups.values() for cell in kinds.values()]
    check_groups(groups, group, macros, args.groups, args.max_area)
    check_places(spares, design, macros, halo)
    check_ties(groups, group, design, macros)
    check_reach(groups, design, macros, args.ring)
    return lambda path: write_list(path, groups, design, macros)


def read_taken(path):
    names = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    return names


def check_eco(args, group, macros):
    print(f"spare check: reading the base {args.base}")
    base = read_def(args.base)
    print(f"spare check: reading the ECO's {args.def_file}")
    design = read_def(args.def_file)
    taken = read_taken(args.taken)

    base_groups = find_spares(base, group, macros)
    base_spares = {cell["name"]: cell for kinds in base_groups.values() for cell in kinds.values()}
    if not base_spares:
        raise Unreadable(f"the base {args.base} has no spares")

    # the list of taken spares
    wrong = [name for name in taken if name not in base_spares]
    twice = sorted({name for name in taken if taken.count(name) > 1})
    report(bool(taken) and not wrong and not twice, "taken list", f"{len(taken)} spares taken of {len(base_spares)}"
           + (f", {len(wrong)} not spares of the base" if wrong else "") + (f", {len(twice)} listed twice" if twice else ""),
           [f"{name} is not a spare of the base" for name in wrong] + [f"{name} is listed twice" for name in twice])
    taken = set(taken)

    # every base spare where the base put it
    components = design["components"]
    gone = sorted(name for name in base_spares if name not in components)
    report(not gone, "present", f"{len(base_spares) - len(gone)} of {len(base_spares)} spares of the base kept", gone)
    moved = []
    for name, cell in sorted(base_spares.items()):
        now = components.get(name)
        if now is None:
            continue
        fields = [field for field in ("master", "x", "y", "orient") if now[field] != cell[field]]
        if fields:
            moved.append(f"{name}: " + ", ".join(f"{field} {cell[field]} in the base, {now[field]} now"
                                                 for field in fields))
        elif now["status"] != "FIXED":
            moved.append(f"{name} is {now['status']}")
    added = sorted(name for name in components if name.startswith("spare") and name not in base_spares)
    report(not moved and not added, "places", f"{len(base_spares) - len(gone) - len(moved)} of {len(base_spares)} "
           "spares FIXED on the base's master, place and orientation" + (f", {len(added)} new spare names" if added else ""),
           moved + [f"{name} is new" for name in added])

    # the taken spares, freed and driving
    # A taken tie cell drives what its net gained over the base, since its output stays on the tie net.
    tie_nets = {net for net in design["nets"] if re.fullmatch(r"spare_g\d\d_(hi|lo)", net)}
    unused = []
    for name in sorted(taken & set(base_spares) & set(components)):
        cell = base_spares[name]
        pins = macros[cell["master"]]["pins"]
        inputs = {pin: design["pin_nets"].get((name, pin), []) for pin, direction in pins.items() if direction == "INPUT"}
        outputs = {pin: design["pin_nets"].get((name, pin), []) for pin, direction in pins.items() if direction != "INPUT"}
        floating = [pin for pin, on in inputs.items() if not on]
        freed = [pin for pin, on in inputs.items() if on and not set(on) & tie_nets]
        if NAME.fullmatch(name)[2] in TIE_KINDS:
            driving = [pin for pin, on in outputs.items()
                       if any(set(design["nets"][net]) - set(base["nets"].get(net, [])) for net in on)]
        else:
            driving = [pin for pin, on in outputs.items()
                       if any(net not in tie_nets and len(design["nets"][net]) > 1 for net in on)]
        if floating:
            unused.append(f"{name}: {', '.join(floating)} on no net")
        if inputs and not freed:
            unused.append(f"{name}: every input still on a tie net")
        if not driving:
            unused.append(f"{name}: {', '.join(outputs) or 'no output'} drives no load")
    report(not unused, "taken", f"{len(taken) - len({line.split(':')[0] for line in unused})} of {len(taken)} taken "
           "spares with an input off the tie nets and a driven output", unused)

    # the spares left alone
    free_groups = {}
    for number, kinds in base_groups.items():
        for kind, cell in kinds.items():
            if cell["name"] not in taken and cell["name"] in components:
                free_groups.setdefault(number, {})[kind] = cell
    free = [cell for kinds in free_groups.values() for cell in kinds.values()]
    untied = [problem for cell in free for problem in tie_state(cell, group, design, macros)]
    report(not untied, "free", f"{len(free) - len({line.split()[0] for line in untied})} of {len(free)} spares "
           "left fully tied with no output net", untied)

    changed = []
    for cell in free:
        for pin in macros[cell["master"]]["pins"]:
            before = base["pin_nets"].get((cell["name"], pin), [])
            after = design["pin_nets"].get((cell["name"], pin), [])
            if before != after:
                changed.append(f"{cell['name']} {pin}: {', '.join(before) or 'no net'} in the base, "
                               f"{', '.join(after) or 'no net'} now")

    # a tie net can lose the pins of taken spares, and gains loads only where its tie cell was taken
    for number, kinds in base_groups.items():
        for kind, tie in TIE_KINDS.items():
            net = TIE_NET.format(group=number, tie=tie)
            if kind in kinds and kinds[kind]["name"] in taken:
                continue
            before = set(base["nets"].get(net, []))
            for instance, pin in design["nets"].get(net, []):
                if (instance, pin) not in before:
                    changed.append(f"{net} gained {instance} {pin}")
    report(not changed, "unchanged", f"{len(free) - len({line.split()[0] for line in changed if ':' in line})} of "
           f"{len(free)} spares outside the list, and their tie nets, as in the base", changed)

    return lambda path: write_list(path, base_groups, design, macros, taken)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("base", "eco"))
    parser.add_argument("def_file")
    parser.add_argument("--label", help="the level's name in the report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True, help="the Tcl file that defines spare_group")
    parser.add_argument("--csv", help="spare list to write")
    parser.add_argument("--settings", nargs="+", help="layout settings with macro_halo_x and macro_halo_y")
    parser.add_argument("--halo", nargs=2, type=float, metavar=("X", "Y"), help="block halo in um")
    parser.add_argument("--groups", nargs=2, type=int, metavar=("MIN", "MAX"), help="accepted number of groups")
    parser.add_argument("--max-area", type=float, help="area of all spares, um2")
    parser.add_argument("--ring", help="name prefix of registers that need two groups within reach")
    parser.add_argument("--base", help="the base's DEF, for eco")
    parser.add_argument("--taken", help="spares that the ECO took, one name a line, for eco")
    args = parser.parse_args()
    label = args.label or Path(args.def_file).stem

    print(f"spare check: {label}, {args.mode} layout {args.def_file}")

    # drop an old list first, so that a failed check leaves none behind
    if args.csv:
        Path(args.csv).unlink(missing_ok=True)
    try:
        if args.mode == "base" and not args.groups:
            raise Unreadable("give --groups MIN MAX")
        if args.mode == "eco" and not (args.base and args.taken):
            raise Unreadable("give --base and --taken")
        group = read_group(args.group)
        macros = read_lefs(args.lef)
        unknown = sorted({entry["master"] for entry in group.values()} - set(macros))
        if unknown:
            raise Unreadable(f"no LEF was given for the group's {', '.join(unknown)}")
        write = (check_base if args.mode == "base" else check_eco)(args, group, macros)
    except Unreadable as error:
        print(f"SPARES FAIL cannot run: {error}")
        sys.exit(1)

    failed = [name for name, passed in results if not passed]
    if not results:
        print("SPARES FAIL cannot run: no check was made")
        sys.exit(1)
    if failed:
        print(f"SPARES FAIL {label}: {len(failed)} of {len(results)} checks failed ({', '.join(failed)})")
        sys.exit(1)
    if args.csv:
        write(args.csv)
    print(f"SPARES PASS {label}: {len(results)} checks")


if __name__ == "__main__":
    main()
