"""Copies a final GDS with one Metal2 wire of the top cell moved into the middle of the eFuse keep-out."""

import argparse
import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_keepout import microns, read_layer_map  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--map", required=True, help="the kit's GDS layer map (sg13g2.map)")
args = parser.parse_args()

layer_map = read_layer_map(args.map)
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu

die = db.Box()
for shape in top.shapes(layout.find_layer(db.LayerInfo(*layer_map["DIEAREA"]["all"][0]))).each():
    die += shape.bbox()
corner = db.Box(die.left + round(0.75 * die.width()), die.bottom, die.right, die.bottom + round(0.20 * die.height()))

# A signal wire, a box or path at least 2 um long and under 1 um wide,
# taken from outside the corner.
metal2 = layout.find_layer(db.LayerInfo(*layer_map["Metal2"]["drawing"]))
for shape in top.shapes(metal2).each():
    box = shape.bbox()
    if (shape.is_box() or shape.is_path()) and max(box.width(), box.height()) >= round(2 / dbu) \
            and min(box.width(), box.height()) < round(1 / dbu) and not box.overlaps(corner):
        break
else:
    sys.exit(f"no Metal2 wire found in the top cell of {args.gds}")

before = microns(box, dbu)
shape.transform(db.Trans(corner.center() - box.center()))
print(f"Metal2 {'/'.join(map(str, layer_map['Metal2']['drawing']))} box {before} um moved to box {microns(shape.bbox(), dbu)} um")
print(f"keep-out {microns(corner, dbu)} um")
layout.write(args.out)
