# Shared loading and reporting for the layout checks

import argparse
import glob
import os
import re
import subprocess
import sys
import traceback

import odb
from openroad import Design, Tech

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM_DIR, "lef")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
SRAM_MASTER = "fakeregfile_64x64"


class CheckFailed(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.failed = False
        self.counts = {}

    def line(self, item, status, text):
        print(f"{item} {status} {text}", flush=True)

    def info(self, item, text):
        self.line(item, "INFO", text)

    def passed(self, item, text):
        self.line(item, "PASS", text)

    def fail(self, item, text):
        self.failed = True
        self.line(item, "FAIL", text)

    def result(self, item, ok, text):
        if ok:
            self.passed(item, text)
        else:
            self.fail(item, text)

    def exception(self, item, text, limit):
        # Exceptions past the limit are counted, not printed, to keep logs readable
        self.failed = True
        count = self.counts.get(item, 0) + 1
        self.counts[item] = count
        if count <= limit:
            self.line(item, "FAIL", text)
        elif count == limit + 1:
            self.line(item, "FAIL", f"further exceptions of {item} are counted, not listed")

    def finish(self):
        status = "FAIL" if self.failed else "PASS"
        print(f"CHECK {self.name} {status}", flush=True)
        sys.stderr.flush()
        os._exit(1 if self.failed else 0)


def run(name, add_arguments, main):
    # Every path out of a check ends in one CHECK line and an exit code
    report = Report(name)
    try:
        parser = argparse.ArgumentParser(prog=name)
        add_arguments(parser)
        args = parser.parse_args(sys.argv[1:])
        main(report, args)
    except SystemExit as stop:
        if stop.code not in (0, None):
            report.fail("run", "arguments not understood")
    except CheckFailed as error:
        report.fail("run", str(error))
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        report.fail("run", f"could not complete: {error}")
    report.finish()


def add_layout_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--odb", help="database written by openroad")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, after the platform's")
    parser.add_argument("--limit", type=int, default=2000, help="exceptions listed per rule")


def default_lefs():
    names = [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        SRAM_MASTER + ".lef",
    ]
    return [os.path.join(LEF_DIR, name) for name in names]


LIBERTY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}


def liberty_files(corner, groups):
    # One file per group and threshold flavour, plus the SRAM model
    files = []
    for group in groups:
        for flavour in ("LVT", "RVT", "SLVT"):
            pattern = os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{LIBERTY_DATES[group]}.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CheckFailed(f"expected one Liberty file for {pattern}, found {len(found)}")
            files.append(found[0])
    files.append(os.path.join(LIB_DIR, SRAM_MASTER + ".lib"))
    return files


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailed(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckFailed(f"{what} is empty: {path}")


def def_section_counts(path):
    counts = {}
    pattern = re.compile(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;")
    with open(path, errors="replace") as text:
        for line in text:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def load_layout(report, args, liberty_groups=()):
    tech = Tech()
    design = None
    if args.odb:
        require_file(args.odb, "database")
        design = Design(tech)
        try:
            design.readDb(args.odb)
        except Exception as error:
            raise CheckFailed(f"{args.odb} could not be read ({error})")
    else:
        require_file(args.def_file, "DEF")
        for lef in default_lefs() + args.lef:
            require_file(lef, "LEF")
            tech.readLef(lef)
    for lib in liberty_files("TT", liberty_groups) if liberty_groups else []:
        require_file(lib, "Liberty")
        tech.readLiberty(lib)
    if design is None:
        design = Design(tech)
        try:
            design.readDef(args.def_file)
        except Exception as error:
            raise CheckFailed(f"{args.def_file} could not be read ({error})")
    block = design.getBlock()
    if block is None:
        raise CheckFailed("no design was read")
    instances = len(block.getInsts())
    if instances == 0:
        raise CheckFailed("design has no instances")

    # The reader skips what it can't resolve, so its counts are held to the file's own
    if args.def_file:
        declared = def_section_counts(args.def_file)
        if declared.get("COMPONENTS", 0) != instances:
            raise CheckFailed(
                f"DEF declares {declared.get('COMPONENTS', 0)} components, {instances} were read")
        if declared.get("PINS", 0) != len(block.getBTerms()):
            raise CheckFailed(
                f"DEF declares {declared.get('PINS', 0)} pins, {len(block.getBTerms())} were read")
    # The database lives as long as its Tech object
    design.tech = tech
    source = args.odb or args.def_file
    report.info("layout", f"{source}: design {block.getName()}, {instances} instances, "
                f"{len(block.getNets())} nets, {len(block.getBTerms())} ports")
    return design, block


class Units:
    def __init__(self, block):
        self.per_um = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.per_um

    def dbu(self, microns):
        return int(round(microns * self.per_um))

    def point(self, x, y):
        return f"({x / self.per_um:.3f} {y / self.per_um:.3f})"

    def box(self, x1, y1, x2, y2):
        return f"{self.point(x1, y1)}-{self.point(x2, y2)}"


def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def is_fill(master):
    # Fill and decap cells are CORE SPACER in ASAP7
    return master.getType() == "CORE_SPACER"


def is_physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isEndCap()


class LibertyPins:
    """Register clock pins of each master, as the Liberty models mark them"""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def register_clock_pins(self, master):
        name = master.getName()
        if name not in self.cache:
            result = self.design.evalTclString(
                "set found {}\n"
                f"foreach pin [get_lib_pins -quiet */{name}/*] {{\n"
                "  if {[get_property $pin is_register_clock]} { lappend found [get_property $pin name] }\n"
                "}\n"
                "set found")
            self.cache[name] = set(result.split())
        return self.cache[name]

    def is_register(self, master):
        return bool(self.register_clock_pins(master))

    def has_liberty(self, master):
        result = self.design.evalTclString(f"llength [get_lib_cells -quiet */{master.getName()}]")
        return result.strip() not in ("", "0")


def via_metal_boxes(via, x, y):
    # Metal boxes of a tech or block via placed with its origin at (x, y)
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def wire_shapes(wire):
    """Yield ('wire', layer, box) and ('via', via, bottom, top, box, metal boxes) of a routed net"""
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                # The shape is the via's bounding box, which fixes its origin
                origin_x = box[0] - min(b.xMin() for b in via.getBoxes())
                origin_y = box[1] - min(b.yMin() for b in via.getBoxes())
                yield ("via", via, via.getBottomLayer(), via.getTopLayer(), box,
                       via_metal_boxes(via, origin_x, origin_y))
            else:
                yield ("wire", shape.getTechLayer(), box)


def routing_level(layer):
    return layer.getRoutingLevel() if layer is not None else 0


def bloat(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, window):
    return box[0] >= window[0] and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect_tuple(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def flow_settings(config, names):
    """Values of the flow's variables, after the platform's defaults, as make sees them"""
    require_file(config, "flow configuration")
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_settings.mk")
    command = ["make", "--no-print-directory", "-s", "-f", helper,
               f"CONFIG={os.path.abspath(config)}", f"FLOW_HOME={FLOW_HOME}",
               f"NAMES={' '.join(names)}", "print"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckFailed(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("SETTING "):
            key, _, value = line[len("SETTING "):].partition("=")
            values[key] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckFailed(f"make printed no value for {' '.join(missing)}")
    return values
