# Bump plan of the top

import argparse
import re
import sys

# Core bump array. VDD and VSS alternate on a 40 by 20 um grid of 14 um
# pads, so each rail has a bump every 40 um in a column and every 45 um on
# the diagonal. About 290 mW (eight slices at 31 mW and up to 40 mW of the
# top's own) then gives under 3 mA a bump at 0.7 V. Each bump covers two M9
# straps of its net, which carry its current no further than 5 um to an M8
# crossing.
BUMP_PITCH_X = 40.0
BUMP_PITCH_Y = 20.0
PAD = 14.0
POINT_STEP = 3.5
ARRAY_X0 = 27.38
ARRAY_Y0 = 12.0
KEEP_OUT = 5.0

# The PLL's two bump pairs sit over its AVDD and AVSS straps, which the grid
# covers with M9 wire and joins with one M8 to M9 via at each crossing. Each
# via is a feed point.
PLL_NETS = ("AVDD", "AVSS")


def read_def(path):
    units = 1000.0
    straps = {"VDD": [], "VSS": []}
    joins = {net: [] for net in PLL_NETS}
    pll = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                section = None
            match = re.match(r"\s*- u_pll core_pll \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                pll = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
            if section != "special":
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            via = re.search(r"(?:ROUTED|NEW) M8 0 \( (\d+) (\d+) \) (via8_9\S*)", line)
            if via and net in joins:
                joins[net].append((float(via.group(1)) / units, float(via.group(2)) / units))
            if match and net in straps:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = float(width) / units / 2
                xs = sorted([float(x1) / units, float(x2) / units])
                ys = sorted([float(y1) / units, float(y2) / units])
                straps[net].append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
    return units, straps, joins, pll


def points_under(pad_box, straps, step):
    # Put feed points every step along each strap's centre line under the pad.
    x1, y1, x2, y2 = pad_box
    points = []
    for sx1, sy1, sx2, sy2 in straps:
        centre = round((sx1 + sx2) / 2, 3)
        if not x1 <= centre <= x2:
            continue
        low = max(y1, sy1 + 0.5)
        high = min(y2, sy2 - 0.5)
        y = low
        while y <= high + 1e-6:
            points.append((centre, round(y, 3)))
            y += step
    return points


def core_pads(straps, pll):
    # Lay the core array, VDD and VSS alternating like a checkerboard, and
    # keep each pad that has feed points and stays clear of the PLL.
    pll_x, pll_y, _ = pll
    pll_box = (pll_x, pll_y, pll_x + 30.024, pll_y + 40.5)
    pads = []
    die_x = max(box[2] for box in straps["VDD"] + straps["VSS"])
    die_y = max(box[3] for box in straps["VDD"] + straps["VSS"])
    row = 0
    y = ARRAY_Y0
    while y + PAD / 2 <= die_y:
        column = 0
        x = ARRAY_X0
        while x + PAD / 2 <= die_x:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            pad_box = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            near_pll = (pad_box[2] > pll_box[0] - KEEP_OUT and pad_box[0] < pll_box[2] + KEEP_OUT
                        and pad_box[3] > pll_box[1] - KEEP_OUT and pad_box[1] < pll_box[3] + KEEP_OUT)
            if not near_pll and points_under(pad_box, straps[net], POINT_STEP):
                pads.append((net, pad_box))
            x += BUMP_PITCH_X
            column += 1
        y += BUMP_PITCH_Y
        row += 1
    return pads, pll_box


def main():
    parser = argparse.ArgumentParser(description="bump plan of the top as power sources")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    units, straps, joins, pll = read_def(args.def_file)
    if pll is None or pll[2] != "N":
        sys.exit("bump_plan: u_pll not found, or not in orientation N")
    for net in straps:
        print(f"  {net}: {len(straps[net])} M9 straps")
        if not straps[net]:
            sys.exit(f"bump_plan: no M9 strap of {net}")
    pads, pll_box = core_pads(straps, pll)
    sources = {"VDD": [], "VSS": [], "AVDD": [], "AVSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for net, pad_box in pads:
        bumps[net] += 1
        sources[net] += points_under(pad_box, straps[net], POINT_STEP)

    # PLL pairs on the joins of the macro's own straps
    for net in PLL_NETS:
        inside = [(x, y) for x, y in joins[net]
                  if pll_box[0] <= x <= pll_box[2] and pll_box[1] <= y <= pll_box[3]]
        if len(inside) != 4:
            sys.exit(f"bump_plan: {net} has {len(inside)} joins over the PLL, not 4")
        sources[net] = sorted(inside)

    for net in ("VDD", "VSS"):
        print(f"  {net}: {bumps[net]} bumps, {len(sources[net])} feed points")
    for net in ("AVDD", "AVSS"):
        print(f"  {net}: 2 bumps over the PLL, {len(sources[net])} feed points")

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/bump_plan.py from the top's DEF; edit the generator, not this file\n\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS", "AVDD", "AVSS"):
            listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{listed}]\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
