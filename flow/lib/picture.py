"""Layout picture"""

import argparse
import struct
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("OUTLINE", 0xd8d8d8, 0x8c8c8c, 0),
    ("M4.PIN", 0xff2020, 0xff2020, 0),
    ("M5.PIN", 0xff2020, 0xff2020, 0),
    ("M7.PIN", 0xff2020, 0xff2020, 0),
    ("M6", 0xf0a040, 0xf0a040, 0),
    ("M7", 0x40b060, 0x40b060, 0),
    ("M8", 0xa070d0, 0xa070d0, 0),
    ("M9", 0x5080e0, 0x5080e0, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", nargs="*", default=[name for name, *_ in STYLE])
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
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"picture: read {args.def_file}, {layout.layers()} layers")

    # show the chosen layers only
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer in layout.layer_infos():
        style = next((item for item in STYLE if item[0] == layer.name), None)
        if style is None or layer.name not in args.layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source_layer = layer.layer
        node.source_datatype = layer.datatype
        node.source_name = layer.name
        node.source_cellview = index
        node.fill_color, node.frame_color, node.dither_pattern = style[1:]
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()

    # keep the layout's aspect in the picture
    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    label(args.out, f"Drawn by flow/lib/picture.py from {args.def_file}")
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
