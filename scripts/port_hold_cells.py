#!/usr/bin/env python3
"""Hold cells of a netlist, and how many sit on paths from input ports"""
import argparse
import collections
import re
import sys

PORT = re.compile(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance names of the repair")
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        text = netlist.read()

    ports = set()
    for match in PORT.finditer(text):
        ports.update(net_name(name) for name in match.group(1).split(","))
    if not ports:
        sys.exit(f"{args.netlist}: no input port read")

    # Buffer-like cells, output net to input net
    driver = {}
    holds = []
    instances = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances += 1
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if master.startswith(("HB", "BUF")) and set(pins) >= {"A", "Y"}:
            driver[pins["Y"]] = pins["A"]
            if net_name(name).startswith(args.prefix):
                holds.append((master, pins["A"]))
    if not instances:
        sys.exit(f"{args.netlist}: no instance read")

    on_ports = collections.Counter()
    for master, net in holds:
        for _ in range(64):
            if net not in driver:
                break
            net = driver[net]
        if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
            on_ports[master] += 1

    print(f"instances {instances}")
    print(f"hold cells {len(holds)}")
    print(f"on input port paths {sum(on_ports.values())}")
    for master, count in sorted(collections.Counter(m for m, _ in holds).items()):
        print(f"  {master} {count} ({on_ports[master]} on port paths)")


if __name__ == "__main__":
    main()
