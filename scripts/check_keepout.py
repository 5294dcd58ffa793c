"""Shapes below Metal5 inside the eFuse keep-out, read from the final GDS."""

import argparse
import sys

import klayout.db as db

LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4")

# Pin and fill shapes are metal on the mask, so they count like wires. LEFOBS
# (the lyp's "boundary" datatype) only outlines obstructions, and text has no
# area. Other datatypes on these layer numbers are markers and are listed but
# not counted.
MATERIAL = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}


def read_layer_map(path):
    """GDS layer and datatypes of each routing layer in the kit's stream map."""
    layers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, number, datatype = fields
            purposes = set(purposes.split(","))
            entry = layers.setdefault(name, {"drawing": None, "material": [], "all": []})
            pair = (int(number), int(datatype))
            entry["all"].append(pair)
            if purposes & {"NET", "VIA"}:
                entry["drawing"] = pair
            if purposes & MATERIAL:
                entry["material"].append(pair)
    return layers


def microns(box, dbu):
    return " ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the kit's GDS layer map (sg13g2.map)")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--corner", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    failures = 0

    def check(ok, what):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            failures += 1

    layer_map = read_layer_map(args.map)
    missing = [name for name in LAYERS if layer_map.get(name, {}).get("drawing") is None]
    if "DIEAREA" not in layer_map:
        missing.append("DIEAREA")
    if missing:
        check(False, f"layer map {args.map} has no entry for {' '.join(missing)}")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        check(False, f"cannot read GDS {args.gds}: {error}")
        return 1
    if len(layout.top_cells()) != 1:
        check(False, f"GDS {args.gds} has {len(layout.top_cells())} top cells, expected one")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"gds {args.gds}, top cell {top.name}, layers from {args.map}")

    def box_of(values):
        return db.Box(*(round(value / dbu) for value in values))

    def index(pair):
        return layout.find_layer(db.LayerInfo(*pair))

    # die boundary
    # The GDS must be the one written from the database whose die gave the corner.
    die = box_of(args.die)
    boundary = db.Box()
    die_layer = index(layer_map["DIEAREA"]["all"][0])
    if die_layer is not None:
        for shape in top.shapes(die_layer).each():
            boundary += shape.bbox()
    check(boundary == die, f"GDS die boundary {microns(boundary, dbu)} um is the database's die")

    # layers present
    empty = []
    for name in LAYERS:
        layer = index(layer_map[name]["drawing"])
        if layer is None or top.begin_shapes_rec(layer).at_end():
            empty.append(f"{name} {'/'.join(map(str, layer_map[name]['drawing']))}")
    check(not empty, "shapes on every checked layer in the layout" + (f" (none on {', '.join(empty)})" if empty else ""))

    # shapes in the corner
    # The iterator returns every shape whose box overlaps the corner, and each
    # is clipped to it, so one that only touches an edge has no area inside.
    corner = box_of(args.corner)
    corner_region = db.Region(corner)
    hits = 0
    candidates = 0
    ignored = {}
    names = {layer_map[name]["drawing"][0]: name for name in LAYERS}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in names:
            continue
        name = names[info.layer]
        label = f"{name} {info.layer}/{info.datatype}"
        counted = (info.layer, info.datatype) in layer_map[name]["material"]
        shapes = top.begin_shapes_rec_overlapping(layer, corner)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                candidates += 1
                polygon = polygon.transformed(shapes.trans())
                inside = (db.Region(polygon) & corner_region).area()
                if inside > 0 and counted:
                    hits += 1
                    owner = shapes.cell().name
                    print(f"  hit {label} box {microns(polygon.bbox(), dbu)} um, {inside * dbu * dbu:.4f} um2 inside"
                          + (f", cell {owner}" if owner != top.name else ""))
                elif inside > 0:
                    ignored[label] = ignored.get(label, 0) + 1
            shapes.next()
    for label, count in sorted(ignored.items()):
        print(f"  not counted, {label}: {count} shapes")
    check(hits == 0, f"no shape on Metal1 to Metal4 or Via1 to Via4 in the keep-out"
          f" ({hits} found among {candidates} shapes reaching its box)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
