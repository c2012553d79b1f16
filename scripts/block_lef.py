#!/usr/bin/env python3
# Top abstract with its supply pins at the bumps
"""Rewrite the supply pins and the M8 and M9 obstructions of the top's abstract."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bump_plan  # noqa: E402

CORE_NETS = ("VDD", "VSS")
PLL_NETS = ("AVDD", "AVSS")
SUPPLY_NETS = CORE_NETS + PLL_NETS
UPPER_LAYERS = ("M8", "M9")
USES = {"VDD": "POWER", "AVDD": "POWER", "VSS": "GROUND", "AVSS": "GROUND"}


def read_stripes(path, units):
    # Collect each supply net's M8 and M9 stripes as boxes in um.
    stripes = {net: {layer: [] for layer in UPPER_LAYERS} for net in SUPPLY_NETS}
    section = False
    net = None
    pattern = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = pattern.search(line)
            if not match or net not in stripes:
                continue
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            xs = sorted([float(x1) / units, float(x2) / units])
            ys = sorted([float(y1) / units, float(y2) / units])
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes[net][layer].append(box)
    return stripes


def read_macro_ports(path, nets):
    # Return {net: [(layer, box)]} of the PLL view's M8 and M9 port shapes.
    ports = {net: [] for net in nets}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ports and layer in UPPER_LAYERS:
                ports[pin].append((layer, tuple(float(value) for value in words[1:5])))
    return ports


def vertical(box):
    return box[3] - box[1] > box[2] - box[0]


def clip(box, window):
    # Cut a stripe to the part inside a pad's window, or None.
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    if x2 <= x1 or y2 <= y1:
        return None
    return (x1, y1, x2, y2)


def crosses(box, window):
    # A stripe serves a pad when its centre line runs through the pad.
    if vertical(box):
        centre = (box[0] + box[2]) / 2
        return window[0] <= centre <= window[2] and box[1] < window[3] and box[3] > window[1]
    centre = (box[1] + box[3]) / 2
    return window[1] <= centre <= window[3] and box[0] < window[2] and box[2] > window[0]


def subtract(box, pieces):
    # Remove pin pieces from a stripe along its length.
    axis = 1 if vertical(box) else 0
    spans = [(box[axis], box[axis + 2])]
    for piece in pieces:
        low, high = piece[axis], piece[axis + 2]
        spans = [part for start, end in spans
                 for part in ((start, min(end, low)), (max(start, high), end)) if part[1] > part[0]]
    result = []
    for start, end in spans:
        if axis == 1:
            result.append((box[0], start, box[2], end))
        else:
            result.append((start, box[1], end, box[3]))
    return result


def rect(box):
    return "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;"


def pin_block(net, shapes):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {USES[net]} ;"]
    for layer, box in shapes:
        lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect(box)}", "    END"]
    lines.append(f"  END {net}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract LEF of the final layout")
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("pll_lef", help="the PLL's LEF view")
    parser.add_argument("output")
    args = parser.parse_args()

    # bumps and stripes of the final layout
    print(f"block_lef: reading {args.def_file}")
    units, m9_straps, _, pll = bump_plan.read_def(args.def_file)
    if pll is None or pll[2] != "N":
        sys.exit("block_lef: u_pll not found, or not in orientation N")
    pads, _ = bump_plan.core_pads(m9_straps, pll)
    stripes = read_stripes(args.def_file, units)

    # core supply pins: each stripe's piece under a pad of its net, on M9 and M8
    pins = {net: [] for net in SUPPLY_NETS}
    taken = {}
    for net, pad in pads:
        for layer in UPPER_LAYERS:
            for box in stripes[net][layer]:
                if crosses(box, pad):
                    piece = clip(box, pad)
                    if piece:
                        pins[net].append((layer, piece))
                        taken.setdefault((net, layer, box), []).append(piece)
    for net in CORE_NETS:
        layers = {layer for layer, _ in pins[net]}
        print(f"block_lef: {net} {sum(1 for name, _ in pads if name == net)} bumps, "
              f"{len(pins[net])} pin shapes on {' and '.join(sorted(layers))}")
        if layers != set(UPPER_LAYERS):
            sys.exit(f"block_lef: {net} has no pin shape on {' or '.join(sorted(set(UPPER_LAYERS) - layers))}")

    # PLL supply pins: the top's M9 stripes over the PLL and the PLL's own M8 straps
    pll_x, pll_y, _ = pll
    for net, shapes in read_macro_ports(args.pll_lef, PLL_NETS).items():
        for box in stripes[net]["M9"]:
            pins[net].append(("M9", box))
        for layer, box in shapes:
            if layer == "M8":
                pins[net].append((layer, (box[0] + pll_x, box[1] + pll_y, box[2] + pll_x, box[3] + pll_y)))
        print(f"block_lef: {net} {len(pins[net])} pin shapes")
        if not pins[net]:
            sys.exit(f"block_lef: no pin shape of {net}")

    # M8 and M9 obstructions: every core stripe less its pin pieces
    obstructions = {layer: [] for layer in UPPER_LAYERS}
    for net in CORE_NETS:
        for layer in UPPER_LAYERS:
            for box in stripes[net][layer]:
                obstructions[layer] += subtract(box, taken.get((net, layer, box), []))
    for layer in UPPER_LAYERS:
        print(f"block_lef: {len(obstructions[layer])} obstruction shapes on {layer}")

    # Copy the abstract without its via definitions, its supply pins and
    # its M8 and M9 obstructions, which the shapes above replace.
    lines = pathlib.Path(args.abstract).read_text().splitlines()
    output = []
    skipping = None
    in_obs = False
    obs_layer = None
    for line in lines:
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words[:1] == ["VIA"] and not line.startswith(" "):
            skipping = words[1]
            continue
        if words[:1] == ["PIN"] and words[1] in SUPPLY_NETS:
            skipping = words[1]
            continue
        if words == ["OBS"]:
            in_obs = True
            for net in SUPPLY_NETS:
                output += pin_block(net, pins[net])
            output.append(line)
            continue
        if in_obs and words[:1] == ["LAYER"]:
            obs_layer = words[1]
            if obs_layer in UPPER_LAYERS:
                continue
        if in_obs and words == ["END"]:
            for layer in UPPER_LAYERS:
                output.append(f"    LAYER {layer} ;")
                output += [f"     {rect(box)}" for box in obstructions[layer]]
            in_obs = False
            obs_layer = None
        if in_obs and obs_layer in UPPER_LAYERS:
            continue
        output.append(line)
    text = "\n".join(output) + "\n"
    if re.search(r"^\s+VIA ", text, re.MULTILINE):
        sys.exit("block_lef: a pin still refers to a via definition")
    for net in SUPPLY_NETS:
        if f"  PIN {net}\n" not in text:
            sys.exit(f"block_lef: no pin {net} in the result")
    pathlib.Path(args.output).write_text(text)
    print(f"block_lef: wrote {args.output}")


if __name__ == "__main__":
    main()
