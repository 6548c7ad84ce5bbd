# Share of SLVT cells among the standard cells

import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_common as common  # noqa: E402

FLAVOURS = (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT"))


def add_arguments(parser):
    common.add_layout_arguments(parser)
    parser.add_argument("--max-percent", type=float, default=32.0)


def flavour(master_name):
    for suffix, name in FLAVOURS:
        if master_name.endswith(suffix):
            return name
    return None


def main(report, args):
    _, block = common.load_layout(report, args)
    counts = collections.Counter()
    physical = collections.Counter()
    unknown = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            counts["macro"] += 1
            continue
        name = flavour(master.getName())

        # Fill, decap and tap cells are no logic, so they stay out of the share
        if common.is_physical(master):
            physical[name or master.getName()] += 1
        elif name is None:
            unknown[master.getName()] += 1
        else:
            counts[name] += 1

    for master, count in sorted(unknown.items()):
        report.fail("vt_share", f"{count} cells of {master} have no threshold suffix")
    total = sum(counts[name] for _, name in FLAVOURS)
    if total == 0:
        raise common.CheckFailed("no standard cells")
    for _, name in sorted(FLAVOURS, key=lambda pair: pair[1]):
        report.info("flavour", f"{name} {counts[name]} cells, {100.0 * counts[name] / total:.2f}%")
    report.info("flavour", f"{total} standard cells counted; left out: {counts['macro']} macros and "
                f"{sum(physical.values())} fill, decap and tap cells")
    share = 100.0 * counts["SLVT"] / total
    report.result("vt_share", share <= args.max_percent,
                  f"SLVT {counts['SLVT']} of {total} cells, {share:.2f}% (at most {args.max_percent:g}%)")


common.run("vt_share", add_arguments, main)
