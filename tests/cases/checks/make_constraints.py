#!/usr/bin/env python3
"""Constraints of the small clock tree for the self-test of the constraints check, and a kit with a faulty clock gate."""

import argparse
import os
import shutil

# The SRAM's inputs are unconnected, so they are held at 0 to leave no endpoint there.
GOOD = """create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set inputs [get_ports data_in]
set_input_delay -clock clk -max 400 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 400 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
set_case_analysis 0 [get_pins {memory/r*_in* memory/w*_in*}]
"""

# With clk held at 0 its registers are expected unclocked, but the output they drive still fails
CLOCK_HELD = """set_case_analysis 0 [get_ports clk]
create_clock -name outside -period 1000
set_input_delay -clock outside 400 [get_ports data_in]
set_output_delay -clock outside 400 [get_ports data_out]
set_case_analysis 0 [get_pins {memory/r*_in* memory/w*_in*}]
"""

SEQ_RVT_SS = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123"

# A clock gate whose arcs carry no condition, as if the kit had dropped them
CLOCK_GATE = f"""library ({SEQ_RVT_SS}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (ICGx2_ASAP7_75t_R) {{
    area : 0.2187;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {{ \\
       table : "L L L : - : L , \\
                L L H : - : H ,\\
                L H L : - : H ,\\
                L H H : - : H ,\\
                H - - : - : N "; }}
    pin (IQ) {{
      direction : internal;
      internal_node : "IQ";
    }}
    pin (GCLK) {{
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {{
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) {{ values ("25"); }}
        cell_fall (scalar) {{ values ("22"); }}
        rise_transition (scalar) {{ values ("15"); }}
        fall_transition (scalar) {{ values ("12"); }}
      }}
    }}
    pin (CLK) {{
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
      capacitance : 2.0;
    }}
    pin (ENA) {{
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.4;
      timing () {{
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {{ values ("20"); }}
        fall_constraint (scalar) {{ values ("20"); }}
      }}
    }}
    pin (SE) {{
      clock_gate_test_pin : true;
      direction : input;
      capacitance : 0.4;
      timing () {{
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {{ values ("20"); }}
        fall_constraint (scalar) {{ values ("20"); }}
      }}
    }}
  }}
}}
"""


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


def write_kit(folder, platform):
    """The kit's views, with the SEQ RVT library at SS in place of the kit's own"""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "lib", "NLDM"))
    os.symlink(os.path.join(platform, "lef"), os.path.join(folder, "lef"))
    libraries = os.path.join(platform, "lib", "NLDM")
    for name in os.listdir(libraries):
        if not name.startswith(SEQ_RVT_SS):
            os.symlink(os.path.join(libraries, name), os.path.join(folder, "lib", "NLDM", name))
    write(os.path.join(folder, "lib", "NLDM", f"{SEQ_RVT_SS}.lib"), CLOCK_GATE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")
    if not os.path.isdir(os.path.join(platform, "lib", "NLDM")):
        raise SystemExit(f"no ASAP7 platform at {platform}")

    write(os.path.join(folder, "constraints_good.sdc"), GOOD)
    write(os.path.join(folder, "constraints_unmatched.sdc"),
          GOOD.replace("get_ports data_in]", "get_ports data_input]"))
    write(os.path.join(folder, "constraints_no_input_delay.sdc"),
          "".join(line for line in GOOD.splitlines(keepends=True) if "set_input_delay" not in line))
    write(os.path.join(folder, "constraints_clock_held.sdc"), CLOCK_HELD)
    write_kit(os.path.join(folder, "kit_without_conditions"), platform)


if __name__ == "__main__":
    main()
