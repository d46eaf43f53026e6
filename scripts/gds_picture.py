"""Draw a GDS file, every level of its hierarchy, to a PNG."""
import argparse

import klayout.db as db
import klayout.lay as lay


# wiring layers by GDS number, the lower ones dark
COLOURS = {19: 0x707070, 20: 0x3050c0, 30: 0x30a050, 40: 0xd04040, 50: 0xa040c0, 60: 0xe0a020, 70: 0x20b0c0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--hide-from", type=int, help="hide this GDS layer number and those above it")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        colour = COLOURS.get(node.source_layer)
        if node.source_datatype != 0 or colour is None:
            node.visible = False
        elif args.hide_from is not None and node.source_layer >= args.hide_from:
            node.visible = False
        else:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1
        layers.next()
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    if box.empty():
        raise SystemExit("%s: the top cell is empty" % args.gds)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print("%s: %d x %d px of %.1f x %.1f um" % (args.png, args.width, height, box.width(), box.height()))


if __name__ == "__main__":
    main()
