# Placed design and flow settings against the floorplan and scan targets

import collections
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_common as common  # noqa: E402

NORTH_PREFIXES = ("ing_", "req_", "gnt_")
SOUTH_PREFIXES = ("egr_",)
WEST_NAMES = ("clk", "scan_clk", "rst_n", "scan_en", "test_mode")
WEST_PREFIXES = ("scan_in", "scan_out")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS", "MYR90": "FE"}


def add_arguments(parser):
    common.add_layout_arguments(parser)
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--utilization", type=float, default=46.0, help="starting utilization, percent")
    parser.add_argument("--core-tolerance", type=float, default=5.0,
                        help="core area against measured cells at the starting utilization, percent")
    parser.add_argument("--core-size", type=float, nargs=2, default=[329.99, 66.42],
                        help="core frozen at RTL freeze, um, before it is rounded up to whole sites and row pairs")
    parser.add_argument("--die-size", type=float, nargs=2, default=[334.314, 70.740],
                        help="die frozen at RTL freeze, um")
    parser.add_argument("--aspect", type=float, default=5.0)
    parser.add_argument("--aspect-tolerance", type=float, default=10.0, help="percent")
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--min-row-um", type=float, default=14.0)
    parser.add_argument("--centre-tolerance", type=float, default=1.0 / 320,
                        help="pair centre against its target, (2o+1)W/8 and the middle spread, "
                        "as a share of the core width W")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--max-chain", type=int, default=600)
    parser.add_argument("--unchained", default="*reset_sync*",
                        help="instance pattern of the flip-flops kept off the chains")
    parser.add_argument("--keepout-setting", default="MACRO_PLACE_HALO",
                        help="flow variable with the x and y keep-out around the macros, in um")
    parser.add_argument("--floorplan-def",
                        help="the design at floorplan, whose cells set the starting utilization")


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name.replace("\\", ""))
    if match:
        return match.group(1), int(match.group(2))
    return name.replace("\\", ""), None


# Utilization and outline

def cell_area(master, site, units):
    """Area of a cell, with one site of padding on each side where the rule asks for it"""
    area = units.um(master.getWidth()) * units.um(master.getHeight())
    if not master.isBlock() and common.signal_pin_count(master) >= 5:
        area += 2 * units.um(site.getWidth()) * units.um(site.getHeight())
    return area


def floorplan_area(path, block, units):
    """Cell and macro area of a DEF's components, read from its text"""
    common.require_file(path, "floorplan DEF")
    db = block.getDb()
    site = list(block.getRows())[0].getSite()
    area = 0.0
    count = 0
    in_components = False
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and in_components:
                break
            elif in_components and words[0] == "-" and len(words) >= 3:
                master = db.findMaster(words[2])
                if master is None:
                    raise common.CheckFailed(f"{path}: unknown master {words[2]}")
                count += 1
                if master.isBlock() or not common.is_physical(master):
                    area += cell_area(master, site, units)
    if count == 0:
        raise common.CheckFailed(f"{path} has no components")
    return area


def check_outline(report, args, block, units):
    core = block.getCoreArea()
    width = units.um(core.dx())
    height = units.um(core.dy())
    core_area = width * height
    site = list(block.getRows())[0].getSite()
    plain_area = 0.0
    padded_area = 0.0
    macro_area = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macro_area += cell_area(master, site, units)
        elif not common.is_physical(master):
            plain_area += units.um(master.getWidth()) * units.um(master.getHeight())
            padded_area += cell_area(master, site, units)
    utilization = 100.0 * (padded_area + macro_area) / core_area
    report.info("utilization", f"core {width:.3f} x {height:.3f} um = {core_area:.1f} um2, standard cells "
                f"{plain_area:.1f} um2 and {padded_area:.1f} um2 with padding (no fill, decap or taps), "
                f"macros {macro_area:.1f} um2; {utilization:.2f}% with padding at placement, "
                f"{100.0 * (plain_area + macro_area) / core_area:.2f}% without")

    # The outline was set from the cells at the floorplan, before placement added buffers
    stage = "placement"
    start_area = padded_area + macro_area
    if args.floorplan_def:
        stage = "floorplan"
        start_area = floorplan_area(args.floorplan_def, block, units)
    planned = start_area / (args.utilization / 100.0)
    deviation = 100.0 * (core_area / planned - 1.0)
    report.result("utilization", abs(deviation) <= args.core_tolerance,
                  f"{100.0 * start_area / core_area:.2f}% with padding at {stage}; the core is {deviation:+.1f}% against "
                  f"{planned:.1f} um2 for {args.utilization:g}% (tolerance {args.core_tolerance:g}%)")
    aspect = width / height
    error = 100.0 * (aspect / args.aspect - 1.0)
    report.result("aspect_ratio", abs(error) <= args.aspect_tolerance,
                  f"core {aspect:.2f}:1, {error:+.1f}% from {args.aspect:g}:1 "
                  f"(tolerance {args.aspect_tolerance:g}%)")


def round_up(value, step):
    return -(-value // step) * step


def check_frozen_outline(report, args, block, units, settings):
    """Die and core exactly as frozen, the core on whole sites and row pairs in the middle of the die"""
    die = common.rect_tuple(block.getDieArea())
    core = common.rect_tuple(block.getCoreArea())
    site = list(block.getRows())[0].getSite()
    frozen_core = (round_up(units.dbu(args.core_size[0]), site.getWidth()),
                   round_up(units.dbu(args.core_size[1]), 2 * site.getHeight()))
    frozen_die = (units.dbu(args.die_size[0]), units.dbu(args.die_size[1]))
    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    problems = []
    if die[:2] != (0, 0):
        problems.append(f"the die starts at {units.point(die[0], die[1])}")
    if die_size != frozen_die:
        problems.append(f"the die is not the frozen {units.um(frozen_die[0]):.3f} x {units.um(frozen_die[1]):.3f} um")
    if core_size != frozen_core:
        problems.append(f"the core is not the frozen {units.um(frozen_core[0]):.3f} x "
                        f"{units.um(frozen_core[1]):.3f} um")
    if core[0] - die[0] != die[2] - core[2] or core[1] - die[1] != die[3] - core[3]:
        problems.append("the core is off the middle of the die")
    report.result("outline", not problems,
                  f"die {units.um(die_size[0]):.3f} x {units.um(die_size[1]):.3f} um, core "
                  f"{units.um(core_size[0]):.3f} x {units.um(core_size[1]):.3f} um at {units.point(core[0], core[1])}"
                  + ("; " + "; ".join(problems) if problems else ", as frozen at RTL freeze"))

    if settings is None:
        return
    for name, frozen in (("OUTLINE_CORE_SIZE", args.core_size), ("OUTLINE_DIE_SIZE", args.die_size)):
        try:
            values = [float(value) for value in settings[name].split()]
        except ValueError:
            values = []
        report.result("outline", len(values) == 2 and all(abs(a - b) < 1e-9 for a, b in zip(values, frozen)),
                      f"flow setting {name} = {settings[name] or '-'} (frozen {frozen[0]:g} {frozen[1]:g})")
    for name in ("FLOORPLAN_UTILIZATION", "CORE_UTILIZATION"):
        if settings[name]:
            report.fail("outline", f"flow setting {name} = {settings[name]} would size the outline "
                        "from the netlist")


# Macros: keep-outs, short rows and orientation

def sram_instances(report, args, block):
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    srams = [instance for instance in macros if instance.getMaster().getName() == common.SRAM_MASTER]
    for instance in macros:
        if instance not in srams:
            report.fail("macros", f"unexpected macro {instance.getName()} {instance.getMaster().getName()}")
    report.result("macros", len(srams) == args.macros, f"{len(srams)} {common.SRAM_MASTER} (expected {args.macros})")
    for instance in srams:
        if not instance.isPlaced():
            raise common.CheckFailed(f"macro {instance.getName()} is not placed")
    return sorted(srams, key=lambda instance: instance.getBBox().xMin())


def check_keepouts(report, args, block, units, srams, settings):
    core = common.rect_tuple(block.getCoreArea())
    halo_x = halo_y = 0
    if settings is not None:
        values = settings[args.keepout_setting].split()
        if len(values) != 2:
            raise common.CheckFailed(f"{args.keepout_setting} is '{settings[args.keepout_setting]}', "
                                     "not an x and a y keep-out")
        halo_x, halo_y = (units.dbu(float(value)) for value in values)
        report.info("keepout", f"flow setting {args.keepout_setting} = {settings[args.keepout_setting]}")
    cells = [common.rect_tuple(instance.getBBox()) for instance in block.getInsts()
             if not instance.getMaster().isBlock() and instance.isPlaced()]
    for sram in srams:
        box = common.rect_tuple(sram.getBBox())
        keep_x, keep_y = halo_x, halo_y
        halo = sram.getHalo()
        if halo is not None:
            keep_x = max(keep_x, halo.xMin(), halo.xMax())
            keep_y = max(keep_y, halo.yMin(), halo.yMax())
        if keep_x <= 0 or keep_y <= 0:
            report.fail("keepout", f"{sram.getName()} has no keep-out (x {units.um(keep_x):.3f}, "
                        f"y {units.um(keep_y):.3f} um)")
            continue

        # Nearest cell on each side that does not lie on a core edge
        nearest = {}
        sides = {"west": box[0] > core[0], "east": box[2] < core[2],
                 "south": box[1] > core[1], "north": box[3] < core[3]}
        region = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        intruders = [cell for cell in cells if common.overlaps(cell, region)]
        for cell in cells:
            if cell[3] > box[1] and cell[1] < box[3]:
                if cell[2] <= box[0] and sides["west"]:
                    nearest["west"] = min(nearest.get("west", 1 << 60), box[0] - cell[2])
                if cell[0] >= box[2] and sides["east"]:
                    nearest["east"] = min(nearest.get("east", 1 << 60), cell[0] - box[2])
            if cell[2] > box[0] and cell[0] < box[2]:
                if cell[1] >= box[3] and sides["north"]:
                    nearest["north"] = min(nearest.get("north", 1 << 60), cell[1] - box[3])
                if cell[3] <= box[1] and sides["south"]:
                    nearest["south"] = min(nearest.get("south", 1 << 60), box[1] - cell[3])
        distances = ", ".join(f"{side} {units.um(value):.3f}" for side, value in sorted(nearest.items()))
        report.result("keepout", not intruders,
                      f"{sram.getName()} keep-out x {units.um(keep_x):.3f} y {units.um(keep_y):.3f} um, "
                      f"{len(intruders)} cells inside; nearest cell {distances or 'none'} um")


def check_rows(report, args, block, units, srams):
    core = common.rect_tuple(block.getCoreArea())
    minimum = units.dbu(args.min_row_um)
    rows = list(block.getRows())
    if not rows:
        raise common.CheckFailed("layout has no rows")
    site = rows[0].getSite().getWidth()
    segments = 0
    short = 0
    shortest = None
    for row in rows:
        box = common.rect_tuple(row.getBBox())

        # Rows that run under a macro are cut at it here
        cuts = sorted((common.rect_tuple(sram.getBBox()) for sram in srams
                       if sram.getBBox().yMin() < box[3] and sram.getBBox().yMax() > box[1]))
        pieces = []
        start = box[0]
        for cut in cuts:
            if cut[0] > start:
                pieces.append((start, min(cut[0], box[2])))
            start = max(start, cut[2])
        if start < box[2]:
            pieces.append((start, box[2]))
        for low, high in pieces:
            if high <= low:
                continue
            segments += 1
            at_edge = low - core[0] < site or core[2] - high < site
            if at_edge and high - low < core[2] - core[0]:
                shortest = high - low if shortest is None else min(shortest, high - low)
                if high - low < minimum:
                    short += 1
                    report.exception("rows", f"row {row.getName()} {units.box(low, box[1], high, box[3])} "
                                     f"is {units.um(high - low):.3f} um long between a macro and the core edge",
                                     args.limit)
    text = f"{short} of {segments} row segments shorter than {args.min_row_um:g} um at a core edge"
    if shortest is not None:
        text += f"; shortest cut row at an edge {units.um(shortest):.3f} um"
    report.result("rows", short == 0, text)


def pin_edge_side(sram):
    """The side of the macro on which its signal pins lie"""
    box = common.rect_tuple(sram.getBBox())
    xs = [iterm.getBBox().xCenter() for iterm in sram.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "east" if mean > (box[0] + box[2]) / 2 else "west"


def check_macro_placement(report, args, block, units, srams, settings):
    if len(srams) != args.macros or args.macros % 2:
        report.fail("macro_orientation", "macros can't be paired by output")
        return
    core = block.getCoreArea()
    width = core.dx()
    site_height = list(block.getRows())[0].getSite().getHeight()
    for output in range(len(srams) // 2):
        left, right = srams[2 * output], srams[2 * output + 1]
        problems = []
        for sram in (left, right):
            box = common.rect_tuple(sram.getBBox())
            if box[3] - box[1] <= box[2] - box[0]:
                problems.append(f"{sram.getName()} lies on its side ({DEF_ORIENT[sram.getOrient()]})")
            if box[1] - core.yMin() > site_height or box[1] < core.yMin():
                problems.append(f"{sram.getName()} is {units.um(box[1] - core.yMin()):.3f} um "
                                "off the south core edge")
        if pin_edge_side(left) != "east":
            problems.append(f"{left.getName()} pins face {pin_edge_side(left)}, not the channel")
        if pin_edge_side(right) != "west":
            problems.append(f"{right.getName()} pins face {pin_edge_side(right)}, not the channel")
        channel = right.getBBox().xMin() - left.getBBox().xMax()
        if channel <= 0:
            problems.append("the pair overlaps")
        centre = (left.getBBox().xMin() + right.getBBox().xMax()) / 2
        target = core.xMin() + (2 * output + 1) * width / 8
        # The two middle outputs stand apart by the flow's spread
        if settings is not None and settings.get("SRAM_MIDDLE_SPREAD") and output in (1, 2):
            spread = units.dbu(float(settings["SRAM_MIDDLE_SPREAD"]))
            target += spread if output == 2 else -spread
        if abs(centre - target) > args.centre_tolerance * width:
            problems.append(f"pair centre {units.um(centre):.3f} um is more than "
                            f"{units.um(args.centre_tolerance * width):.3f} um from {units.um(target):.3f} um")
        text = (f"output {output}: {left.getName()} {DEF_ORIENT[left.getOrient()]} and {right.getName()} "
                f"{DEF_ORIENT[right.getOrient()]}, channel {units.um(channel):.3f} um, centre {units.um(centre):.3f} um "
                f"(target {units.um(target):.3f})")
        report.result("macro_orientation", not problems, text + ("; " + "; ".join(problems) if problems else ""))


# Pins

def expected_side(name):
    if name in WEST_NAMES or name.startswith(WEST_PREFIXES):
        return "west"
    if name.startswith(NORTH_PREFIXES):
        return "north"
    if name.startswith(SOUTH_PREFIXES):
        return "south"
    return None


def ingress_index(base, bit):
    if base in ("req_mgmt", "gnt_mgmt"):
        return 0
    if base == "ing_ready":
        return None
    if base == "ing_data":
        return bit // 64
    if base in ("req_port", "gnt_port"):
        return bit // 2
    return bit


def egress_index(base, bit):
    if base == "egr_mgmt":
        return 0
    if base == "egr_ready":
        return None
    if base == "egr_data":
        return bit // 64
    return bit


def check_pins(report, args, block, units):
    die = block.getDieArea()
    core = block.getCoreArea()
    tolerance = units.dbu(1.0)
    misplaced = 0
    counts = collections.Counter()
    ingress = collections.defaultdict(list)
    egress_outside = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = expected_side(name)
        if side is None:
            report.exception("pin_sides", f"{name} has no edge in the floorplan", args.limit)
            misplaced += 1
            continue
        if not bterm.getBPins() or not any(bpin.getBoxes() for bpin in bterm.getBPins()):
            report.exception("pin_sides", f"{name} has no pin shape", args.limit)
            misplaced += 1
            continue
        box = bterm.getBBox()
        distances = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
                     "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
        actual = min(distances, key=distances.get)
        if distances[actual] > tolerance:
            actual = "inside"
        counts[actual] += 1
        if actual != side:
            report.exception("pin_sides", f"{name} at {units.point(box.xCenter(), box.yCenter())} is on "
                             f"{actual}, expected {side}", args.limit)
            misplaced += 1
            continue
        base, bit = bus_bit(name)
        if side == "north" and bit is not None or base in ("req_mgmt", "gnt_mgmt"):
            index = ingress_index(base, bit if bit is not None else 0)
            if index is not None:
                ingress[index].append((box.xCenter(), name))
        if side == "south" and bit is not None:
            index = egress_index(base, bit)
            low = core.xMin() + index * core.dx() / 4
            high = core.xMin() + (index + 1) * core.dx() / 4
            if not low <= box.xCenter() <= high:
                report.exception("egress_pins", f"{name} at x = {units.um(box.xCenter()):.3f} um is outside "
                                 f"output {index}'s quarter {units.um(low):.3f} to {units.um(high):.3f} um",
                                 args.limit)
                egress_outside += 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    report.result("pin_sides", misplaced == 0, f"{misplaced} pins off their edge; {summary}")
    report.result("egress_pins", egress_outside == 0, f"{egress_outside} egress pins outside their output's quarter")

    # Each input's group lies wholly east of the one before
    order_faults = 0
    indices = sorted(ingress)
    for before, after in zip(indices, indices[1:]):
        east_end = max(ingress[before])
        west_end = min(ingress[after])
        if east_end[0] >= west_end[0]:
            order_faults += 1
            report.exception("pin_order", f"input {before} pin {east_end[1]} at x = {units.um(east_end[0]):.3f} "
                             f"um is not west of input {after} pin {west_end[1]} at "
                             f"{units.um(west_end[0]):.3f} um", args.limit)
    widths = [units.um(max(group)[0] - min(group)[0]) for group in ingress.values()]
    spread = f", groups up to {max(widths):.3f} um wide" if widths else ""
    report.result("pin_order", order_faults == 0 and len(indices) > 0,
                  f"{len(indices)} ingress groups, {order_faults} out of order west to east{spread}")


# Scan chains

def scan_pins(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "SI" in names and "SE" in names


def follow(net, liberty, design):
    """Scan inputs and ports reached from a net through buffers and inverters"""
    inputs = []
    ports = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bus_bit(bterm.getName())[0] == "scan_out":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            instance = iterm.getInst()
            master = instance.getMaster()
            if iterm.getMTerm().getName() == "SI" and liberty.is_register(master):
                inputs.append(instance)
            elif design.isBuffer(master) or design.isInverter(master):
                for output in instance.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        queue.append(output.getNet())
    return inputs, ports


def check_scan_chains(report, args, design, block, liberty, settings):
    flops = [instance for instance in block.getInsts()
             if not instance.getMaster().isBlock() and liberty.is_register(instance.getMaster())]
    on_chain = set()
    lengths = []
    faults = 0
    for chain in range(args.chains):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = f"scan_out[{chain}]"
        if port_in is None or block.findBTerm(port_out) is None or port_in.getNet() is None:
            report.fail("scan_chains", f"chain {chain}: port scan_in[{chain}] or {port_out} missing or unconnected")
            faults += 1
            lengths.append(0)
            continue
        net = port_in.getNet()
        length = 0
        problem = None
        while True:
            inputs, ports = follow(net, liberty, design)
            if len(inputs) + len(ports) != 1:
                reached = [instance.getName() for instance in inputs] + ports
                problem = f"after {length} flops the chain reaches {len(reached)} scan inputs or ports: " \
                          f"{' '.join(reached[:4]) or 'none'}"
                break
            if ports:
                if ports[0] != port_out:
                    problem = f"ends at {ports[0]}, not {port_out}"
                break
            flop = inputs[0]
            if flop.getName() in on_chain:
                problem = f"reaches {flop.getName()} a second time"
                break
            on_chain.add(flop.getName())
            length += 1
            outputs = [iterm.getNet() for iterm in flop.getITerms()
                       if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
            if len(outputs) != 1:
                problem = f"flop {flop.getName()} has {len(outputs)} connected outputs"
                break
            net = outputs[0]
        lengths.append(length)
        if problem:
            faults += 1
            report.fail("scan_chains", f"chain {chain}: {problem}")
        elif length > args.max_chain:
            faults += 1
            report.fail("scan_chains", f"chain {chain}: {length} flops, more than {args.max_chain}")
        else:
            report.passed("scan_chains", f"chain {chain}: {length} flops, scan_in[{chain}] to {port_out}")

    extra = [bterm.getName() for bterm in block.getBTerms()
             if bus_bit(bterm.getName())[0] in ("scan_in", "scan_out") and bus_bit(bterm.getName())[1] is not None
             and bus_bit(bterm.getName())[1] >= args.chains]
    for name in extra:
        report.fail("scan_chains", f"port {name} beyond {args.chains} chains")
        faults += 1

    kept_off = [flop for flop in flops if fnmatch.fnmatchcase(flop.getName(), args.unchained)]
    missing = [flop for flop in flops if flop.getName() not in on_chain and flop not in kept_off]
    for flop in missing:
        kind = "scan flop" if scan_pins(flop.getMaster()) else "flop without scan"
        report.exception("chain_coverage", f"{kind} {flop.getName()} {flop.getMaster().getName()} is on no chain",
                         args.limit)
    report.info("chain_coverage", f"{len(kept_off)} flops kept off the chains by the pattern {args.unchained}: "
                f"{' '.join(flop.getName() for flop in kept_off[:4])}")
    report.result("chain_coverage", not missing,
                  f"{len(on_chain)} of {len(flops)} flops on chains, {len(missing)} missing")
    if settings is not None:
        if settings["SCAN_CHAINS"]:
            report.result("scan_chains", settings["SCAN_CHAINS"] == str(args.chains),
                          f"flow setting SCAN_CHAINS = {settings['SCAN_CHAINS']}")
        if settings["SCAN_CHAIN_LIMIT"]:
            report.result("scan_chains", int(settings["SCAN_CHAIN_LIMIT"]) <= args.max_chain,
                          f"flow setting SCAN_CHAIN_LIMIT = {settings['SCAN_CHAIN_LIMIT']}")
    longest = max(lengths) if lengths else 0
    report.result("scan_chains", faults == 0,
                  f"{args.chains} chains, {sum(lengths)} flops, longest {longest} (at most {args.max_chain})")


# Routing layers

def check_routing_layers(report, settings):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    ok = low in ROUTING_LAYERS and high == ROUTING_LAYERS[-1]
    report.result("routing_layers", ok, f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high} "
                  f"(signals on M1 to M7, with M7 the top)")
    report.info("routing_layers", f"MIN_CLK_ROUTING_LAYER {settings['MIN_CLK_ROUTING_LAYER'] or '-'}; "
                "wires above M7 in the routed layout are left to the sign-off routing check")


SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "CORE_UTILIZATION",
            "FLOORPLAN_UTILIZATION", "OUTLINE_CORE_SIZE", "OUTLINE_DIE_SIZE", "SCAN_CHAINS", "SCAN_CHAIN_LIMIT",
            "SRAM_MIDDLE_SPREAD"]


def main(report, args):
    settings = None
    try:
        settings = common.flow_settings(args.config, SETTINGS + [args.keepout_setting])
        report.info("flow_settings", f"read {args.config}")
    except common.CheckFailed as error:
        report.fail("flow_settings", f"{error}; settings items fail")

    design, block = common.load_layout(report, args, liberty_groups=("SEQ", "INVBUF"))
    units = common.Units(block)
    liberty = common.LibertyPins(design)
    check_frozen_outline(report, args, block, units, settings)
    check_outline(report, args, block, units)
    srams = sram_instances(report, args, block)
    check_keepouts(report, args, block, units, srams, settings)
    check_rows(report, args, block, units, srams)
    check_macro_placement(report, args, block, units, srams, settings)
    check_pins(report, args, block, units)
    check_scan_chains(report, args, design, block, liberty, settings)
    if settings is not None:
        check_routing_layers(report, settings)
    else:
        report.fail("routing_layers", "no flow settings to check")


common.run("floorplan", add_arguments, main)
