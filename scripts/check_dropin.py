#!/usr/bin/env python3
"""Drop-in check"""

import argparse
import hashlib
import re
import sys
import tomllib
from fractions import Fraction
from pathlib import Path

SHOWN = 8
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
IGNORED_PIN_FIELDS = ("ANTENNA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
IGNORED_LEF_STATEMENTS = ("ANTENNA", "SHAPE", "CLASS", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "WIDTH")

failures = []
compared = []


class Unreadable(Exception):
    pass


def report(passed, name, text, details=()):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    for line in details[:SHOWN]:
        print(f"    {line}")
    if len(details) > SHOWN:
        print(f"    and {len(details) - SHOWN} more")
    compared.append(name)
    if not passed:
        failures.append(name)


def um(value):
    return f"{float(value):.3f}"


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")


def points_of(tokens, where):
    """Leading words, then every ( x y ) point of a DEF field."""
    lead = []
    index = 0
    while index < len(tokens) and tokens[index] != "(":
        lead.append(tokens[index])
        index += 1
    points = []
    while index < len(tokens):
        if index + 3 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
            raise Unreadable(f"{where}: unreadable point in '{' '.join(tokens)}'")
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise Unreadable(f"{where}: unreadable point in '{' '.join(tokens)}'")
        index += 4
    return lead, points


def rectangle(layer, extras, first, second):
    (x0, y0), (x1, y1) = first, second
    return ("rect", layer, tuple(extras), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shape_text(shape):
    if shape[0] == "rect":
        return f"{shape[1]} ({um(shape[3])} {um(shape[4])}) ({um(shape[5])} {um(shape[6])})"
    if shape[0] == "polygon":
        return f"{shape[1]} polygon " + " ".join(f"({um(x)} {um(y)})" for x, y in shape[3])
    return f"via {shape[1]} at ({um(shape[3])} {um(shape[4])})"


def place_shape(shape, origin, orient, scale):
    """A pin shape relative to its port's place, in um of the die."""
    turn = ORIENTS[orient]

    def moved(x, y):
        dx, dy = turn(x, y)
        return (Fraction(origin[0] + dx, scale), Fraction(origin[1] + dy, scale))

    if shape[0] == "rect":
        return rectangle(shape[1], shape[2], moved(shape[3], shape[4]), moved(shape[5], shape[6]))
    if shape[0] == "polygon":
        return ("polygon", shape[1], shape[2], tuple(moved(x, y) for x, y in shape[3]))
    return ("via", shape[1], shape[2], *moved(shape[3], shape[4]))


def read_pin(statement, where, scale):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{where}: unreadable pin '{statement[:80]}'")
    name = tokens[1].replace("\\", "")
    where = f"{where}: pin {name}"
    fields = []
    for token in tokens[2:]:
        if token == "+":
            fields.append([])
        elif fields:
            fields[-1].append(token)
        else:
            raise Unreadable(f"{where}: unreadable '{token}' after the name")

    pin = {"name": name, "special": False, "direction": "", "use": ""}
    ports = []
    for keyword, *args in fields:
        if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and not ports:
            ports.append({"shapes": [], "place": None})
        if keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("NET", "DIRECTION", "USE") and len(args) == 1:
            pin[keyword.lower()] = args[0]
        elif keyword == "LAYER" and args:
            extras, points = points_of(args[1:], where)
            if len(points) != 2:
                raise Unreadable(f"{where}: a LAYER rectangle needs two points")
            ports[-1]["shapes"].append(rectangle(args[0], extras, *points))
        elif keyword == "POLYGON" and args:
            extras, points = points_of(args[1:], where)
            if len(points) < 3:
                raise Unreadable(f"{where}: a POLYGON needs three points or more")
            ports[-1]["shapes"].append(("polygon", args[0], tuple(extras), tuple(points)))
        elif keyword == "VIA" and args:
            extras, points = points_of(args[1:], where)
            if len(points) != 1:
                raise Unreadable(f"{where}: a VIA needs one point")
            ports[-1]["shapes"].append(("via", args[0], tuple(extras), *points[0]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            lead, points = points_of(args[:-1], where)
            if lead or len(points) != 1 or args[-1] not in ORIENTS:
                raise Unreadable(f"{where}: unreadable place '+ {keyword} {' '.join(args)}'")
            ports[-1]["place"] = (points[0], args[-1])
        elif not keyword.startswith(IGNORED_PIN_FIELDS):
            raise Unreadable(f"{where}: unreadable field '+ {keyword} {' '.join(args)}'")

    # place every port's shapes on the die
    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unreadable(f"{where}: a port has shapes but no place")
        for shape in port["shapes"]:
            shapes.append(place_shape(shape, *port["place"], scale))
    if not shapes:
        raise Unreadable(f"{where}: no placed shape")
    pin["shapes"] = tuple(sorted(shapes, key=repr))
    return pin


def read_def(path):
    """Design name, die outline in um and pins with their shapes on the die."""
    text = read_text(path)
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    scale = int(units[1])
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    if not design:
        raise Unreadable(f"{path}: no DESIGN line")

    # die outline
    die = re.search(r"^\s*DIEAREA ([^;]*);", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    lead, points = points_of(die[1].split(), f"{path}: DIEAREA")
    if lead or len(points) < 2:
        raise Unreadable(f"{path}: unreadable DIEAREA '{die[1].strip()}'")
    outline = tuple((Fraction(x, scale), Fraction(y, scale)) for x, y in points)

    # pins
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    statements = [statement.strip() for statement in section[2].split(";")]
    if statements[-1]:
        raise Unreadable(f"{path}: the PINS section ends without ';'")
    pins = {}
    for statement in statements[:-1]:
        pin = read_pin(statement, str(path), scale)
        if pin["name"] in pins:
            raise Unreadable(f"{path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    if len(pins) != int(section[1]):
        raise Unreadable(f"{path}: PINS says {section[1]}, {len(pins)} read")
    if not any(not pin["special"] for pin in pins.values()):
        raise Unreadable(f"{path}: no signal pins")
    return {"design": design[1], "outline": outline, "pins": pins}


def outline_text(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    size = f"{um(max(xs) - min(xs))} x {um(max(ys) - min(ys))} um"
    if len(outline) == 2:
        return f"{size} at ({um(min(xs))} {um(min(ys))})"
    return f"{size}, polygon " + " ".join(f"({um(x)} {um(y)})" for x, y in outline)


def edge_of(pin, box):
    """The die edge that a pin touches, and its place along that edge."""
    coordinates = []
    for shape in pin["shapes"]:
        if shape[0] == "rect":
            coordinates += [shape[3:5], shape[5:7]]
        elif shape[0] == "polygon":
            coordinates += list(shape[3])
        else:
            coordinates.append(shape[3:5])
    low_x = min(x for x, _ in coordinates)
    low_y = min(y for _, y in coordinates)
    high_x = max(x for x, _ in coordinates)
    high_y = max(y for _, y in coordinates)
    touched = [name for name, touches in (("south", low_y == box[1]), ("west", low_x == box[0]),
                                           ("north", high_y == box[3]), ("east", high_x == box[2])) if touches]
    edge = f"{'-'.join(touched)} edge" if touched else "off the boundary"
    along = (low_x, low_y) if touched in (["south"], ["north"]) else (low_y, low_x)
    return edge, along


def pin_order(design):
    """Signal pins on each die edge, west to east along south and north, south to north along west and east."""
    xs = [x for x, _ in design["outline"]]
    ys = [y for _, y in design["outline"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = {}
    for pin in design["pins"].values():
        if pin["special"]:
            continue
        edge, along = edge_of(pin, box)
        edges.setdefault(edge, []).append((along, pin["name"]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def compare_defs(label, grade, reference):
    report(grade["design"] == reference["design"], f"{label} design",
           f"{grade['design']}, reference {reference['design']}")
    report(grade["outline"] == reference["outline"], f"{label} outline",
           f"die {outline_text(grade['outline'])}, reference {outline_text(reference['outline'])}")

    # pin names
    names, reference_names = set(grade["pins"]), set(reference["pins"])
    supply = sum(pin["special"] for pin in grade["pins"].values())
    details = [f"{name}: missing from the grade" for name in sorted(reference_names - names)]
    details += [f"{name}: not in the reference" for name in sorted(names - reference_names)]
    report(not details, f"{label} pins", f"{len(names)} pins ({len(names) - supply} signal, {supply} supply), "
           f"reference {len(reference_names)}", details)
    common = sorted(names & reference_names)

    # directions
    details = []
    for name in common:
        ours, theirs = grade["pins"][name], reference["pins"][name]
        kind = [(pin["direction"], pin["use"], "special" if pin["special"] else "signal") for pin in (ours, theirs)]
        if kind[0] != kind[1]:
            details.append(f"{name}: {' '.join(kind[0])}, reference {' '.join(kind[1])}")
    report(not details, f"{label} pin directions", f"{len(common) - len(details)} of {len(common)} pins alike",
           details)

    # layers, shapes and positions
    details = []
    for name in common:
        ours, theirs = grade["pins"][name]["shapes"], reference["pins"][name]["shapes"]
        if ours != theirs:
            extra = [shape for shape in ours if shape not in theirs]
            missing = [shape for shape in theirs if shape not in ours]
            text = f"{name}: {shape_text(extra[0]) if extra else 'nothing'}"
            text += f", reference {shape_text(missing[0]) if missing else 'nothing'}"
            if len(extra) + len(missing) > 2:
                text += f" ({len(extra)} shapes differ, {len(missing)} in the reference)"
            details.append(text)
    shapes = sum(len(grade["pins"][name]["shapes"]) for name in common)
    layers = sorted({shape[1] for name in common for shape in grade["pins"][name]["shapes"]})
    report(not details, f"{label} pin shapes", f"{len(common) - len(details)} of {len(common)} pins in place, "
           f"{shapes} shapes on {', '.join(layers)}", details)

    # edge of each pin, then the order of the pins that both put on that edge
    ours, theirs = pin_order(grade), pin_order(reference)
    where = {name: edge for edge, names in ours.items() for name in names}
    reference_where = {name: edge for edge, names in theirs.items() for name in names}
    details = [f"{name}: {where[name]}, reference {reference_where[name]}"
               for name in sorted(set(where) & set(reference_where)) if where[name] != reference_where[name]]
    for edge in sorted(set(ours) | set(theirs)):
        first = [name for name in ours.get(edge, []) if reference_where.get(name) == edge]
        second = [name for name in theirs.get(edge, []) if where.get(name) == edge]
        details += [f"{edge} #{index + 1}: {here}, reference {there}"
                    for index, (here, there) in enumerate(zip(first, second)) if here != there]
    counts = ", ".join(f"{len(names)} {edge if edge == 'off the boundary' else 'on the ' + edge}"
                       for edge, names in sorted(ours.items()))
    report(not details, f"{label} pin order", f"signal pins {counts}", details)


def read_lef(path):
    """Each macro's size, origin and pin shapes in um."""
    text = read_text(path)
    if not re.search(r"^\s*END LIBRARY\s*$", text, re.M):
        raise Unreadable(f"{path}: no END LIBRARY, the file is cut short")
    macros = {}
    for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        where = f"{path}: macro {name}"
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
        origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
        try:
            size = (Fraction(size[1]), Fraction(size[2])) if size else None
            origin = (Fraction(origin[1]), Fraction(origin[2])) if origin else (Fraction(0), Fraction(0))
        except ValueError:
            raise Unreadable(f"{where}: unreadable SIZE or ORIGIN")
        if size is None:
            raise Unreadable(f"{where}: no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
            pins[pin[1].replace("\\", "")] = read_lef_pin(pin[2], f"{where}: pin {pin[1]}")
        if not pins:
            raise Unreadable(f"{where}: no pins")
        macros[name] = {"size": size, "origin": origin, "pins": pins}
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    return macros


def read_lef_pin(body, where):
    tokens = body.split()
    shapes = []
    layer = None
    index = 0
    while index < len(tokens):
        if tokens[index] in ("PORT", "END"):
            index += 1
            continue
        end = tokens.index(";", index) if ";" in tokens[index:] else -1
        if end < 0:
            raise Unreadable(f"{where}: '{' '.join(tokens[index:index + 6])}' has no ';'")
        keyword, args = tokens[index], tokens[index + 1:end]
        index = end + 1
        if args[:1] == ["MASK"]:
            extras, args = tuple(args[:2]), args[2:]
        else:
            extras = ()
        try:
            numbers = [Fraction(value) for value in args] if keyword in ("RECT", "POLYGON", "PATH") else []
        except ValueError:
            raise Unreadable(f"{where}: unreadable '{keyword} {' '.join(args)}'")
        if keyword == "LAYER" and args:
            layer = args[0]
        elif keyword in ("RECT", "POLYGON", "PATH") and layer is None:
            raise Unreadable(f"{where}: {keyword} before any LAYER")
        elif keyword == "RECT" and len(numbers) == 4:
            shapes.append(rectangle(layer, extras, numbers[:2], numbers[2:]))
        elif keyword in ("POLYGON", "PATH") and len(numbers) >= 4 and len(numbers) % 2 == 0:
            shapes.append((keyword.lower(), layer, extras, tuple(zip(numbers[::2], numbers[1::2]))))
        elif keyword == "VIA" and len(args) == 3:
            try:
                shapes.append(("via", args[2], extras, Fraction(args[0]), Fraction(args[1])))
            except ValueError:
                raise Unreadable(f"{where}: unreadable 'VIA {' '.join(args)}'")
        elif keyword in ("DIRECTION", "USE") or keyword.startswith(IGNORED_LEF_STATEMENTS):
            continue
        else:
            raise Unreadable(f"{where}: unreadable '{keyword} {' '.join(args)}'")
    if not shapes:
        raise Unreadable(f"{where}: no shapes")
    return tuple(sorted(shapes, key=repr))


def compare_lefs(grade, reference):
    names, reference_names = set(grade), set(reference)
    details = [f"{name}: missing from the grade" for name in sorted(reference_names - names)]
    details += [f"{name}: not in the reference" for name in sorted(names - reference_names)]
    report(not details, "abstract macros", ", ".join(sorted(names)), details)

    for name in sorted(names & reference_names):
        ours, theirs = grade[name], reference[name]
        size = f"{um(ours['size'][0])} x {um(ours['size'][1])} um"
        reference_size = f"{um(theirs['size'][0])} x {um(theirs['size'][1])} um"
        if ours["origin"] != theirs["origin"]:
            size += f" from ({um(ours['origin'][0])} {um(ours['origin'][1])})"
            reference_size += f" from ({um(theirs['origin'][0])} {um(theirs['origin'][1])})"
        report(ours["size"] == theirs["size"] and ours["origin"] == theirs["origin"], f"abstract {name} size",
               f"SIZE {size}, reference {reference_size}")

        # pins and their shapes
        pins, reference_pins = set(ours["pins"]), set(theirs["pins"])
        details = [f"{pin}: missing from the grade" for pin in sorted(reference_pins - pins)]
        details += [f"{pin}: not in the reference" for pin in sorted(pins - reference_pins)]
        report(not details, f"abstract {name} pins", f"{len(pins)} pins, reference {len(reference_pins)}", details)
        details = []
        common = sorted(pins & reference_pins)
        for pin in common:
            mine, other = ours["pins"][pin], theirs["pins"][pin]
            if mine != other:
                extra = [shape for shape in mine if shape not in other]
                missing = [shape for shape in other if shape not in mine]
                details.append(f"{pin}: {shape_text(extra[0]) if extra else 'nothing'}, "
                               f"reference {shape_text(missing[0]) if missing else 'nothing'}")
        shapes = sum(len(ours["pins"][pin]) for pin in common)
        report(not details, f"abstract {name} pin shapes",
               f"{len(common) - len(details)} of {len(common)} pins alike, {shapes} shapes", details)


def bump_files(path, root, seen=None):
    """Files that give power.sources, through the include chain of a sign-off configuration."""
    seen = set() if seen is None else seen
    text = read_text(path)
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: not TOML: {error}")
    include = data.get("include", [])
    if isinstance(include, str):
        include = [include]
    if not isinstance(include, list) or not all(isinstance(entry, str) for entry in include):
        raise Unreadable(f"{path}: include is neither a path nor a list of paths")
    found = {}
    if isinstance(data.get("power"), dict) and "sources" in data["power"]:
        found[Path(path).resolve()] = str(path)
    for entry in include:
        resolved = (root / entry).resolve()
        if resolved in seen:
            continue
        seen.add(resolved)
        found.update(bump_files(root / entry, root, seen))
    return found


def compare_bumps(grade_path, reference_path, root):
    reference = bump_files(reference_path, root)
    grade = bump_files(grade_path, root)
    if not reference:
        raise Unreadable(f"{reference_path}: no included file gives power.sources")
    if len(reference) > 1:
        raise Unreadable(f"{reference_path}: several files give power.sources: {', '.join(sorted(reference.values()))}")

    # name the one bump file, its digest and its bumps
    bumps_path = next(iter(reference))
    digest = hashlib.sha256(bumps_path.read_bytes()).hexdigest()
    sources = tomllib.loads(read_text(bumps_path))["power"]["sources"]
    if not isinstance(sources, dict) or not all(isinstance(sites, list) for sites in sources.values()):
        raise Unreadable(f"{reference[bumps_path]}: power.sources is not a table of lists")
    counts = ", ".join(f"{len(sites)} {net}" for net, sites in sorted(sources.items()))
    print(f"bump file {reference[bumps_path]}: {counts} bumps, SHA-256 {digest}")

    details = [f"{text}: not in {reference_path}" for path, text in sorted(grade.items()) if path not in reference]
    details += [f"{text}: missing from {grade_path}" for path, text in sorted(reference.items()) if path not in grade]
    names = ", ".join(sorted(grade.values())) or "no bump file"
    report(not details, "bump map", f"{grade_path} includes {names}, {reference_path} includes "
           f"{reference[bumps_path]}", details)


def section(label, title, work):
    print(f"{label}: {title}")
    try:
        work()
    except Unreadable as error:
        print(f"FAIL {label}: {error}")
        failures.append(f"{label} unreadable")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs=2, required=True, metavar=("GRADE", "REFERENCE"), help="final DEFs")
    parser.add_argument("--partition", nargs=2, required=True, metavar=("GRADE", "REFERENCE"), help="final DEFs")
    parser.add_argument("--abstract", nargs=2, required=True, metavar=("GRADE", "REFERENCE"),
                        help="the partition's LEF abstracts")
    parser.add_argument("--config", nargs=2, required=True, metavar=("GRADE", "REFERENCE"),
                        help="the top's sign-off configurations")
    parser.add_argument("--root", default=".", help="the folder that includes are relative to")
    args = parser.parse_args()
    root = Path(args.root)

    section("top", f"{args.top[0]} against {args.top[1]}",
            lambda: compare_defs("top", read_def(args.top[0]), read_def(args.top[1])))
    section("partition", f"{args.partition[0]} against {args.partition[1]}",
            lambda: compare_defs("partition", read_def(args.partition[0]), read_def(args.partition[1])))
    section("abstract", f"{args.abstract[0]} against {args.abstract[1]}",
            lambda: compare_lefs(read_lef(args.abstract[0]), read_lef(args.abstract[1])))
    section("bump map", f"{args.config[0]} against {args.config[1]}",
            lambda: compare_bumps(Path(args.config[0]), Path(args.config[1]), root))

    if failures:
        print(f"DROP-IN FAIL ({len(failures)} failed: {', '.join(failures)})")
        sys.exit(1)
    print(f"DROP-IN PASS ({len(compared)} items alike)")


if __name__ == "__main__":
    main()
