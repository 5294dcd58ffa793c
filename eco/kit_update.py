#!/usr/bin/env python3
# Kit update of the IHP SG13G2 platform, written to build/eco/kit
# python3 eco/kit_update.py [FOLDER]

import os
import re
import sys
from pathlib import Path

SCALE = 1.12
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/kit")


def fail(message):
    sys.exit(f"kit_update: {message}")


# layer RC for the flow
# Signal and clock wires are routed on Metal2 to Metal5 alone, so the
# set_wire_rc averages rise by the same factor.
def update_rc(text):
    lines = []
    seen = set()
    for line in text.splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        if line.lstrip().startswith("set_wire_rc") or (layer and layer[1] in LAYERS):
            value = re.search(r"-capacitance\s+(\S+)", line)
            if not value:
                fail(f"no capacitance in setRC.tcl line: {line}")
            line = line[:value.start(1)] + f"{float(value[1]) * SCALE:.5E}" + line[value.end(1):]
            if layer:
                seen.add(layer[1])
        lines.append(line)
    if missing := [name for name in LAYERS if name not in seen]:
        fail(f"setRC.tcl sets no capacitance for {', '.join(missing)}")
    return "\n".join(lines) + "\n"


# routing layers, bottom up, as OpenRCX numbers them
def routing_layers():
    names = []
    current = None
    for line in (platform / "lef" / "sg13g2_tech.lef").read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif words[:1] == ["TYPE"] and current and words[1].rstrip(";") == "ROUTING":
            names.append(current)
    return names


# extraction rules
# A rules file has one block for each routing layer and kind of neighbour
# ("Metal 2 OVER 1", "Metal 3 UNDER 5", "Metal 2 OVER 1 UNDER 3"), where the
# number after "Metal" counts the LEF's routing layers from the bottom. Each
# row of a DIST table holds the spacing to the neighbour, the coupling and
# the fringe capacitance per micron, and the resistance per micron, so the
# second and third numbers scale. The RESOVER tables hold resistance alone,
# with a second spacing where the other tables have the coupling, and stay
# as they are.
def update_rules(text):
    names = routing_layers()
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count[1]) != len(names):
        fail(f"the rules count {count[1] if count else 'no'} layers, the LEF routes on {len(names)}")
    scaled = set(names.index(name) + 1 for name in LAYERS)
    rows = dict.fromkeys(LAYERS, 0)
    lines = []
    level = kind = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            level, kind = int(words[1]), words[2]
        elif len(words) == 4 and level in scaled and kind != "RESOVER" and not words[0].isalpha():
            distance, coupling, fringe, resistance = words
            line = " ".join([distance, f"{float(coupling) * SCALE:g}", f"{float(fringe) * SCALE:g}", resistance])
            rows[names[level - 1]] += 1
        lines.append(line)
    if empty := [name for name, number in rows.items() if not number]:
        fail(f"no capacitance rows found for {', '.join(empty)}")
    return "\n".join(lines) + "\n", rows


# Liberty cells: footprint, pins with direction and function, mean delay
def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in Liberty")


def read_cells(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        body = text[match.start():block_end(text, match.start()) + 1]
        footprint = re.search(r'cell_footprint\s*:\s*"([^"]*)"', body)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.start():block_end(body, pin.start()) + 1]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin[1]] = (direction[1] if direction else "", function[1].replace(" ", "") if function else "")
        delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body, re.S)
                  for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", table)]
        cells[match[1]] = {
            "footprint": footprint[1] if footprint else "",
            "inputs": sorted(name for name, (direction, _) in pins.items() if direction == "input"),
            "outputs": {name: function for name, (direction, function) in pins.items() if direction == "output"},
            "delay": sum(delays) / len(delays) if delays else 0.0,
        }
    return cells


def drive(name):
    number = re.search(r"_(\d+)$", name)
    return int(number[1]) if number else 0


# banned cells
# Delay cells are those with a DLY footprint. Every one but the longest is
# banned, judged by the mean of its delay tables at each corner, which must
# agree. The four-input NAND and NOR are found by function, drive 1.
def banned_cells():
    corners = {corner: read_cells(platform / "lib" / f"sg13g2_stdcell_{corner}.lib") for corner in CORNERS}
    cells = corners[CORNERS[0]]
    delay_cells = sorted(name for name, cell in cells.items() if cell["footprint"].upper().startswith("DLY"))
    if len(delay_cells) < 2:
        fail(f"delay cells found: {delay_cells}")
    longest = set()
    for corner, library in corners.items():
        ranked = sorted(delay_cells, key=lambda name: library[name]["delay"])
        print(f"delay cells at {corner}: " + ", ".join(f"{name} {library[name]['delay']:.3f} ns" for name in ranked))
        longest.add(ranked[-1])
    if len(longest) != 1:
        fail(f"the longest delay cell differs between corners: {sorted(longest)}")
    longest = longest.pop()
    banned = [name for name in delay_cells if name != longest]

    for operator, inverted in (("*", "nand"), ("+", "nor")):
        found = [name for name, cell in cells.items()
                 if len(cell["inputs"]) == 4 and drive(name) == 1 and list(cell["outputs"].values())
                 == ["!(" + operator.join(cell["inputs"]) + ")"]]
        if len(found) != 1:
            fail(f"four-input {inverted} cells of drive 1: {found}")
        banned += found

    # The nearest allowed cell of the same function and pins: the longest
    # delay cell for a delay cell, else the next drive up.
    replacements = {}
    for name in banned:
        cell = cells[name]
        if name in delay_cells:
            replacements[name] = longest
            continue
        same = [other for other, candidate in cells.items() if other not in banned
                and candidate["inputs"] == cell["inputs"] and candidate["outputs"] == cell["outputs"]]
        same.sort(key=lambda other: (drive(other) < drive(name), abs(drive(other) - drive(name))))
        replacements[name] = same[0] if same else "-"
    return replacements


folder.mkdir(parents=True, exist_ok=True)

(folder / "setRC.tcl").write_text("# Platform setRC.tcl, Metal2-Metal5 capacitance x1.12\n"
                                  + update_rc((platform / "setRC.tcl").read_text()))
print(f"wrote {folder / 'setRC.tcl'}")

# The platform ships the same rules as rcx_patterns.rules and as
# IHP_rcx_patterns.rules, and both names are kept.
rules, rows = update_rules((platform / "rcx_patterns.rules").read_text())
for name in ("rcx_patterns.rules", "IHP_rcx_patterns.rules"):
    (folder / name).write_text(rules)
print("capacitance rows x1.12: " + ", ".join(f"{layer} {number}" for layer, number in rows.items()))
print(f"wrote {folder / 'rcx_patterns.rules'} and {folder / 'IHP_rcx_patterns.rules'}")

replacements = banned_cells()
lines = ["# banned cell, then the allowed cell of the same function (- where the kit has none)"]
lines += [f"{name} {replacement}" for name, replacement in replacements.items()]
(folder / "banned_cells.txt").write_text("\n".join(lines) + "\n")
for name, replacement in replacements.items():
    print(f"banned {name}, replaced by {replacement if replacement != '-' else 'no cell of the same function'}")
print(f"wrote {folder / 'banned_cells.txt'}")
