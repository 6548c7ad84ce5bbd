#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in through the SI pins."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FOLLOWED = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def plain(name):
    """A name as the layout database spells it, without Verilog escapes"""
    return name.lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.instances = {}
        self.aliases = {}
        self.scan_in_width = 0
        self.scan_out_width = 0
        self.parse()

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self):
        """One net, a constant, or None for a concatenation"""
        token = self.take()
        if token == "{":
            depth = 1
            while depth:
                token = self.take()
                depth += {"{": 1, "}": -1}.get(token, 0)
            return None
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                while self.take() != "]":
                    pass
                return None
            self.take()
            return f"{plain(token)}[{index}]"
        return plain(token)

    def width(self):
        if self.peek() != "[":
            return 1
        self.take()
        high = int(self.take())
        self.take()
        low = int(self.take())
        self.take()
        return abs(high - low) + 1

    def parse(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token in ("module", "wire", "supply0", "supply1"):
                self.skip_statement()
            elif token in ("input", "output", "inout"):
                width = self.width()
                names = []
                while self.peek() != ";":
                    name = self.take()
                    if name != ",":
                        names.append(plain(name))
                self.take()
                if "scan_in" in names:
                    self.scan_in_width = width
                if "scan_out" in names:
                    self.scan_out_width = width
            elif token == "assign":
                left = self.expression()
                self.take()
                right = self.expression()
                self.skip_statement()
                if left is not None and right is not None:
                    self.aliases[left] = right
            elif token == "endmodule":
                pass
            else:
                self.instance(token)

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.take()
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = plain(self.take())
        pins = {}
        self.take()
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            pin = self.take()
            self.take()
            if self.peek() == ")":
                net = None
            else:
                net = self.expression()
            self.take()
            pins[pin] = net
        self.take()
        self.take()
        self.instances[name] = (cell, pins)


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}
        for left, right in netlist.aliases.items():
            self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            base = cell.split("_ASAP7")[0]
            if "SI" in pins and "QN" in pins:
                self.add_load(pins["SI"], ("flop", name, pins["QN"]))
            elif FOLLOWED.match(base) and "A" in pins and "Y" in pins:
                self.add_load(pins["A"], ("gate", name, pins["Y"], bool(INVERTING.match(base))))
        self.scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                           if "SI" in pins and "QN" in pins}
        self.ports = {self.root(f"scan_out[{k}]"): k for k in range(netlist.scan_out_width)}

    def root(self, net):
        while net in self.roots:
            net = self.roots[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.roots[left] = right

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(self.root(net), []).append(load)

    def next_stops(self, net):
        """SI pins and scan_out ports reached from a net through buffers and inverters"""
        stops = []
        pending = [(self.root(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                stops.append(("port", self.ports[net], inversions))
            for load in self.loads.get(net, []):
                if load[0] == "flop":
                    stops.append(("flop", load[1], inversions, load[2]))
                elif load[2] is not None:
                    pending.append((self.root(load[2]), inversions + load[3]))
        return stops

    def trace(self, k):
        """Flops of chain k in shift order, its inversions, its end and any fault"""
        order = []
        inversions = 0
        net = f"scan_in[{k}]"
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = order[-1] if order else f"scan_in[{k}]"
                found = ", ".join(f"{stop[0]} {stop[1]}" for stop in stops) or "nothing"
                return order, inversions, None, f"after {where} reaches {found}"
            stop = stops[0]
            inversions += stop[2]
            if stop[0] == "port":
                return order, inversions, stop[1], None
            if stop[1] in order:
                return order, inversions, None, f"loops back to {stop[1]}"
            order.append(stop[1])
            inversions += 1
            net = stop[3]


def read_report(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            current = chains.setdefault(int(fields[1]), {"length": int(fields[4]), "flops": []})
        elif current is not None and line.startswith(" "):
            current["flops"].append(plain(fields[0]))
        else:
            sys.exit(f"scan chains: unread line in {path}: {line}")
    return chains


def trace_command(arguments):
    for path in (arguments.netlist, arguments.report):
        if not path.is_file():
            sys.exit(f"scan chains: missing {path}")
    netlist = Netlist(arguments.netlist)
    chains = Chains(netlist)
    report = read_report(arguments.report)
    count = netlist.scan_in_width
    faults = 0
    if count == 0 or count != netlist.scan_out_width:
        sys.exit(f"scan chains: scan_in has {count} bits and scan_out {netlist.scan_out_width}")
    if sorted(report) != list(range(count)):
        print(f"report lists chains {sorted(report)}, the netlist has {count}")
        faults += 1

    print(f"{'chain':>5} {'flops':>6} {'report':>6} {'inverted':>8}  result")
    on_chains = set()
    lengths = []
    polarities = []
    for k in range(count):
        order, inversions, end, fault = chains.trace(k)
        on_chains.update(order)
        reported = report.get(k, {"length": -1, "flops": []})
        if fault is None and end != k:
            fault = f"ends at scan_out[{end}]"
        if fault is None and len(order) != reported["length"]:
            fault = "length differs from the report"
        if fault is None and order != reported["flops"]:
            step = next(i for i, pair in enumerate(zip(order + [None] * len(order), reported["flops"]))
                        if pair[0] != pair[1])
            fault = f"order differs from the report at flop {step}"
        faults += fault is not None
        polarity = inversions % 2 if fault is None else -1
        lengths.append(reported["length"] if reported["length"] >= 0 else len(order))
        polarities.append(polarity)
        inverted = {0: "no", 1: "yes", -1: "?"}[polarity]
        print(f"{k:>5} {len(order):>6} {reported['length']:>6} {inverted:>8}  {fault or 'ok'}")

    missing = chains.scan_flops - on_chains
    if missing:
        print(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        faults += 1
    print(f"{len(chains.scan_flops)} scan flops, {len(on_chains)} on chains, longest {max(lengths)}")

    # Expected figures for the bench: lengths from the report, polarity from the netlist
    arguments.expected.parent.mkdir(parents=True, exist_ok=True)
    arguments.expected.write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam int EXPECTED_INVERTED [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n")

    if faults:
        print(f"SCAN TRACE FAIL: {faults} faults")
        return 1
    print(f"SCAN TRACE PASS: {count} chains match the report")
    return 0


def swap_command(arguments):
    """A copy of the netlist with the SI nets of two flops on different chains exchanged"""
    netlist = Netlist(arguments.netlist)
    chains = Chains(netlist)
    first = chains.trace(0)[0]
    second = chains.trace(1)[0]
    if len(first) < 2 or len(second) < 4:
        sys.exit("scan chains: chains 0 and 1 are too short to swap in")
    names = (first[1], second[3])
    text = arguments.netlist.read_text()
    nets = []
    spans = []
    for name in names:
        escaped = re.escape(name)
        match = re.search(rf"(\\{escaped}\s|\b{escaped}\s)\s*\((.*?)\);", text, re.S)
        if match is None:
            sys.exit(f"scan chains: {name} not found in the text")
        pin = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", match.group(2))
        nets.append(pin.group(1))
        spans.append((match.start(2) + pin.start(1), match.start(2) + pin.end(1)))
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"scan chains: SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]}) exchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace every chain and compare it with the report")
    trace.add_argument("--netlist", required=True, type=pathlib.Path)
    trace.add_argument("--report", required=True, type=pathlib.Path)
    trace.add_argument("--expected", required=True, type=pathlib.Path,
                       help="include file with the lengths and polarities for the bench")
    trace.set_defaults(run=trace_command)
    swap = commands.add_parser("swap", help="exchange the SI nets of two flops")
    swap.add_argument("--netlist", required=True, type=pathlib.Path)
    swap.add_argument("--output", required=True, type=pathlib.Path)
    swap.set_defaults(run=swap_command)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
