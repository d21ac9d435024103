"""Layout picture of a GDS: the layers drawn over the top cell, one PNG.

usage: python3 flow/gds_picture.py LAYOUT.gds OUT.png [--width PX]
                                   [--lyp LAYER_PROPERTIES] [--only L/D ...]

Shapes of all hierarchy levels are drawn, with the layer properties file's
colours when one is given. --only draws just the layers named, such as the
signal metals and vias, which the supply straps, fill and implant layers
would otherwise cover. Used for the layout pictures under runs/.
"""
import argparse
import sys

import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--lyp")
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    view = klay.LayoutView()
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.lyp:
        view.load_layer_props(args.lyp)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{args.gds}: no single top cell")
    box = top.dbbox()
    if box.empty():
        sys.exit(f"{args.gds}: top cell {top.name} is empty")
    shown = set(args.only)
    found = set()
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        key = f"{props.source_layer}/{props.source_datatype}"
        if shown:
            props.visible = key in shown
            view.set_layer_properties(iterator, props)
            if key in shown:
                found.add(key)
        iterator.next()
    missing = shown - found
    if missing:
        sys.exit(f"{args.gds}: layers to draw not found: {' '.join(sorted(missing))}")
    view.max_hier()
    view.zoom_fit()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {args.width} x {height} px, top cell {top.name}, "
          f"{box.width():.3f} x {box.height():.3f} um, layers: {' '.join(sorted(shown)) or 'all'}")


if __name__ == "__main__":
    main()
