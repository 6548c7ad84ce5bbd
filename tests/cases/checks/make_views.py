#!/usr/bin/env python3
"""Small hand-off views for the self-test of the views check, one good set and one per fault."""

import argparse
import os
import shutil
import struct

TOP = "marsala_xbar"
INPUTS = ["clk", "req_valid[0]", "req_valid[1]"]
OUTPUTS = ["gnt_valid[0]", "gnt_valid[1]"]

# Clock-to-output times in ps at the tables' first point, early and late
CLOCK_TO_OUTPUT = {"slow": (395.0, 420.0), "fast": (220.0, 235.0)}


def liberty(corner, outputs=OUTPUTS):
    early, late = CLOCK_TO_OUTPUT[corner]
    lines = [f"library ({TOP}_{corner}) {{",
             "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,fF);",
             "  lu_table_template(template_1) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             "    index_1(\"0,80\");",
             "    index_2(\"5,40\");",
             "  }",
             f"  cell ({TOP}) {{",
             "    pin(clk) {",
             "      direction : input;",
             "      clock : true;",
             "      capacitance : 7.4;",
             "    }",
             "    bus(req_valid) {",
             "      direction : input;"]
    for pin in INPUTS[1:]:
        lines += [f"    pin(\"{pin}\") {{",
                  "      direction : input;",
                  "      capacitance : 12.6;",
                  "      timing() {",
                  "        related_pin : \"clk\";",
                  "        timing_type : setup_rising;",
                  "        rise_constraint(scalar) { values(\"-75\"); }",
                  "        fall_constraint(scalar) { values(\"-117\"); }",
                  "      }",
                  "    }"]
    lines += ["    }", "    bus(gnt_valid) {", "      direction : output;"]
    for pin in outputs:
        lines += [f"    pin(\"{pin}\") {{",
                  "      direction : output;"]
        for name, time, condition in (("early", early, True), ("late", late, False)):
            lines += ["      timing() {",
                      "        related_pin : \"clk\";",
                      "        timing_type : rising_edge;"]
            if condition:
                lines.append("        sdf_cond : \"1'b1\";")
            for table in ("cell_rise", "cell_fall"):
                lines += [f"        {table}(template_1) {{",
                          f"          values(\"{time:.1f},{time + 90:.1f}\", \\",
                          f"                 \"{time + 10:.1f},{time + 100:.1f}\");",
                          "        }"]
            lines.append("      }")
        lines.append("    }")
    lines += ["    }", "  }", "}"]
    return "\n".join(lines) + "\n"


def lef(pins=INPUTS + OUTPUTS):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "MACRO " + TOP, "  CLASS BLOCK ;",
             "  SIZE 10 BY 5 ;"]
    for index, pin in enumerate(pins):
        direction = "INPUT" if pin in INPUTS else "OUTPUT"
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0 {index + 1} 0.084 {index + 1.024} ;", "    END",
                  f"  END {pin}"]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M9 ;", "        RECT 1 0 2 5 ;", "    END", f"  END {supply}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 10 5 ;", "  END", f"END {TOP}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


NETLIST = f"""module {TOP} (clk, req_valid, gnt_valid);
 input clk;
 input [1:0] req_valid;
 output [1:0] gnt_valid;

 DFFHQNx1_ASAP7_75t_L grant_0 (.CLK(clk), .D(req_valid[0]), .QN(gnt_valid[0]));
 DFFHQNx1_ASAP7_75t_L grant_1 (.CLK(clk), .D(req_valid[1]), .QN(gnt_valid[1]));
endmodule
"""

SPEF = f"""*SPEF "IEEE 1481-1998"
*DESIGN "{TOP}"
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
"""

SDC = {"func": "create_clock -name clk -period 1000 [get_ports clk]\n",
       "shift": "create_clock -name scan_clk -period 10000 [get_ports scan_clk]\n"}


def gds():
    # HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB
    def record(kind, data_type, data=b""):
        return struct.pack(">HBB", 4 + len(data), kind, data_type) + data
    return (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, b"\0" * 24)
            + record(0x02, 0x06, b"VIEWS\0") + record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51"))
            + record(0x04, 0x00))


def write_set(folder, slow=None, fast=None, abstract=None):
    os.makedirs(folder, exist_ok=True)
    files = {f"{TOP}.lef": abstract or lef(), f"{TOP}.v": NETLIST,
             f"{TOP}_slow.lib": slow or liberty("slow"), f"{TOP}_fast.lib": fast or liberty("fast"),
             f"{TOP}_slow.spef": SPEF, f"{TOP}_fast.spef": SPEF,
             f"{TOP}_func.sdc": SDC["func"], f"{TOP}_shift.sdc": SDC["shift"]}
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as file:
            file.write(text)
    with open(os.path.join(folder, f"{TOP}.gds"), "wb") as file:
        file.write(gds())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    root = os.path.join(args.folder, "views")
    shutil.rmtree(root, ignore_errors=True)

    write_set(os.path.join(root, "good"))

    # The fast model copied over the slow one
    write_set(os.path.join(root, "fast_as_slow"), slow=liberty("fast"))

    # The slow model lost an output that the LEF has
    write_set(os.path.join(root, "missing_port"), slow=liberty("slow", outputs=OUTPUTS[:1]))

    # A model cut off in the middle, and a set without its slow model
    cut = liberty("slow")
    write_set(os.path.join(root, "truncated"), slow=cut[:len(cut) // 2])
    write_set(os.path.join(root, "missing"))
    os.remove(os.path.join(root, "missing", f"{TOP}_slow.lib"))


if __name__ == "__main__":
    main()
