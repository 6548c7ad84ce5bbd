# Manufacturability rules: clock layers, padding and reserved tracks

import bisect
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_common as common  # noqa: E402


def add_arguments(parser):
    common.add_layout_arguments(parser)
    parser.add_argument("--clock-ports", default="clk scan_clk",
                        help="ports whose nets start the clock network")
    parser.add_argument("--pin-access-um", type=float, default=1.0,
                        help="reach of the via stack around a pin of a clock net")
    parser.add_argument("--reserved-start", type=int, default=0,
                        help="first reserved track where no blockage marks them")


# Clock nets above the last buffer level

def clock_network(block, liberty, ports):
    """Nets from the clock ports to the register and SRAM clock pins, and which of them are leaves"""
    start = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None:
            raise common.CheckFailed(f"clock port {name} not found")
        if bterm.getNet() is None:
            raise common.CheckFailed(f"clock port {name} has no net")
        start.append(bterm.getNet())

    nonleaf = {net.getName() for net in start}
    nets = {}
    data_sinks = []
    queue = list(start)
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            instance = iterm.getInst()
            master = instance.getMaster()
            if master.isBlock():
                continue
            clock_pins = liberty.register_clock_pins(master)
            if iterm.getMTerm().getName() in clock_pins:
                continue
            if clock_pins:
                data_sinks.append(iterm)
                continue

            # Buffers, inverters, clock gates and the clock mux pass the clock on.
            # A dummy load from the tree builder drives nothing and ends the net like a register.
            outputs = [output.getNet() for output in instance.getITerms()
                       if output.getIoType() == "OUTPUT" and output.getNet() is not None]
            if outputs:
                nonleaf.add(net.getName())
                queue.extend(outputs)
    return nets, nonleaf, data_sinks


def terminal_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes.append((iterm.getInst().getName() + "/" + iterm.getMTerm().getName(),
                      common.rect_tuple(iterm.getBBox())))
    for bterm in net.getBTerms():
        boxes.append((bterm.getName(), common.rect_tuple(bterm.getBBox())))
    return boxes


def check_clock_layers(report, args, block, liberty, units, routed):
    item = "clock_layers"
    ports = args.clock_ports.split()
    nets, nonleaf, data_sinks = clock_network(block, liberty, ports)
    leaves = len(nets) - len(nonleaf)
    report.info(item, f"clock network from {' '.join(ports)}: {len(nets)} nets, "
                f"{len(nonleaf)} above the last buffer level, {leaves} leaf nets")
    for iterm in data_sinks:
        report.info(item, f"clock reaches data pin {iterm.getInst().getName()}/"
                    f"{iterm.getMTerm().getName()}")
    report.info(item, "allowed: wires and vias on M6 and M7 (V6 between them); below M6 only "
                f"wires and vias that lie within {args.pin_access_um:.3f} um of a pin of the net")
    if not routed:
        report.info(item, "placed layout without wires: clock layers not checked")
        return

    margin = units.dbu(args.pin_access_um)
    exceptions = 0
    for name in sorted(nonleaf):
        net = nets[name]
        wire = net.getWire()
        if wire is None:
            report.exception(item, f"net {name} is not routed", args.limit)
            exceptions += 1
            continue
        windows = [common.bloat(box, margin) for _, box in terminal_boxes(net)]
        length = collections.Counter()
        stacks = 0
        net_exceptions = 0
        for shape in common.wire_shapes(wire):
            if shape[0] == "wire":
                _, layer, box = shape
                level = common.routing_level(layer)
                length[layer.getName()] += max(box[2] - box[0], box[3] - box[1])
                if level in (6, 7):
                    continue
                if level < 6 and any(common.inside(box, window) for window in windows):
                    continue
                where = "above M7" if level > 7 else "away from a pin"
                report.exception(item, f"net {name} {layer.getName()} wire "
                                 f"{units.box(*box)} {where}", args.limit)
                net_exceptions += 1
            else:
                _, via, bottom, top, box, _ = shape
                low = common.routing_level(bottom)
                high = common.routing_level(top)
                if low >= 6 and high <= 7:
                    continue
                if high <= 6 and any(common.inside(box, window) for window in windows):
                    stacks += 1
                    continue
                where = "above M7" if high > 7 else "away from a pin"
                report.exception(item, f"net {name} via {via.getName()} at "
                                 f"{units.box(*box)} {where}", args.limit)
                net_exceptions += 1
        exceptions += net_exceptions
        layers = ", ".join(f"{layer} {units.um(value):.1f} um" for layer, value in sorted(length.items()))
        report.info(item, f"net {name}: {layers}; {stacks} vias at pins; {net_exceptions} exceptions")
    report.result(item, exceptions == 0, f"{exceptions} exceptions on {len(nonleaf)} nets")


# Padding of cells with five or more signal pins

def check_padding(report, args, block, units):
    item = "padding"
    site = None
    for row in block.getRows():
        site = row.getSite()
        break
    if site is None:
        raise common.CheckFailed("layout has no rows")
    site_width = site.getWidth()
    row_height = site.getHeight()
    core = block.getCoreArea()
    base = core.yMin()

    # Fill and decap cells go into the padding after placement, so they are no neighbours
    rows = collections.defaultdict(list)
    padded = 0
    masters = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        if common.is_fill(master) or not instance.isPlaced():
            continue
        box = common.rect_tuple(instance.getBBox())
        needs = not master.isBlock() and common.signal_pin_count(master) >= 5
        if needs:
            padded += 1
            masters.add(master.getName())
        first = (box[1] - base) // row_height
        last = (box[3] - base - 1) // row_height
        for index in range(first, last + 1):
            rows[index].append((box[0], box[2], instance, needs))

    exceptions = 0
    for index in sorted(rows):
        cells = sorted(rows[index], key=lambda cell: (cell[0], cell[1]))
        reach = None
        for position, (left, right, instance, needs) in enumerate(cells):
            if needs:
                if reach is not None and left - reach[0] < site_width:
                    report.exception(item, f"{instance.getName()} {instance.getMaster().getName()} "
                                     f"left neighbour {reach[1].getName()} gap "
                                     f"{units.um(left - reach[0]):.3f} um", args.limit)
                    exceptions += 1
                if position + 1 < len(cells):
                    following = cells[position + 1]
                    if following[0] - right < site_width:
                        report.exception(item, f"{instance.getName()} {instance.getMaster().getName()} "
                                         f"right neighbour {following[2].getName()} gap "
                                         f"{units.um(following[0] - right):.3f} um", args.limit)
                        exceptions += 1
            if reach is None or right > reach[0]:
                reach = (right, instance)
    report.info(item, f"{padded} cells of {len(masters)} masters with five or more signal pins "
                f"(clock pins counted), site {units.um(site_width):.3f} um")
    report.result(item, exceptions == 0, f"{exceptions} exceptions")


# One track in four on M6 and M7

class ReservedTracks:
    def __init__(self, layer, coordinates, start):
        self.layer = layer
        self.horizontal = layer.getDirection() == "HORIZONTAL"
        self.half = layer.getWidth() // 2
        self.indices = list(range(start, len(coordinates), 4))
        self.centres = [coordinates[index] for index in self.indices]

    def hit(self, box):
        low, high = (box[1], box[3]) if self.horizontal else (box[0], box[2])
        position = bisect.bisect_right(self.centres, low - self.half)
        if position < len(self.centres) and self.centres[position] < high + self.half:
            return self.centres[position]
        return None


def blockage_strips(block, layer, coordinates):
    die = block.getDieArea()
    horizontal = layer.getDirection() == "HORIZONTAL"
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
            continue
        if horizontal:
            spans = box.xMin() <= die.xMin() and box.xMax() >= die.xMax()
            low, high = box.yMin(), box.yMax()
        else:
            spans = box.yMin() <= die.yMin() and box.yMax() >= die.yMax()
            low, high = box.xMin(), box.xMax()
        if not spans:
            continue
        first = bisect.bisect_left(coordinates, low)
        last = bisect.bisect_right(coordinates, high)
        covered.update(range(first, last))
    return covered


def reserved_tracks(report, args, block, layer):
    item = "reserved_tracks"
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise common.CheckFailed(f"layout has no TRACKS on {layer.getName()}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    coordinates = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
    if len(coordinates) < 4:
        raise common.CheckFailed(f"fewer than four {layer.getName()} tracks")
    covered = blockage_strips(block, layer, coordinates)
    if covered:
        residues = collections.Counter(index % 4 for index in covered)
        start = residues.most_common(1)[0][0]
        source = f"from blockages, {len(covered)} tracks blocked"
    else:
        start = args.reserved_start
        source = "by rule, no track blockages found"
    tracks = ReservedTracks(layer, coordinates, start)
    units = common.Units(block)
    axis = "y" if horizontal else "x"
    report.info(item, f"{layer.getName()} {len(coordinates)} tracks, pitch "
                f"{units.um(coordinates[1] - coordinates[0]):.3f} um, reserved every fourth from index "
                f"{start} ({axis} = {units.um(coordinates[start]):.3f} um), {len(tracks.indices)} tracks, {source}")
    missing = 0
    if covered:
        for index in tracks.indices:
            if index not in covered:
                missing += 1
                report.exception(item, f"{layer.getName()} reserved track {axis} = "
                                 f"{units.um(coordinates[index]):.3f} um has no full-length blockage",
                                 args.limit)
    return tracks, missing


def check_reserved_tracks(report, args, block, units, routed):
    item = "reserved_tracks"
    tech = block.getDb().getTech()
    tracks = {}
    exceptions = 0
    for name in ("M6", "M7"):
        layer = tech.findLayer(name)
        tracks[name], missing = reserved_tracks(report, args, block, layer)
        exceptions += missing

    def test(kind, owner, layer, box):
        nonlocal exceptions
        if layer is None or layer.getName() not in tracks:
            return
        centre = tracks[layer.getName()].hit(box)
        if centre is not None:
            axis = "y" if tracks[layer.getName()].horizontal else "x"
            report.exception(item, f"{kind} {owner} {layer.getName()} {units.box(*box)} on the track at "
                             f"{axis} = {units.um(centre):.3f} um", args.limit)
            exceptions += 1

    counts = collections.Counter()
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else (
            "clock" if net.getSigType() == "CLOCK" else "net")
        wire = net.getWire()
        if wire is not None:
            for shape in common.wire_shapes(wire):
                if shape[0] == "wire":
                    counts["wires"] += 1
                    test(kind, net.getName(), shape[1], shape[2])
                else:
                    counts["vias"] += 1
                    for layer, *box in shape[5]:
                        test(kind + " via", net.getName(), layer, tuple(box))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    counts["special vias"] += 1
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, *box in common.via_metal_boxes(via, x, y):
                        test(kind + " via", net.getName(), layer, tuple(box))
                else:
                    counts["special wires"] += 1
                    test(kind, net.getName(), sbox.getTechLayer(), common.rect_tuple(sbox))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                counts["pin shapes"] += 1
                test("pin", bterm.getName(), box.getTechLayer(), common.rect_tuple(box))

    # Cell and macro geometry on M6 and M7, pins and obstructions alike
    upper = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in upper:
            shapes = [box for box in master.getObstructions()]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes.extend(mpin.getGeometry())
            upper[master.getName()] = [box for box in shapes
                                       if box.getTechLayer() is not None
                                       and box.getTechLayer().getName() in tracks]
        if upper[master.getName()]:
            transform = instance.getTransform()
            for box in upper[master.getName()]:
                rect = box.getBox()
                transform.apply(rect)
                counts["cell shapes"] += 1
                test("cell", instance.getName(), box.getTechLayer(), common.rect_tuple(rect))

    scope = "routed wires, vias, " if routed else "placed layout without wires: "
    report.info(item, f"checked {scope}supply shapes, pins and cell geometry: " +
                ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))
    report.result(item, exceptions == 0, f"{exceptions} exceptions")


def main(report, args):
    design, block = common.load_layout(report, args, liberty_groups=("SEQ",))
    units = common.Units(block)
    liberty = common.LibertyPins(design)
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    report.info("layout", f"{'routed' if routed else 'placed'}: {routed} nets with wires")
    check_clock_layers(report, args, block, liberty, units, routed > 0)
    check_padding(report, args, block, units)
    check_reserved_tracks(report, args, block, units, routed > 0)


common.run("rules", add_arguments, main)
