import argparse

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


def main():
    parser = argparse.ArgumentParser(description="picture of a placed design from its DEF")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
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
        if info.name not in STYLE:
            continue
        fill, frame, pattern = STYLE[info.name]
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
