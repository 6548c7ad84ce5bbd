#!/usr/bin/env python3
"""Small ASAP7 layouts for the self-test of the layout checks, one good and one per fault."""

import argparse
import os

SITE = 54
ROW = 270
MARGIN = 1080
TRACK_OFFSET = 16
TRACK_PITCH = 64
RESERVED = 2
SRAM = "fakeregfile_64x64"
SRAM_WIDTH = 8360
SRAM_HEIGHT = 28000
# Outputs 1 and 2 stand this far out of (2o+1)W/8
SPREAD = 14000
CHANNEL = 12000
HALO = 2000

# Cell widths and input pin offsets from the ASAP7 cell LEF, in nm
WIDTH = {
    "SDFHx4_ASAP7_75t_L": 1674, "SDFHx4_ASAP7_75t_SL": 1674, "DFFHQNx1_ASAP7_75t_L": 1080,
    "AO22x2_ASAP7_75t_L": 540, "BUFx24_ASAP7_75t_L": 1620, "BUFx12_ASAP7_75t_L": 864,
    "BUFx8_ASAP7_75t_L": 702, "BUFx4_ASAP7_75t_L": 432, "BUFx2_ASAP7_75t_L": 270,
    "HB1xp67_ASAP7_75t_L": 216,
}
PIN_OFFSET = {"A": (27, 135), "A1": (27, 135), "B1": (27, 135), "Y": (800, 234), "QN": (1500, 234),
              "SI": (700, 135)}


class Layout:
    def __init__(self, name, sites, rows, margin=MARGIN):
        self.name = name
        self.core = (margin, margin, margin + sites * SITE, margin + rows * ROW)
        self.die = (0, 0, self.core[2] + margin, self.core[3] + margin)
        self.rows = rows
        self.sites = sites
        self.components = []
        self.places = {}
        self.pins = []
        self.nets = {}
        self.net_use = {}
        self.routes = {}
        self.blockages = []
        self.blocked = []
        self.cursor = (rows - 1, 0)

    # Placement

    def add_macro(self, name, x, y, orient):
        self.components.append(f"- {name} {SRAM} + FIXED ( {x} {y} ) {orient} + HALO {HALO} {HALO} {HALO} {HALO} ;")
        self.places[name] = (x, y, SRAM_WIDTH, SRAM_HEIGHT, orient)
        self.blocked.append((x - HALO, y - HALO, x + SRAM_WIDTH + HALO, y + SRAM_HEIGHT + HALO))

    def free(self, x, y, width):
        box = (x, y, x + width, y + ROW)
        return all(not (box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3]) for b in self.blocked)

    def add_cell(self, name, master, gap=SITE, at=None):
        """Place a cell in the next free spot, rows from the top, with a gap of one site"""
        width = WIDTH[master]
        if at is None:
            row, x = self.cursor
            while True:
                if row < 0:
                    raise SystemExit(f"{self.name}: no room for {name}")
                y = self.core[1] + row * ROW
                start = self.core[0] + x
                if x + width <= self.sites * SITE and self.free(start - gap, y, width + 2 * gap):
                    break
                x += SITE
                if x + width > self.sites * SITE:
                    row, x = row - 1, 0
            self.cursor = (row, x + width + gap)
            at = (start, y)
        row = (at[1] - self.core[1]) // ROW
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append(f"- {name} {master} + PLACED ( {at[0]} {at[1]} ) {orient} ;")
        self.places[name] = (at[0], at[1], width, ROW, orient)

    def pin_point(self, instance, pin):
        x, y, width, height, orient = self.places[instance]
        dx, dy = PIN_OFFSET.get(pin, (width // 2, height // 2))
        if orient == "FS":
            dy = height - dy
        return x + dx, y + dy

    # Connectivity

    def connect(self, net, instance, pin, use="SIGNAL"):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")
        if use != "SIGNAL":
            self.net_use[net] = use

    def add_pin(self, name, direction, side, position, layer=None, use="SIGNAL"):
        die = self.die
        if side == "north":
            layer, x, y, rect = layer or "M5", position, die[3], "( -12 -96 ) ( 12 0 )"
        elif side == "south":
            layer, x, y, rect = layer or "M5", position, die[1], "( -12 0 ) ( 12 96 )"
        elif side == "west":
            layer, x, y, rect = layer or "M4", die[0], position, "( 0 -12 ) ( 96 12 )"
        else:
            layer, x, y, rect = layer or "M4", die[2], position, "( -96 -12 ) ( 0 12 )"
        self.pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
                         f"  + PORT + LAYER {layer} {rect} + PLACED ( {x} {y} ) N ;")
        self.nets.setdefault(name, []).insert(0, f"( PIN {name} )")
        if use != "SIGNAL":
            self.net_use[name] = use

    # Routing on M6 and M7 with via stacks at the ends

    def track(self, value, avoid=True, origin=0, reserved=False):
        index = round((value - origin - TRACK_OFFSET) / TRACK_PITCH)
        while avoid and index % 4 == RESERVED:
            index += 1
        while reserved and index % 4 != RESERVED:
            index += 1
        return origin + TRACK_OFFSET + index * TRACK_PITCH

    def stack(self, point, bottom="M1"):
        x, y = point
        layers = ["M1", "M2", "M3", "M4", "M5"]
        vias = {"M1": "VIA12", "M2": "VIA23", "M3": "VIA34", "M4": "VIA45", "M5": "VIA56"}
        return [f"NEW {layer} ( {x} {y} ) {vias[layer]}" for layer in layers[layers.index(bottom):]]

    def route_star(self, net, source, sinks, source_layer="M1", low_run=None, reserved_y=False):
        """M6 from the source's stack along its track, M7 down each sink's track"""
        statements = []
        sx, sy = self.track(source[0]), self.track(source[1], avoid=not reserved_y, reserved=reserved_y)
        statements += self.stack((sx, sy), source_layer)
        for point in sinks:
            tx, ty = self.track(point[0]), self.track(point[1])
            statements.append(f"NEW M6 ( {sx} {sy} ) ( {tx} {sy} ) VIA67")
            statements.append(f"NEW M7 ( {tx} {sy} ) ( {tx} {ty} ) VIA67")
            statements += self.stack((tx, ty))
        if low_run:
            statements.append(f"NEW M4 ( {sx} {sy} ) ( {sx + low_run} {sy} )")
        statements[0] = statements[0].replace("NEW ", "", 1)
        self.routes[net] = statements

    def reserve_tracks(self, skip=None):
        die = self.die
        for layer, length, across in (("M6", die[3], die[2]), ("M7", die[2], die[3])):
            index = RESERVED
            while TRACK_OFFSET + index * TRACK_PITCH < length:
                centre = TRACK_OFFSET + index * TRACK_PITCH
                if (layer, index) != skip:
                    if layer == "M6":
                        rect = f"( 0 {centre - 16} ) ( {across} {centre + 16} )"
                    else:
                        rect = f"( {centre - 16} 0 ) ( {centre + 16} {across} )"
                    self.blockages.append(f"- LAYER {layer} RECT {rect} ;")
                index += 4

    # Output

    def write(self, path):
        die = self.die
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
        for row in range(self.rows):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {self.core[0]} {self.core[1] + row * ROW} {orient} "
                         f"DO {self.sites} BY 1 STEP {SITE} 0 ;")
        for layer, x_offset, x_pitch, y_offset, y_pitch in (
                ("M1", 9, 36, 9, 36), ("M2", 9, 36, 9, 36), ("M3", 9, 36, 9, 36), ("M4", 9, 36, 12, 48),
                ("M5", 12, 48, 12, 48), ("M6", 12, 48, TRACK_OFFSET, TRACK_PITCH),
                ("M7", TRACK_OFFSET, TRACK_PITCH, TRACK_OFFSET, TRACK_PITCH)):
            lines.append(f"TRACKS X {x_offset} DO {(die[2] - x_offset) // x_pitch + 1} STEP {x_pitch} LAYER {layer} ;")
            lines.append(f"TRACKS Y {y_offset} DO {(die[3] - y_offset) // y_pitch + 1} STEP {y_pitch} LAYER {layer} ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        lines += ["    " + line for line in self.components]
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        lines += ["    " + line for line in self.pins]
        lines.append("END PINS")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            lines += ["    " + line for line in self.blockages]
            lines.append("END BLOCKAGES")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, terminals in self.nets.items():
            text = f"    - {net} " + " ".join(terminals)
            if net in self.net_use:
                text += f" + USE {self.net_use[net]}"
            if net in self.routes:
                text += "\n      + ROUTED " + "\n      ".join(self.routes[net])
            lines.append(text + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")


def crossbar(fault=None):
    """The frozen outline with eight SRAMs, scan chains and a routed clock top"""
    sites = 6113 if fault == "outline" else 6111
    rows = 308 if fault == "aspect" else 246
    layout = Layout("marsala_xbar", sites, rows, margin=2160)
    core = layout.core
    width = core[2] - core[0]

    # SRAM pairs, pins facing the channel
    shift = {"short_row": -13500}
    for output in range(4):
        centre = core[0] + (2 * output + 1) * width // 8 + (shift.get(fault, 0) if output == 0 else 0)
        centre += {1: -SPREAD, 2: SPREAD}.get(output, 0)
        lift = 5000 if fault == "macro_lifted" and output == 3 else 0
        left = centre - CHANNEL // 2 - SRAM_WIDTH
        left_orient = "N" if fault == "macro_orientation" and output == 2 else "FN"
        layout.add_macro(f"output_{output}_sram_0", left, core[1] + lift, left_orient)
        layout.add_macro(f"output_{output}_sram_1", centre + CHANNEL // 2, core[1] + lift, "N")

    # Ports
    for index in range(64):
        start = core[0] + index * width // 64 + 200
        names = [f"ing_valid[{index}]", f"ing_sop[{index}]", f"ing_eop[{index}]", f"req_valid[{index}]",
                 f"req_port[{2 * index}]", f"req_port[{2 * index + 1}]", f"gnt_valid[{index}]",
                 f"gnt_port[{2 * index}]", f"gnt_port[{2 * index + 1}]", f"ing_credit[{index}]",
                 f"ing_data[{64 * index}]", f"ing_data[{64 * index + 63}]"]
        if index == 0:
            names += ["req_mgmt", "gnt_mgmt"]
        if fault == "pin_order" and index == 40:
            start -= 2 * width // 64
        for position, name in enumerate(names):
            direction = "OUTPUT" if name.startswith(("gnt_", "ing_credit")) else "INPUT"
            layout.add_pin(name, direction, "north", start + position * 240)
    layout.add_pin("ing_ready", "OUTPUT", "north", core[0] + width // 2 - 100)
    for output in range(4):
        start = core[0] + output * width // 4 + 2000
        names = [f"egr_valid[{output}]", f"egr_sop[{output}]", f"egr_eop[{output}]",
                 f"egr_data[{64 * output}]", f"egr_data[{64 * output + 63}]", f"egr_credit[{output}]"]
        for position, name in enumerate(names):
            direction = "INPUT" if name.startswith("egr_credit") else "OUTPUT"
            side = "north" if fault == "pin_side" and name == "egr_valid[1]" else "south"
            layout.add_pin(name, direction, side, start + position * 240 + (3000 if side == "north" else 0))
    layout.add_pin("egr_mgmt", "OUTPUT", "south", core[0] + 3000)
    layout.add_pin("egr_ready", "OUTPUT", "south", core[0] + width // 2)
    chains = 31 if fault == "chains_31" else 32
    west = [("clk", "INPUT", "CLOCK"), ("scan_clk", "INPUT", "CLOCK"), ("rst_n", "INPUT", "SIGNAL"),
            ("scan_en", "INPUT", "SIGNAL"), ("test_mode", "INPUT", "SIGNAL")]
    west += [(f"scan_in[{k}]", "INPUT", "SIGNAL") for k in range(chains)]
    west += [(f"scan_out[{k}]", "OUTPUT", "SIGNAL") for k in range(chains)]
    height = core[3] - core[1]
    for position, (name, direction, use) in enumerate(west):
        y = layout.track(core[1] + height // 2 + (position - len(west) // 2) * 512)
        layout.add_pin(name, direction, "west", y, use=use)

    # Clock cells
    layout.add_cell("clock_mux", "AO22x2_ASAP7_75t_L")
    layout.add_cell("clock_root", "BUFx24_ASAP7_75t_L")
    for tap in range(16):
        layout.add_cell(f"clock_tap_{tap}", "BUFx12_ASAP7_75t_L")
    layout.connect("clk", "clock_mux", "A1", "CLOCK")
    layout.connect("scan_clk", "clock_mux", "B1", "CLOCK")
    layout.connect("clock_select", "clock_mux", "Y", "CLOCK")
    layout.connect("clock_select", "clock_root", "A", "CLOCK")
    layout.connect("clock_trunk", "clock_root", "Y", "CLOCK")
    for tap in range(16):
        layout.connect("clock_trunk", f"clock_tap_{tap}", "A", "CLOCK")
        layout.connect(f"clock_leaf_{tap}", f"clock_tap_{tap}", "Y", "CLOCK")

    # Flip-flops to the starting utilization, which counts the padding of cells with five or more pins
    macros = 8 * SRAM_WIDTH * SRAM_HEIGHT
    tree = (WIDTH["AO22x2_ASAP7_75t_L"] + 2 * SITE + WIDTH["BUFx24_ASAP7_75t_L"]
            + 16 * WIDTH["BUFx12_ASAP7_75t_L"]) * ROW
    flop_area = (WIDTH["SDFHx4_ASAP7_75t_L"] + 2 * SITE) * ROW
    target = 0.46 * width * height - macros - tree - 2 * WIDTH["DFFHQNx1_ASAP7_75t_L"] * ROW
    if fault == "utilization":
        target *= 0.7
    total = int(target // flop_area)
    lengths = [total // chains + (1 if k < total % chains else 0) for k in range(chains)]
    if fault == "chain_long":
        lengths[5] += 601 - lengths[5]
        lengths[6] -= lengths[5] - total // chains
    flops = []
    slvt = 0
    for chain, length in enumerate(lengths):
        for index in range(length):
            name = f"chain_{chain}_flop_{index}"
            master = "SDFHx4_ASAP7_75t_L"
            if fault == "vt_share" and (len(flops) % 5) < 2:
                master = "SDFHx4_ASAP7_75t_SL"
                slvt += 1
            gap = 0 if fault == "padding" and chain == 3 and index == 10 else SITE
            layout.add_cell(name, master, gap=gap)
            flops.append(name)
            layout.connect("scan_en", name, "SE")
            source = f"scan_in[{chain}]" if index == 0 else f"chain_{chain}_q_{index - 1}"
            if not (fault == "chain_broken" and chain == 9 and index == 50):
                if index == 0:
                    layout.nets[source].append(f"( {name} SI )")
                else:
                    layout.connect(source, name, "SI")
            layout.connect(f"chain_{chain}_q_{index}" if index + 1 < length else f"scan_out[{chain}]", name, "QN")
    if fault == "unchained":
        layout.add_cell("stray_flop", "SDFHx4_ASAP7_75t_L")
        flops.append("stray_flop")
    for name in ("u_reset_sync.first_q", "u_reset_sync.second_q"):
        layout.add_cell(name, "DFFHQNx1_ASAP7_75t_L")
        flops.append(name)
    if fault == "keepout":
        sram = layout.places["output_1_sram_1"]
        layout.add_cell("crowding_flop", "SDFHx4_ASAP7_75t_L",
                        at=(sram[0] + sram[2] + SITE * 10, layout.core[1] + 20 * ROW))
        flops.append("crowding_flop")
        layout.connect("clock_leaf_0", "crowding_flop", "CLK", "CLOCK")
    for index, name in enumerate(flops):
        layout.connect(f"clock_leaf_{index * 16 // len(flops)}", name, "CLK", "CLOCK")
    for output in range(4):
        for sram in range(2):
            for pin in ("rclk", "wclk"):
                layout.connect(f"clock_leaf_{output * 4 + 1}", f"output_{output}_sram_{sram}", pin, "CLOCK")

    # Clock nets above the leaf drivers, and one data net, on M6 and M7
    clk_pin = next(p for p in layout.pins if p.startswith("- clk "))
    clk_y = int(clk_pin.split("PLACED ( ")[1].split()[1])
    layout.route_star("clk", (120, clk_y), [layout.pin_point("clock_mux", "A1")], source_layer="M4")
    scan_pin = next(p for p in layout.pins if p.startswith("- scan_clk "))
    scan_y = int(scan_pin.split("PLACED ( ")[1].split()[1])
    layout.route_star("scan_clk", (120, scan_y), [layout.pin_point("clock_mux", "B1")], source_layer="M4")
    layout.route_star("clock_select", layout.pin_point("clock_mux", "Y"), [layout.pin_point("clock_root", "A")])
    layout.route_star("clock_trunk", layout.pin_point("clock_root", "Y"),
                      [layout.pin_point(f"clock_tap_{tap}", "A") for tap in range(16)],
                      low_run=20000 if fault == "clock_layer" else None)
    layout.route_star("chain_0_q_0", layout.pin_point("chain_0_flop_0", "QN"),
                      [layout.pin_point("chain_0_flop_1", "SI")], reserved_y=fault == "reserved_wire")
    layout.reserve_tracks(skip=("M7", RESERVED + 4 * 100) if fault == "reserved_gap" else None)
    return layout, slvt


def clock_tree(fault=None):
    """A small placed tree: root, four taps and 64 flops, one SRAM, and a register at each of two data ports"""
    layout = Layout("clock_tree", 1100, 120)
    core = layout.core
    layout.add_macro("memory", core[0] + 44 * 1000, core[1], "N")
    layout.add_pin("clk", "INPUT", "west", core[1] + 60 * ROW, use="CLOCK")
    layout.add_pin("data_in", "INPUT", "north", core[0] + 3000)
    layout.add_pin("data_out", "OUTPUT", "north", core[0] + 14000)
    source = "clk"
    delay = 16 if fault == "clock_insertion" else 0
    for stage in range(delay):
        name = f"delay_{stage}"
        layout.add_cell(name, "BUFx4_ASAP7_75t_L", at=(core[0] + 2000 + stage * 1080, core[1] + 60 * ROW))
        layout.connect(source, name, "A", "CLOCK")
        source = f"delay_net_{stage}"
        layout.connect(source, name, "Y", "CLOCK")
    layout.add_cell("clock_root", "BUFx12_ASAP7_75t_L", at=(core[0] + 20000, core[1] + 60 * ROW))
    layout.connect(source, "clock_root", "A", "CLOCK")
    layout.connect("clock_trunk", "clock_root", "Y", "CLOCK")
    for tap in range(4):
        x = core[0] + 5000 + tap * 10000
        layout.add_cell(f"clock_tap_{tap}", "BUFx8_ASAP7_75t_L", at=(x, core[1] + 40 * ROW))
        layout.connect("clock_trunk", f"clock_tap_{tap}", "A", "CLOCK")
        leaf = f"clock_leaf_{tap}"
        driver = f"clock_tap_{tap}"
        if fault == "clock_skew" and tap == 3:
            for stage in range(6):
                name = f"skew_{stage}"
                layout.add_cell(name, "BUFx2_ASAP7_75t_L", at=(x + 1080 + stage * 540, core[1] + 42 * ROW))
                layout.connect(f"skew_net_{stage}", driver, "Y", "CLOCK")
                layout.connect(f"skew_net_{stage}", name, "A", "CLOCK")
                driver = name
        if fault == "clock_slew" and tap == 2:
            # A weak leaf driver with a long detour to its flops
            layout.add_cell("weak_leaf", "HB1xp67_ASAP7_75t_L", at=(core[0] + 1080, core[1] + 80 * ROW))
            layout.connect(leaf, driver, "Y", "CLOCK")
            leaf = "weak_leaf_net"
            layout.connect(f"clock_leaf_{tap}", "weak_leaf", "A", "CLOCK")
            driver = "weak_leaf"
        layout.connect(leaf, driver, "Y", "CLOCK")
        for index in range(16):
            name = f"tap_{tap}_flop_{index}"
            layout.add_cell(name, "DFFHQNx1_ASAP7_75t_L",
                            at=(x - 2000 + (index % 4) * 1242, core[1] + (30 + 2 * (index // 4)) * ROW))
            clock = leaf
            if fault == "port_offset" and tap == 0 and index == 0:
                # The input's register hangs below four extra buffers
                for stage in range(4):
                    late = f"late_{stage}"
                    layout.add_cell(late, "BUFx2_ASAP7_75t_L", at=(x - 2000 + stage * 540, core[1] + 28 * ROW))
                    layout.connect(clock, late, "A", "CLOCK")
                    clock = f"late_net_{stage}"
                    layout.connect(clock, late, "Y", "CLOCK")
            layout.connect(clock, name, "CLK", "CLOCK")
            if tap == 0 and index == 0:
                layout.connect("data_in", name, "D")
                layout.connect(f"data_{tap}_{index}", name, "QN")
            elif tap == 1 and index == 0:
                layout.connect("data_out", name, "D")
                layout.connect("data_out", name, "QN")
            else:
                layout.connect(f"data_{tap}_{index}", name, "D")
                layout.connect(f"data_{tap}_{index}", name, "QN")
    # The SRAM has a driver of its own, as in the block
    layout.add_cell("memory_clock", "BUFx12_ASAP7_75t_L", at=(core[0] + 42000, core[1] + 40 * ROW))
    layout.connect("clock_trunk", "memory_clock", "A", "CLOCK")
    layout.connect("memory_clock_net", "memory_clock", "Y", "CLOCK")
    layout.connect("memory_clock_net", "memory", "rclk", "CLOCK")
    layout.connect("memory_clock_net", "memory", "wclk", "CLOCK")
    return layout


def write_config(path, top_layer="M7", outline="export OUTLINE_CORE_SIZE = 329.99 66.42\n"
                 "export OUTLINE_DIE_SIZE = 334.314 70.740\n", spread=14):
    with open(path, "w") as config:
        config.write("export PLATFORM = asap7\n"
                     "export DESIGN_NAME = marsala_xbar\n"
                     f"{outline}"
                     "export MIN_ROUTING_LAYER = M2\n"
                     f"export MAX_ROUTING_LAYER = {top_layer}\n"
                     "export MIN_CLK_ROUTING_LAYER = M6\n"
                     "export MACRO_PLACE_HALO = 2 2\n"
                     "export SCAN_CHAINS = 32\n"
                     "export SCAN_CHAIN_LIMIT = 600\n"
                     f"export SRAM_MIDDLE_SPREAD = {spread}\n")


CROSSBAR_FAULTS = ["clock_layer", "padding", "reserved_wire", "reserved_gap", "utilization", "outline", "aspect",
                   "keepout", "short_row", "pin_side", "pin_order", "macro_orientation", "macro_lifted",
                   "chain_long", "chain_broken", "unchained", "chains_31", "vt_share"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)

    layout, _ = crossbar()
    layout.write(os.path.join(folder, "good.def"))
    for fault in CROSSBAR_FAULTS:
        layout, _ = crossbar(fault)
        layout.write(os.path.join(folder, f"{fault}.def"))
    clock_tree().write(os.path.join(folder, "clock_good.def"))
    for fault in ("clock_skew", "clock_insertion", "clock_slew", "port_offset"):
        clock_tree(fault).write(os.path.join(folder, f"{fault}.def"))

    write_config(os.path.join(folder, "good.mk"))
    write_config(os.path.join(folder, "top_layer.mk"), top_layer="M8")
    write_config(os.path.join(folder, "outline.mk"), outline="export FLOORPLAN_UTILIZATION = 46\n")
    write_config(os.path.join(folder, "no_spread.mk"), spread=0)

    # Layouts that can't be read must fail too
    with open(os.path.join(folder, "clock_good.def")) as good:
        text = good.read()
    with open(os.path.join(folder, "unknown_cell.def"), "w") as output:
        output.write(text.replace("BUFx12_ASAP7_75t_L", "BUFx12_NOSUCHCELL", 1))
    with open(os.path.join(folder, "truncated.def"), "w") as output:
        output.write(text[:int(len(text) * 0.6)])
    with open(os.path.join(folder, "empty.def"), "w") as output:
        output.write("VERSION 5.8 ;\nDESIGN empty ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 10000 10000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
