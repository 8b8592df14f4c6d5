"""Layout picture"""

import argparse
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow), frame width in pixels
STYLE = [
    ("OUTLINE", 0xd8d8d8, 0x8c8c8c, 0, 1),
    ("M4.PIN", 0xff2020, 0xff2020, 0, 1),
    ("M5.PIN", 0xff2020, 0xff2020, 0, 1),
    ("M7.PIN", 0xff2020, 0xff2020, 0, 1),
    ("M6", 0xf0a040, 0xf0a040, 0, 1),
    ("M7", 0x40b060, 0x40b060, 0, 1),
    ("M8", 0xa070d0, 0xa070d0, 0, 1),
    ("M9", 0x5080e0, 0x5080e0, 0, 1),
]

# drawn over the layout, in this order
OVERLAY = [
    ("BUMP.VDD", 0xd02020, 0xd02020, 1, 2),
    ("BUMP.VSS", 0x1040d0, 0x1040d0, 1, 2),
    ("MACRO", 0x000000, 0x000000, 1, 3),
    ("MARK", 0xe000e0, 0xe000e0, 1, 2),
    ("LABEL.BACK", 0xffffff, 0xffffff, 0, 1),
    ("LABEL", 0x000000, 0x000000, 0, 1),
    ("BUMP.LABEL.VDD", 0xd02020, 0xd02020, 0, 1),
    ("BUMP.LABEL.VSS", 0x1040d0, 0x1040d0, 0, 1),
]

# stroke font of the labels, and its extent per um of text size around a centred label
FONT = 2
CHARACTER_WIDTH = 0.87
BELOW_CENTRE = 1.0
ABOVE_CENTRE = 0.7


def fail(text):
    sys.exit(f"picture: {text}")


def block_masters(lef_files):
    """Names of the LEF macros of class BLOCK."""
    masters = set()
    for path in lef_files:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                masters.add(name)
    return masters


def die_area(def_file):
    """The DEF's die box in um."""
    units = None
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match[1])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return db.DBox(*(int(value) / units for value in match.groups()))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_file} has no UNITS and DIEAREA ahead of its components")


def bump_sites(path, die):
    """Each bump as (net, centre x, centre y, pad size), from the sign-off supply sources."""
    text = Path(path).read_text()
    match = re.search(r"(\d+) bumps on a ([\d.]+) um grid, ([\d.]+) um pads", text)
    if not match:
        fail(f"{path} does not state its bump count, grid and pad")
    count, pitch, pad = int(match[1]), float(match[2]), float(match[3])
    sources = tomllib.loads(text).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path} has no power sources")

    # place each feed point on the bump grid centred on the die
    columns = math.floor((die.width() - pad) / pitch) + 1
    rows = math.floor((die.height() - pad) / pitch) + 1
    first_x = die.left + (die.width() - (columns - 1) * pitch) / 2
    first_y = die.bottom + (die.height() - (rows - 1) * pitch) / 2
    sites = {}
    for net, points in sources.items():
        for _, x, y in points:
            column, row = round((x - first_x) / pitch), round((y - first_y) / pitch)
            centre_x, centre_y = first_x + column * pitch, first_y + row * pitch
            if abs(x - centre_x) > pad / 2 or abs(y - centre_y) > pad / 2:
                fail(f"{net} feed point ({x}, {y}) lies under no bump pad")
            if sites.setdefault((column, row), net) != net:
                fail(f"the bump at ({centre_x:.3f}, {centre_y:.3f}) feeds both {sites[(column, row)]} and {net}")
    if len(sites) != count:
        fail(f"{path} states {count} bumps, its feed points lie under {len(sites)}")
    return [(net, first_x + column * pitch, first_y + row * pitch, pad) for (column, row), net in sorted(sites.items())]


def add_text(cell, text_layer, back_layer, text, box, size):
    """Write text centred in a box, turned if it fits better along the box's height, on a white patch."""
    def fitted(length, across):
        return min(size, 0.9 * length / (CHARACTER_WIDTH * len(text)), 0.8 * across / (BELOW_CENTRE + ABOVE_CENTRE))

    flat, upright = fitted(box.width(), box.height()), fitted(box.height(), box.width())
    size = max(flat, upright)
    centre = box.center()
    place = db.DTrans(1 if upright > flat else 0, False, centre.x, centre.y)
    label = db.DText(text, place, size, -1)
    label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(label)
    half_length = (CHARACTER_WIDTH * len(text) / 2 + 0.2) * size
    patch = db.DBox(-half_length, -BELOW_CENTRE * size, half_length, ABOVE_CENTRE * size)
    cell.shapes(back_layer).insert(patch.transformed(place))


def show(view, index, layout, styles, names):
    for name, fill, frame, dither, width in styles:
        if name not in names:
            continue
        info = next(layer for layer in layout.layer_infos() if layer.name == name)
        node = lay.LayerPropertiesNode()
        node.source_layer = info.layer
        node.source_datatype = info.datatype
        node.source_name = info.name
        node.source_cellview = index
        node.fill_color, node.frame_color, node.dither_pattern, node.width = fill, frame, dither, width
        view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", nargs="*", default=[name for name, *_ in STYLE])
    parser.add_argument("--bumps")
    parser.add_argument("--mark", help="file naming instances to ring, one a line")
    args = parser.parse_args()

    # read the DEF with cell outlines in place of cell layouts
    # LEF paths are taken from the DEF's folder unless they are absolute.
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_via_geometry = False
    config.produce_routing = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_special_routing = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.macro_resolution_mode = 1
    config.produce_labels = False
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    die = die_area(args.def_file)
    print(f"picture: read {args.def_file}, {layout.layers()} layers, die {die.width():.3f} x {die.height():.3f} um")

    # frame and name every block instance
    # Labels are sized to the die, so that they read alike on every picture of a level.
    overlay = {name: layout.layer(db.LayerInfo(name)) for name, *_ in OVERLAY}
    label_height = min(die.width(), die.height()) / 33
    masters = block_masters(args.lef)
    blocks = [instance for instance in top.each_inst() if instance.cell.name in masters]
    if not blocks:
        fail(f"{args.def_file} places no block of {', '.join(sorted(masters)) or 'the given LEFs'}")
    for instance in sorted(blocks, key=lambda item: item.property("name")):
        box = instance.dbbox()
        top.shapes(overlay["MACRO"]).insert(box)
        add_text(top, overlay["LABEL"], overlay["LABEL.BACK"], instance.property("name"), box, label_height)
        print(f"picture: {instance.property('name')} ({instance.cell.name}) at {box}")

    # draw the bump pads, each with its net
    if args.bumps:
        sites = bump_sites(args.bumps, die)
        for net, x, y, pad in sites:
            if net not in ("VDD", "VSS"):
                fail(f"{args.bumps} has a source on {net}, which has no colour")
            pad_box = db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            top.shapes(overlay[f"BUMP.{net}"]).insert(pad_box)
            tag = db.DBox(x - pad / 2, y + pad / 6, x + pad / 2, y + pad / 2)
            add_text(top, overlay[f"BUMP.LABEL.{net}"], overlay["LABEL.BACK"], net, tag, pad / 5)
        print(f"picture: {len(sites)} bumps from {args.bumps}, "
              f"{sum(net == 'VDD' for net, *_ in sites)} VDD and {sum(net == 'VSS' for net, *_ in sites)} VSS")

    # ring each marked instance, since a cell is about a pixel wide at this scale
    if args.mark:
        names = [line.strip() for line in Path(args.mark).read_text().splitlines() if line.strip()]
        places = {instance.property("name"): instance.dbbox() for instance in top.each_inst()}
        missing = [name for name in names if name not in places]
        if not names or missing:
            fail(f"{args.mark} names {len(names)} instances, {len(missing)} of them not in {args.def_file}: {missing[:3]}")
        radius = min(die.width(), die.height()) / 80
        for name in names:
            centre = places[name].center()
            top.shapes(overlay["MARK"]).insert(db.DBox(centre.x - radius, centre.y - radius,
                                                        centre.x + radius, centre.y + radius))
        print(f"picture: {len(names)} instances from {args.mark} ringed")

    # show the chosen layers, then the overlay
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(FONT))
    index = view.show_layout(layout, False)
    view.max_hier()
    show(view, index, layout, STYLE, set(args.layers) & {layer.name for layer in layout.layer_infos()})
    show(view, index, layout, OVERLAY, {name for name, *_ in OVERLAY})
    view.zoom_fit()

    # keep the layout's aspect in the picture, drawn at twice the size and scaled down
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, db.DBox(), False)
    sources = args.def_file + (f" and {args.bumps}" if args.bumps else "") + (f", marking {args.mark}" if args.mark else "")
    label(args.out, f"Drawn by flow/lib/picture.py from {sources}")
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")


def label(path, text):
    """Add a comment chunk after the PNG header, naming the generator."""
    data = Path(path).read_bytes()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end_of_header = 8 + 4 + 4 + 13 + 4
    Path(path).write_bytes(data[:end_of_header] + chunk + data[end_of_header:])


if __name__ == "__main__":
    main()
