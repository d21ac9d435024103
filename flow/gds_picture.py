"""Layout picture of a GDS: every layer drawn over the top cell, one PNG.

usage: python3 flow/gds_picture.py LAYOUT.gds OUT.png [WIDTH_PX]

The layers are coloured by the viewer's default palette; shapes of all
hierarchy levels are drawn. Used for the layout pictures under runs/.
"""
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2000
    view = klay.LayoutView()
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{gds}: no single top cell")
    box = top.dbbox()
    if box.empty():
        sys.exit(f"{gds}: top cell {top.name} is empty")
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"picture: {png}, {width} x {height} px, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
