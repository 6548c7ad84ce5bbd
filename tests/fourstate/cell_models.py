#!/usr/bin/env python3
"""Simulation models for the ASAP7 cells that a set of Verilog files names."""

import argparse
import pathlib
import re
import sys

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_NAME = re.compile(r"\b([A-Za-z0-9_]+?)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_items(model_dir):
    """Every primitive and every cell module of the kit, by name"""
    primitives = {}
    modules = {}
    for group in KIT_GROUPS:
        matches = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            sys.exit(f"cell models: no {group} models in {model_dir}")
        text = matches[0].read_text()
        for kind, name, body in re.findall(
                r"^(primitive|module)\s+(\w+)\b(.*?)^end\1\b", text, re.M | re.S):
            if kind == "primitive":
                primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
            else:
                base = re.sub(r"_ASAP7_75t_R$", "", name)
                modules[base] = body
    return primitives, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, type=pathlib.Path,
                        help="the kit's folder of RVT cell models")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path,
                        help="netlists or RTL whose cell names are wanted")
    arguments = parser.parse_args()

    wanted = set()
    for source in arguments.sources:
        if not source.is_file():
            sys.exit(f"cell models: missing {source}")
        wanted.update(CELL_NAME.findall(source.read_text()))

    primitives, modules = kit_items(arguments.models)

    # Each threshold voltage gets its own copy of the RVT function
    lines = ["`timescale 1ns/10ps\n"]
    lines.extend(primitives.values())
    missing = []
    for base, flavour in sorted(wanted):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base in modules:
            lines.append(f"`celldefine\nmodule {name}{modules[base]}endmodule\n`endcelldefine\n")
        elif PHYSICAL_ONLY.match(base):
            lines.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        sys.exit("cell models: no model for " + " ".join(missing))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))
    print(f"cell models: {len(wanted)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
