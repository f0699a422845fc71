# ----------------------------------------------------------------------------
# views_edges.py : metal clearance to each die edge, from the GDS
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

gds_file, summary_file = sys.argv[1:3]
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu

# ============================================================== clearance
# Shapes that reach an edge are the pins' own wires and are counted apart.
# The clearance is from the edge to the nearest other shape on the layer.
rows = []
for name, number in metals.items():
    index = layout.find_layer(number, 0)
    if index is None:
        rows.append((name, None))
        continue
    region = db.Region(top.begin_shapes_rec(index)).merged()
    edges = {"west": [], "east": [], "south": [], "north": []}
    touching = {side: 0 for side in edges}
    for polygon in region.each():
        box = polygon.bbox().to_dtype(dbu)
        reach = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
        for side, distance in reach.items():
            if distance <= 1e-6:
                touching[side] += 1
            else:
                edges[side].append(distance)
    rows.append((name, {side: (min(values) if values else None, touching[side]) for side, values in edges.items()}))

with open(summary_file, "w") as summary:
    summary.write(f"{'layer':<6}" + "".join(f" {side + ' um':>10} {'at edge':>8}" for side in ("west", "east", "south", "north")) + "\n")
    for name, sides in rows:
        if sides is None:
            summary.write(f"{name:<6} no shapes\n")
            continue
        line = f"{name:<6}"
        for side in ("west", "east", "south", "north"):
            distance, touching = sides[side]
            line += f" {distance:10.3f} {touching:8d}" if distance is not None else f" {'none':>10} {touching:8d}"
        summary.write(line + "\n")
print(open(summary_file).read())
