import argparse
import re

import klayout.db as db
import klayout.lay as lay

# layer: fill, frame, stipple
STYLE = {
    "M6.BLK": (0x8ab4f8, 0x8ab4f8, 2),
    "PLACEMENT_BLK": (0xf4b400, 0xf4b400, 3),
    "OUTLINE": (0x5f6368, 0x202124, 1),
    "M6": (0x00acc1, 0x00acc1, 3),
    "M4.PIN": (0xd93025, 0xd93025, 0),
    "M6.PIN": (0x188038, 0x188038, 5),
}
# a routed design: wires by layer over the register files' and blocks' obstructions, no cell outlines
ROUTED = {
    "M3.OBS": (0xbdbdbd, 0x757575, 0),
    "M3": (0x8ab4f8, 0x8ab4f8, 9),
    "M4": (0xf28b82, 0xf28b82, 9),
    "M5": (0x81c995, 0x188038, 9),
    "M6": (0xc58af9, 0xa142f4, 9),
    "M6.BLK": (0x1a73e8, 0x1a73e8, 2),
    "M4.PIN": (0xd93025, 0xd93025, 0),
    "M6.PIN": (0x188038, 0x188038, 5),
}

def main():
    parser = argparse.ArgumentParser(description="picture of a placed design from its DEF")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--markers", help="congestion report of a global route, drawn over the picture")
    parser.add_argument("--routed", action="store_true", help="draw the wires of M3 to M6 in place of the cells")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    # the cells' LEF geometry, as no GDS is read
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    layout = db.Layout()
    layout.read(args.design, options)

    # crowded gcells, by the tracks that they lack
    style = dict(ROUTED if args.routed else STYLE)
    if args.markers:
        crowding = {"CROWDED": (0xfbbc04, 0xfbbc04, 0), "OVERFLOW": (0xd93025, 0xd93025, 0)}
        layers = {name: layout.layer(db.LayerInfo(1000 + index, 0, name)) for index, name in enumerate(crowding)}
        style.update(crowding)
        with open(args.markers) as file:
            congestion = 0
            for line in file:
                found = re.search(r"congestion:(\d+)", line)
                if found:
                    congestion = int(found.group(1))
                box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if box:
                    layer = layers["OVERFLOW" if congestion >= 3 else "CROWDED"]
                    layout.top_cell().shapes(layer).insert(db.DBox(*(float(value) for value in box.groups())))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in style:
            continue
        fill, frame, pattern = style[info.name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.name} {info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
