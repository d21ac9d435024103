# violations of a detailed-route DRC report by type and layer, and whether a
# supply net is a source; with a tile size in um as a second argument, also
# the tiles with the most violations
import collections
import re
import sys

text = open(sys.argv[1]).read()
items = re.findall(
    r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)",
    text)
listed = text.count("violation type:")
if len(items) != listed:
    sys.exit(f"drc_summary: {listed} violations listed but {len(items)} parsed")
counts = collections.Counter()
for kind, sources, x0, y0, x1, y1, layer in items:
    against = "supply" if re.search(r"net:V(DD|SS)\b", sources) else "signal"
    counts[(against, kind, layer)] += 1
print(f"{len(items)} violations, {sum(v for k, v in counts.items() if k[0] == 'supply')} against a supply net")
for (against, kind, layer), count in counts.most_common():
    print(f"{count:6d}  {against:6s}  {kind:24s}  {layer}")
if len(sys.argv) > 2:
    tile = float(sys.argv[2])
    tiles = collections.Counter()
    for kind, sources, x0, y0, x1, y1, layer in items:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        tiles[(int(x // tile), int(y // tile))] += 1
    print(f"tiles of {tile:g} um with the most violations ({len(tiles)} tiles have any):")
    for (tx, ty), count in tiles.most_common(15):
        print(f"{count:6d}  x {tx * tile:7.1f} to {(tx + 1) * tile:7.1f}  y {ty * tile:7.1f} to {(ty + 1) * tile:7.1f}")
