"""Runs check_keepout.py on small made-up layouts: edge contact, markers, text, a rotated subcell, a missing layer and a wrong die."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
checker = os.path.join(here, "..", "..", "scripts", "check_keepout.py")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(checker))
from check_keepout import LAYERS, read_layer_map  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("work")
parser.add_argument("--map", required=True, help="the kit's GDS layer map (sg13g2.map)")
args = parser.parse_args()
layer_map = read_layer_map(args.map)

# a 100 x 100 um die and its 25 x 20 um corner
DIE = (0, 0, 100, 100)
CORNER = (75, 0, 100, 20)


def um(value):
    return round(value * 1000)


def build(path, skip=None, die=DIE, extra=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    boundary = layout.layer(*layer_map["DIEAREA"]["all"][0])
    top.shapes(boundary).insert(db.Box(*map(um, die)))
    for number, name in enumerate(LAYERS):
        if name != skip:
            top.shapes(layout.layer(*layer_map[name]["drawing"])).insert(db.Box(um(1 + number), um(50), um(1.5 + number), um(60)))
    for kind, name, datatype, box in extra:
        layer = layout.layer(layer_map[name]["drawing"][0], datatype)
        if kind == "text":
            top.shapes(layer).insert(db.Text("pin", db.Trans(db.Point(*map(um, box[:2])))))
        elif kind == "cell":
            # a 2 x 0.2 um shape in a subcell, turned by 90 degrees and placed at the point given
            child = layout.create_cell("child")
            child.shapes(layer).insert(db.Box(0, 0, um(2), um(0.2)))
            top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Trans.R90, db.Vector(*map(um, box[:2])))))
        else:
            top.shapes(layer).insert(db.Box(*map(um, box)))
    layout.write(path)


def run(path, die=DIE):
    command = [sys.executable, checker, "--map", args.map, "--die", *map(str, die), "--corner", *map(str, CORNER), path]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


os.makedirs(args.work, exist_ok=True)
failures = 0

# name, layout options, die given to the check, expected exit, lines expected, lines not expected
cases = [
    ("clean_edges", dict(extra=[
        ("box", "Metal1", 0, (70, 5, 75, 6)),
        ("box", "Metal2", 0, (80, 20, 85, 21)),
        ("box", "Metal3", 2, (100, 5, 101, 6)),
        ("text", "Metal2", 25, (80, 10)),
        ("box", "Metal1", 4, (80, 5, 90, 15)),
        ("box", "Metal3", 23, (80, 5, 90, 15)),
    ]), DIE, 0, ["PASS no shape on", "not counted, Metal1 8/4: 1", "not counted, Metal3 30/23: 1"], ["hit "]),
    ("hits", dict(extra=[
        ("box", "Metal3", 0, (74, 5, 75.001, 6)),
        ("box", "Metal2", 2, (90, 19.999, 91, 21)),
        ("box", "Metal1", 22, (80, 5, 81, 6)),
        ("cell", "Metal4", 0, (80, 10)),
    ]), DIE, 1, ["FAIL no shape on Metal1 to Metal4 or Via1 to Via4 in the keep-out (4 found",
                 "hit Metal3 30/0 box 74.000 5.000 75.001 6.000 um, 0.0010 um2 inside",
                 "hit Metal2 10/2 box 90.000 19.999 91.000 21.000 um, 0.0010 um2 inside",
                 "hit Metal1 8/22 box 80.000 5.000 81.000 6.000 um",
                 "hit Metal4 50/0 box 79.800 10.000 80.000 12.000 um, 0.4000 um2 inside, cell child"], []),
    ("missing_via3", dict(skip="Via3"), DIE, 1, ["FAIL shapes on every checked layer in the layout (none on Via3 49/0)"], []),
    ("wrong_die", dict(), (0, 0, 100, 90), 1, ["FAIL GDS die boundary"], []),
    ("unreadable", None, DIE, 1, ["FAIL cannot read GDS"], ["PASS"]),
]
for name, options, die, expected, wanted, unwanted in cases:
    path = os.path.join(args.work, f"keepout_{name}.gds")
    if options is None:
        with open(path, "w") as stream:
            stream.write("not a GDS file\n")
    else:
        build(path, **options)
    code, output = run(path, die)
    missing = [line for line in wanted if line not in output]
    present = [line for line in unwanted if line in output]
    if code == expected and not missing and not present:
        print(f"as expected, keepout_{name}, exit {code}")
    else:
        print(f"ERROR keepout_{name}: exit {code}, expected {expected}, missing {missing}, unexpected {present}")
        print("  " + output.strip().replace("\n", "\n  "))
        failures += 1
sys.exit(1 if failures else 0)
