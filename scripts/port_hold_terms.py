#!/usr/bin/env python3
"""Hold requirement at the input port registers, term by term, from the
path reports that scripts/port_hold_terms.tcl writes"""
import argparse
import re
import statistics
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*)$")
TIME = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))")
BINS = [0, 5, 10, 20, 30, 40]


class Path:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.lines = []


def read(filename):
    """Mean clock arrivals, and for each group its hold and setup paths"""
    mean = {}
    groups = {}
    kind = None
    path = None
    ended = False
    with open(filename) as report:
        for text in report:
            text = text.rstrip("\n")
            if text.startswith("MEAN "):
                _, clock, value = text.split()
                mean[clock] = float(value)
            elif text.startswith("GROUP "):
                _, name, count = text.split()
                group = groups[name] = {"ports": int(count), "hold": [], "setup": []}
                kind = "hold"
                path = None
            elif text.startswith("SETUP "):
                kind = "setup"
                path = None
            elif text == "END":
                ended = True
            elif text.startswith("Startpoint: "):
                path = Path(text.split()[1])
                group[kind].append(path)
            elif text.startswith("Endpoint: ") and path is not None:
                path.end = text.split()[1]
            elif path is not None:
                path.lines.append(text)
    if not ended:
        sys.exit(f"{filename}: report not finished")
    if not mean:
        sys.exit(f"{filename}: no mean arrival")
    return mean, groups


def parse(path, prefix):
    """Times of one path report, in ps"""
    found = {"hold_delay": 0.0, "cells": set()}
    section = "launch"
    edge = None
    last_time = None
    for text in path.lines:
        match = TIME.match(text)
        if match:
            word = match.group(2)
            if word.startswith("data arrival"):
                found.setdefault("arrival", float(match.group(1)))
                section = "capture"
            elif word.startswith("data required"):
                found.setdefault("required", float(match.group(1)))
            else:
                found["slack"] = float(match.group(1))
            continue
        match = LINE.match(text)
        if not match:
            continue
        delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
        if section == "launch":
            if what.startswith("input external delay"):
                found["port_delay"] = delay
                found["reference"] = time - delay
                found["data_start"] = time
            elif "data_start" in found and "/" in what:
                instance = what.split("/")[0]
                if instance.startswith(prefix):
                    found["hold_delay"] += delay
                    found["cells"].add(instance)
        else:
            if what.startswith("clock ") and what.endswith("(rise edge)") and edge is None:
                edge = time
            elif what.startswith("clock uncertainty"):
                found["uncertainty"] = delay
                found["capture"] = last_time - (edge or 0.0)
            elif what.startswith("clock reconvergence pessimism"):
                found["crpr"] = delay
            elif what.startswith("library hold time") or what.startswith("library setup time"):
                found["check_time"] = delay
            last_time = time
    for name in ("arrival", "required", "slack", "reference", "capture", "uncertainty", "crpr", "check_time"):
        if name not in found:
            raise ValueError(f"{path.end}: no {name} in its report")
    return found


def terms(hold, setup, mean, prefix):
    """Terms of the hold requirement at one endpoint, in ps"""
    low = parse(hold, prefix)
    high = parse(setup, prefix)
    reference_mid = (low["reference"] + high["reference"]) / 2
    register_mid = (high["capture"] + low["capture"]) / 2
    own = low["arrival"] - low["data_start"] - low["hold_delay"]
    return {
        "reference_early": reference_mid - low["reference"],
        "reference_offset": reference_mid - mean,
        "register_late": low["capture"] - register_mid,
        "register_offset": register_mid - mean,
        "uncertainty": low["uncertainty"],
        "crpr": low["crpr"],
        "hold_time": low["check_time"],
        "minimum": low["port_delay"],
        "own": own,
        "hold_delay": low["hold_delay"],
        "need": low["required"] - (low["data_start"] + own),
        "slack": low["slack"],
    }, low["cells"]


def endpoints(filename, clock, prefix):
    """{group: [(endpoint, terms, hold cells)]}"""
    mean, groups = read(filename)
    clock = clock or next(iter(mean))
    if clock not in mean:
        sys.exit(f"{filename}: no mean for {clock}")
    result = {}
    for name, group in groups.items():
        setup = {path.end: path for path in group["setup"]}
        rows = []
        for path in group["hold"]:
            if path.end not in setup:
                sys.exit(f"{filename}: {path.end} has no setup path")
            row, cells = terms(path, setup[path.end], mean[clock], prefix)
            rows.append((path.end, row, cells))
        result[name] = (mean[clock], rows)
    return result


def compare(reports, against, clock, prefix, under, same_cells):
    """Hold slack on the first report's parasitics less that on the other's"""
    if len(reports) != 1:
        sys.exit("--against takes one report")

    def slacks(filename):
        return {end: (row["slack"], frozenset(cells))
                for _, rows in endpoints(filename, clock, prefix).values()
                for end, row, cells in rows}

    first = slacks(reports[0].split("=", 1)[-1])
    other = slacks(against)
    common = sorted(set(first) & set(other))
    if not common or len(common) != len(first):
        sys.exit(f"endpoints differ: {len(first)} against {len(other)}, {len(common)} in both")
    if same_cells:
        common = [end for end in common if first[end][1] == other[end][1]]
    for label, ends in (("all", common),
                        (f"other's slack under {under:g} ps", [e for e in common if other[e][0] < under])):
        differences = sorted(first[end][0] - other[end][0] for end in ends)
        count = len(differences)
        if not count:
            print(f"{label}: no endpoint")
            continue
        quantiles = "  ".join(f"{share:.2f}: {differences[min(count - 1, int(share * count))]:+.2f}"
                              for share in (0.0, 0.01, 0.5, 0.99, 1.0))
        print(f"{label}: endpoints {count}, quantiles {quantiles} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=FILE")
    parser.add_argument("--clock", default=None)
    parser.add_argument("--prefix", default="hold", help="instance names of the hold repair")
    parser.add_argument("--shift", type=float, action="append", default=[],
                        help="also count endpoints whose need exceeds this many ps")
    parser.add_argument("--against", metavar="FILE",
                        help="hold slack of the same endpoints in a report on other parasitics")
    parser.add_argument("--under", type=float, default=20.0,
                        help="with --against, also the endpoints under this slack in FILE")
    parser.add_argument("--same-cells", action="store_true",
                        help="with --against, only the endpoints with the same hold cells in both")
    args = parser.parse_args()
    if args.against:
        compare(args.reports, args.against, args.clock, args.prefix, args.under, args.same_cells)
        return

    head = ["label", "group", "endpoints", "mean", "reference_early", "reference_offset",
            "register_late", "register_offset(min/mean/max)", "uncertainty", "hold_time",
            "own(mean/min)", "need(mean/max)",
            "need(<=0," + ",".join(f"{a}-{b}" for a, b in zip(BINS, BINS[1:])) + f",>{BINS[-1]})",
            "hold_cells", "hold_delay(mean)", "slack(min)"] + [f"need>{s:g}" for s in args.shift]
    print("  ".join(head))
    for item in args.reports:
        label, filename = item.split("=", 1)
        for group, (mean, rows) in endpoints(filename, args.clock, args.prefix).items():
            if not rows:
                print(f"{label}  {group}  0")
                continue
            values = [row for _, row, _ in rows]
            cells = set().union(*(c for _, _, c in rows))

            def avg(name):
                return statistics.fmean(r[name] for r in values)

            needs = [r["need"] for r in values]
            counts = [sum(1 for n in needs if n <= 0)]
            counts += [sum(1 for n in needs if a < n <= b) for a, b in zip(BINS, BINS[1:])]
            counts.append(sum(1 for n in needs if n > BINS[-1]))
            offsets = [r["register_offset"] for r in values]
            line = [label, group, str(len(values)), f"{mean:.1f}", f"{avg('reference_early'):.1f}",
                    f"{avg('reference_offset'):.1f}", f"{avg('register_late'):.1f}",
                    f"{min(offsets):.1f}/{avg('register_offset'):.1f}/{max(offsets):.1f}",
                    f"{avg('uncertainty'):.1f}", f"{avg('hold_time'):.1f}",
                    f"{avg('own'):.1f}/{min(r['own'] for r in values):.1f}",
                    f"{avg('need'):.1f}/{max(needs):.1f}", ",".join(map(str, counts)),
                    str(len(cells)), f"{avg('hold_delay'):.1f}",
                    f"{min(r['slack'] for r in values):.1f}"]
            line += [str(sum(1 for n in needs if n > s)) for s in args.shift]
            print("  ".join(line))


if __name__ == "__main__":
    main()
