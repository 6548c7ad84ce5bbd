#!/usr/bin/env python3
"""Horizontal route guides crossing each column of the die, by layer"""
import argparse
import collections
import sys

HORIZONTAL = ("M2", "M4", "M6")


def read_guides(path, gcell):
    crossings = {layer: collections.Counter() for layer in HORIZONTAL}
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable guide line")
            layer = fields[4]
            if layer not in HORIZONTAL or x1 - x0 <= gcell or y1 - y0 > gcell:
                continue
            row = y0 // gcell
            for edge in range(x0 // gcell + 1, x1 // gcell):
                crossings[layer][(edge, row)] += 1
    if not any(crossings.values()):
        sys.exit(f"{path}: no horizontal guide spans more than one gcell")
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--low", type=float, required=True, help="lowest height, um")
    parser.add_argument("--high", type=float, required=True, help="highest height, um")
    parser.add_argument("--column", type=float, default=5.0, help="column width, um")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    args = parser.parse_args()

    crossings = read_guides(args.guide, args.gcell)
    rows = range(int(args.low * args.dbu) // args.gcell, int(args.high * args.dbu) // args.gcell)
    print("x_um," + ",".join(HORIZONTAL) + ",total")
    x = 0.0
    while x < args.width:
        edges = range(int(x * args.dbu) // args.gcell, int((x + args.column) * args.dbu) // args.gcell)
        counts = []
        for layer in HORIZONTAL:
            counts.append(max((sum(crossings[layer][(edge, row)] for row in rows) for edge in edges), default=0))
        print(f"{x:g}," + ",".join(str(count) for count in counts) + f",{sum(counts)}")
        x += args.column


if __name__ == "__main__":
    main()
