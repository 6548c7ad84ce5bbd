#!/usr/bin/env python3
"""Overflowing global route edges against the M5 power straps of the DEF"""
import argparse
import re
import sys

EDGE = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                  r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
STRIPE = re.compile(r"(?:ROUTED|NEW) M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")


def read_edges(path):
    with open(path) as report:
        text = report.read()
    edges = [tuple(float(value) for value in match.groups()[3:]) for match in EDGE.finditer(text)]
    if text.count("violation type") != len(edges):
        sys.exit(f"{path}: {text.count('violation type')} markers, {len(edges)} read")
    return edges


def read_straps(path):
    """Vertical M5 stripes as (x0, x1, y0, y1) in um"""
    straps = []
    units = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = STRIPE.search(line)
                if not match:
                    continue
                width, x, y0, x1, y1 = match.groups()
                if x1 != "*" and x1 != x:
                    continue
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                straps.append(((int(x) - half) / units, (int(x) + half) / units,
                               min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if units is None or not straps:
        sys.exit(f"{path}: no units or no M5 stripes")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("congestion", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell width, um")
    args = parser.parse_args()

    edges = read_edges(args.congestion)
    straps = read_straps(args.def_file)
    on_strap = 0
    for x0, y0, x1, y1 in edges:
        hits = [s for s in straps if s[0] < x1 and s[1] > x0 and s[2] < y1 and s[3] > y0]
        on_strap += bool(hits)
        where = ", ".join(f"{s[0]:.3f}-{s[1]:.3f}" for s in hits) or "none"
        print(f"edge {x0:8.2f} {y0:7.2f}  M5 straps in the gcell: {where}")

    # Chance of a strap in a gcell of the same row, for comparison
    right = max(s[1] for s in straps)
    columns = int(right / args.gcell) + 1
    expected = 0.0
    for _, y0, _, y1 in edges:
        covered = 0
        for column in range(columns):
            x0, x1 = column * args.gcell, (column + 1) * args.gcell
            if any(s[0] < x1 and s[1] > x0 and s[2] < y1 and s[3] > y0 for s in straps):
                covered += 1
        expected += covered / columns
    print(f"{on_strap} of {len(edges)} overflowing edges lie in a gcell with an M5 strap, "
          f"against {expected:.1f} expected from the share of such gcells in their rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
