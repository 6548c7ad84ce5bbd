#!/usr/bin/env python3
"""Opens the reserved M6 and M7 tracks in the obstructions of the block's abstract"""

import argparse
import re
import sys

# As in flow/reserved_tracks.tcl: the first track of each layer and every fourth after it
RESERVED_LAYERS = ("M6", "M7")
RESERVED_STEP = 4


def layer_rules(tech_lef):
    rules = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer in RESERVED_LAYERS and len(words) >= 2 and words[0] in ("DIRECTION", "WIDTH"):
            # The first WIDTH of a layer is its default one, and later ones belong to rules
            rules.setdefault(layer, {}).setdefault(words[0], words[1])
    return rules


def track_grids(def_file):
    # TRACKS lines stand in the DEF's header, ahead of the components
    grids = {}
    units = None
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match and match.group(5) in RESERVED_LAYERS:
                axis, start, count, step, layer = match.groups()
                grids[(layer, axis)] = (int(start), int(count), int(step))
            if line.startswith("COMPONENTS"):
                break
    if units is None:
        sys.exit(f"no UNITS line in {def_file}")
    return units, grids


def cut(rect, axis, bands):
    # The parts of a rectangle that lie outside the bands, across the given axis
    low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
    pieces = []
    start = low
    for band_low, band_high in bands:
        if band_high <= start or band_low >= high:
            continue
        if band_low > start:
            pieces.append((start, band_low))
        start = max(start, band_high)
    if start < high:
        pieces.append((start, high))
    if axis == "Y":
        return [(rect[0], a, rect[2], b) for a, b in pieces]
    return [(a, rect[1], b, rect[3]) for a, b in pieces]


def microns(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the track grids")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    rules = layer_rules(args.tech_lef)
    units, grids = track_grids(args.def_file)
    bands = {}
    for layer in RESERVED_LAYERS:
        # A horizontal layer's tracks stand at Y coordinates
        direction = rules.get(layer, {}).get("DIRECTION")
        if direction not in ("HORIZONTAL", "VERTICAL") or "WIDTH" not in rules[layer]:
            sys.exit(f"no direction or width for {layer} in {args.tech_lef}")
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if (layer, axis) not in grids:
            sys.exit(f"no {axis} tracks of {layer} in {args.def_file}")
        start, count, step = grids[(layer, axis)]
        width = round(float(rules[layer]["WIDTH"]) * units)

        # The band reaches the edges of the wires on the neighbouring tracks,
        # so a wire of the chip on the reserved track keeps its spacing.
        half = step - width // 2
        positions = [start + index * step for index in range(0, count, RESERVED_STEP)]
        bands[layer] = (axis, [((p - half) / units, (p + half) / units) for p in positions])

    output = []
    layer = None
    in_obstructions = False
    opened = {name: 0 for name in RESERVED_LAYERS}
    for line in open(args.abstract):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif words[:1] == ["END"]:
            in_obstructions = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and layer in bands and words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            axis, layer_bands = bands[layer]
            pieces = cut(rect, axis, layer_bands)
            opened[layer] += 1
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(f"{indent}RECT {' '.join(microns(v) for v in piece)} ;\n" for piece in pieces)
            continue
        output.append(line)

    for name in RESERVED_LAYERS:
        if opened[name] == 0:
            sys.exit(f"no obstruction on {name} in {args.abstract}")
        print(f"{name}: {len(bands[name][1])} reserved tracks opened in {opened[name]} obstructions")
    with open(args.output, "w") as file:
        file.writelines(output)


if __name__ == "__main__":
    main()
