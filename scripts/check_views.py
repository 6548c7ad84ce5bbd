# Hand-off views: corners of the timing models, and the ports of every view

import argparse
import os
import re
import sys
import traceback

CORNERS = ("slow", "fast")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
LIMIT = 20


class CheckFailed(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = False
        self.counts = {}

    def line(self, item, status, text):
        print(f"{item} {status} {text}", flush=True)

    def info(self, item, text):
        self.line(item, "INFO", text)

    def result(self, item, ok, text):
        self.failed |= not ok
        self.line(item, "PASS" if ok else "FAIL", text)

    def exception(self, item, text):
        self.failed = True
        count = self.counts.get(item, 0) + 1
        self.counts[item] = count
        if count <= LIMIT:
            self.line(item, "FAIL", text)
        elif count == LIMIT + 1:
            self.line(item, "FAIL", f"further exceptions of {item} are counted, not listed")


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailed(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckFailed(f"{what} is empty: {path}")


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckFailed(f"unreadable Liberty at character {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token[0] == '"' else token


def read_liberty(path):
    require_file(path, "Liberty model")
    tokens = list(liberty_tokens(open(path).read()))
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end of the file"
            raise CheckFailed(f"{path}: expected '{token}', found '{found}'")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckFailed(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 1
            if index >= len(tokens):
                raise CheckFailed(f"{path}: attribute {name} has no value")
            stack[-1].attributes[name] = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        expect("(")
        arguments = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, arguments)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    if len(stack) != 1:
        raise CheckFailed(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def liberty_pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from liberty_pins(child)


def first_value(table, path):
    values = table.attributes.get("values")
    if not values:
        raise CheckFailed(f"{path}: table {table.kind} has no values")
    try:
        return float(values[0].split(",")[0])
    except ValueError:
        raise CheckFailed(f"{path}: table {table.kind} has an unreadable value '{values[0]}'")


def read_model(path, top):
    # Pin directions, and each output's earliest and latest clock-to-output
    # time at the tables' first slew and load
    library = read_liberty(path)
    cells = [cell for group in library.groups if group.kind == "library"
             for cell in group.groups if cell.kind == "cell"]
    if [cell.arguments for cell in cells] != [[top]]:
        raise CheckFailed(f"{path}: expected the one cell {top}, found {[c.arguments for c in cells]}")
    directions = {}
    arcs = {}
    for pin in liberty_pins(cells[0]):
        name = pin.arguments[0]
        directions[name] = pin.attributes.get("direction", "none")
        times = [first_value(table, path)
                 for timing in pin.groups if timing.kind == "timing"
                 if timing.attributes.get("timing_type") in CLOCK_TO_OUTPUT
                 for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        if times:
            arcs[name] = (min(times), max(times))
    return directions, arcs


# LEF and netlist

def read_lef(path, top):
    require_file(path, "LEF abstract")
    directions = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro == top:
            pin = words[1]
            directions[pin] = "none"
        elif pin and words[:1] == ["DIRECTION"]:
            directions[pin] = words[1].lower()
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            del directions[pin]
            pin = None
        elif pin and words == ["END", pin]:
            pin = None
    if macro is None or not directions:
        raise CheckFailed(f"{path}: no macro {top} with pins")
    return {name: {"input": "input", "output": "output"}.get(kind, "inout")
            for name, kind in directions.items()}


def read_netlist(path, top):
    require_file(path, "netlist")
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckFailed(f"{path}: no module {top}")
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for kind, high, low, names in declaration.findall(match.group(1)):
        for name in (n.strip() for n in names.split(",")):
            if high == "":
                directions[name] = kind
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    directions[f"{name}[{bit}]"] = kind
    if not directions:
        raise CheckFailed(f"{path}: module {top} has no ports")
    return directions


def compare_ports(report, reference, name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    for pin in missing:
        report.exception("ports", f"{pin} of the LEF is missing from the {name}")
    for pin in extra:
        report.exception("ports", f"{pin} of the {name} is missing from the LEF")
    for pin in turned:
        report.exception("ports", f"{pin} is {reference[pin]} in the LEF and {other[pin]} in the {name}")
    return not (missing or extra or turned)


# Other views

def check_other_views(report, folder, top):
    spefs = []
    for corner in CORNERS:
        path = os.path.join(folder, f"{top}_{corner}.spef")
        require_file(path, "SPEF")
        with open(path) as file:
            head = file.read(4096)
        if not re.search(r'^\*DESIGN\s+"?' + re.escape(top) + r'"?\s*$', head, re.M):
            report.exception("files", f"{path} has no *DESIGN {top} line")
        spefs.append(path)
    gds = os.path.join(folder, f"{top}.gds")
    require_file(gds, "GDS")
    with open(gds, "rb") as file:
        # The first record of a GDS file is HEADER
        if file.read(4) != b"\x00\x06\x00\x02":
            report.exception("files", f"{gds} does not start with a GDS header")
    for mode in ("func", "shift"):
        sdc = os.path.join(folder, f"{top}_{mode}.sdc")
        require_file(sdc, "SDC")
        if "create_clock" not in open(sdc).read():
            report.exception("files", f"{sdc} creates no clock")
    report.result("files", "files" not in report.counts, "GDS, both SPEF and both SDC files read")


def main(report, args):
    folder = args.views
    lef = read_lef(os.path.join(folder, f"{args.top}.lef"), args.top)
    netlist = read_netlist(os.path.join(folder, f"{args.top}.v"), args.top)
    models = {corner: read_model(os.path.join(folder, f"{args.top}_{corner}.lib"), args.top)
              for corner in CORNERS}
    report.info("ports", f"LEF {len(lef)} signal pins, netlist {len(netlist)}, "
                + ", ".join(f"{corner} model {len(models[corner][0])}" for corner in CORNERS))

    ok = compare_ports(report, lef, "netlist", netlist)
    for corner in CORNERS:
        ok &= compare_ports(report, lef, f"{corner} model", models[corner][0])
    report.result("ports", ok, f"{len(lef)} pins alike in the LEF, the netlist and both models")

    # Every output with a clock arc must be faster at the fast corner, at
    # both its earliest and its latest time.
    slow, fast = models["slow"][1], models["fast"][1]
    outputs = sorted(pin for pin, kind in lef.items() if kind == "output")
    timed = [pin for pin in outputs if pin in slow and pin in fast]
    for pin in sorted(set(slow) ^ set(fast)):
        report.exception("corners", f"{pin} has a clock-to-output arc in only one model")
    if not timed:
        raise CheckFailed("no output has a clock-to-output arc in both models")
    slower = [pin for pin in timed if not (fast[pin][0] < slow[pin][0] and fast[pin][1] < slow[pin][1])]
    for pin in slower:
        report.exception("corners", f"{pin} clock to output {fast[pin][0]:.1f} to {fast[pin][1]:.1f} "
                         f"at fast, {slow[pin][0]:.1f} to {slow[pin][1]:.1f} at slow")
    latest = max(timed, key=lambda pin: slow[pin][1])
    ratio = min(slow[pin][0] / fast[pin][0] for pin in timed if fast[pin][0] > 0)
    report.info("corners", f"latest output {latest}: clock to output {slow[latest][0]:.1f} to "
                f"{slow[latest][1]:.1f} ps at slow, {fast[latest][0]:.1f} to {fast[latest][1]:.1f} ps at fast")
    report.result("corners", "corners" not in report.counts,
                  f"{len(timed)} of {len(outputs)} outputs timed from the clock, {len(slower)} of them "
                  f"not faster at fast, least ratio of earliest times {ratio:.2f}")

    check_other_views(report, folder, args.top)


def run():
    # Every path out of the check ends in one CHECK line and an exit code
    report = Report()
    try:
        parser = argparse.ArgumentParser(prog="views")
        parser.add_argument("--views", required=True, help="folder of the hand-off views")
        parser.add_argument("--top", default="marsala_xbar")
        args = parser.parse_args()
        main(report, args)
    except SystemExit as stop:
        if stop.code not in (0, None):
            report.result("run", False, "arguments not understood")
    except CheckFailed as error:
        report.result("run", False, str(error))
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        report.result("run", False, f"could not complete: {error}")
    print(f"CHECK views {'FAIL' if report.failed else 'PASS'}", flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    run()
