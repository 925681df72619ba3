#!/usr/bin/env python3
"""Write the analog corner's LEF abstract and Liberty views for a given outline."""

import argparse
import math
import sys
from pathlib import Path

GRID = 0.005
TRACK = 0.48
SITE = 0.48
ROW = 3.78

# signal pins on the south edge, west to east, each on a Metal2 track counted from the origin
PINS = [("clk", "INPUT", "CLOCK", 40), ("bias_en", "INPUT", "SIGNAL", 60),
        ("temp_valid", "OUTPUT", "SIGNAL", 70)]
PINS += [(f"temp_code[{bit}]", "OUTPUT", "SIGNAL", 80 + 10 * bit) for bit in range(10)]
PIN_WIDTH = 0.26
PIN_DEPTH = 0.6

# Metal2 is left open round each pin, so that the router reaches it from the south
ACCESS_MARGIN = 0.5
ACCESS_DEPTH = 1.1

# supply bars on TopMetal1, VDD and VSS in turn from the west
BAR_WIDTH = 8.0
BAR_START = 30.0
BAR_STEP = 80.0
BAR_INSET = 5.0

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

CORNERS = {
    "slow": {"condition": "slow_1p08V_125C", "temperature": "125", "voltage": "1.08",
             "leakage": "2000.0", "pulse": "1.000",
             "setup": ("0.300, 0.320", "0.320, 0.340"),
             "hold": ("0.100, 0.120", "0.120, 0.140"),
             "delay": "0.800, 0.850, 1.050, 1.300",
             "transition": "0.050, 0.100, 0.350, 0.650"},
    "typ": {"condition": "typ_1p20V_25C", "temperature": "25", "voltage": "1.20",
            "leakage": "150.0", "pulse": "0.620",
            "setup": ("0.186, 0.206", "0.206, 0.226"),
            "hold": ("0.080, 0.100", "0.100, 0.120"),
            "delay": "0.496, 0.527, 0.651, 0.806",
            "transition": "0.031, 0.062, 0.217, 0.403"},
    "fast": {"condition": "fast_1p32V_m40C", "temperature": "-40", "voltage": "1.32",
             "leakage": "20.0", "pulse": "0.450",
             "setup": ("0.135, 0.155", "0.155, 0.175"),
             "hold": ("0.070, 0.090", "0.090, 0.110"),
             "delay": "0.360, 0.383, 0.473, 0.585",
             "transition": "0.023, 0.045, 0.158, 0.293"},
}


def number(value, places=3):
    text = f"{value:.{places}f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def grid_up(value):
    return round(math.ceil(value / GRID - 1e-6) * GRID, 3)


def core_box(die_width, die_height, inset):
    """The core box as the floorplan makes it: whole sites and rows inside the inset."""
    x0 = round(math.ceil(inset / SITE - 1e-6) * SITE, 3)
    y0 = round(math.ceil(inset / ROW - 1e-6) * ROW, 3)
    x1 = round(x0 + math.floor((die_width - inset - x0) / SITE + 1e-6) * SITE, 3)
    y1 = round(y0 + math.floor((die_height - inset - y0) / ROW + 1e-6) * ROW, 3)
    return x0, y0, x1, y1


def corner_of(die_width, die_height, inset):
    """The die's northeast quarter of the width and third of the height, inside the core box."""
    x0 = 0.75 * die_width
    y0 = grid_up(die_height * 2.0 / 3.0)
    _, _, x1, y1 = core_box(die_width, die_height, inset)
    return x0, y0, x1 - x0, y1 - y0


def rect(x0, y0, x1, y1):
    return f"RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;"


def bars(width, height):
    placed = []
    x = BAR_START
    while x + BAR_WIDTH <= width - BAR_INSET + 1e-9:
        net = "VDD" if len(placed) % 2 == 0 else "VSS"
        placed.append((net, (x, BAR_INSET, x + BAR_WIDTH, height - BAR_INSET)))
        x += BAR_STEP
    return placed


def write_lef(path, header, width, height):
    lines = [header, "VERSION 5.7 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO nerine_analog", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN nerine_analog 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y R90 ;"]

    # signal pins
    for name, direction, use, track in PINS:
        centre = track * TRACK
        antenna = ("ANTENNAGATEAREA 0.2" if direction == "INPUT" else "ANTENNADIFFAREA 0.4")
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  f"    {antenna} LAYER Metal2 ;", "    PORT", "      LAYER Metal2 ;",
                  "        " + rect(centre - PIN_WIDTH / 2, 0, centre + PIN_WIDTH / 2, PIN_DEPTH),
                  "    END", f"  END {name}"]

    # supply bars
    supply = bars(width, height)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for owner, box in supply:
            if owner == net:
                lines += ["    PORT", "      LAYER TopMetal1 ;", "        " + rect(*box), "    END"]
        lines.append(f"  END {net}")

    # obstructions: every routing layer up to Metal5, less the pin openings on Metal2
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        if layer != "Metal2":
            lines.append("      " + rect(0, 0, width, height))
            continue
        lines.append("      " + rect(0, ACCESS_DEPTH, width, height))
        west = 0.0
        for _, _, _, track in PINS:
            centre = track * TRACK
            gap = PIN_WIDTH / 2 + ACCESS_MARGIN
            lines.append("      " + rect(west, 0, centre - gap, ACCESS_DEPTH))
            west = centre + gap
        lines.append("      " + rect(west, 0, width, ACCESS_DEPTH))
    lines += ["  END", "END nerine_analog", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def output_pin(group, values):
    bus = "      bus_type : temp_code_bus;\n" if group.startswith("bus") else ""
    return f"""    {group} {{
{bus}      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load_4) {{
          values ("{values["delay"]}");
        }}
        rise_transition (output_load_4) {{
          values ("{values["transition"]}");
        }}
        cell_fall (output_load_4) {{
          values ("{values["delay"]}");
        }}
        fall_transition (output_load_4) {{
          values ("{values["transition"]}");
        }}
      }}
    }}
"""


def constraint(kind, rows):
    table = f'values ("{rows[0]}", "{rows[1]}");'
    return f"""      timing () {{
        related_pin : "clk";
        timing_type : {kind}_rising;
        rise_constraint (constraint_2x2) {{
          {table}
        }}
        fall_constraint (constraint_2x2) {{
          {table}
        }}
      }}
"""


def write_liberty(path, header, corner, area):
    values = CORNERS[corner]
    text = f"""{header}
library (nerine_analog_{corner}) {{
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : {values["temperature"]};
  nom_voltage : {values["voltage"]};
  operating_conditions ({values["condition"]}) {{
    process : 1;
    temperature : {values["temperature"]};
    voltage : {values["voltage"]};
  }}
  default_operating_conditions : {values["condition"]};
  voltage_map (VDD, {values["voltage"]});
  voltage_map (VSS, 0.00);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 1.0;
  default_input_pin_cap : 0.005;
  default_output_pin_cap : 0.0;
  default_inout_pin_cap : 0.0;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  lu_table_template (output_load_4) {{
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.01, 0.05, 0.1");
  }}
  lu_table_template (constraint_2x2) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.05, 0.5");
    index_2 ("0.05, 0.5");
  }}
  type (temp_code_bus) {{
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }}
  cell (nerine_analog) {{
    area : {number(area, 4)};
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : {values["leakage"]};
    pg_pin (VDD) {{
      pg_type : primary_power;
      voltage_name : VDD;
    }}
    pg_pin (VSS) {{
      pg_type : primary_ground;
      voltage_name : VSS;
    }}
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 0.006;
      max_transition : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      min_pulse_width_high : {values["pulse"]};
      min_pulse_width_low : {values["pulse"]};
    }}
    pin (bias_en) {{
      direction : input;
      capacitance : 0.004;
      max_transition : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
{constraint("setup", values["setup"])}{constraint("hold", values["hold"])}    }}
{output_pin("bus (temp_code)", values)}{output_pin("pin (temp_valid)", values)}  }}
}}
"""
    path.write_text(text)


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um; the view fills the analog corner of the core box")
    parser.add_argument("--inset", type=float, default=360.0, help="core inset in um (360)")
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline of the view in um, in place of --die")
    parser.add_argument("--out", type=Path, default=root / "views", help="folder for the views")
    arguments = parser.parse_args()

    if (arguments.die is None) == (arguments.size is None):
        parser.error("give either --die or --size")
    if arguments.die:
        x0, y0, width, height = corner_of(*arguments.die, arguments.inset)
        source = f"--die {number(arguments.die[0])} {number(arguments.die[1])} --inset {number(arguments.inset)}"
        if not on_grid(x0, TRACK):
            sys.exit(f"the corner's west edge {number(x0)} um is off the {TRACK} um Metal2 track grid")
    else:
        x0 = y0 = None
        width, height = arguments.size
        source = f"--size {number(width)} {number(height)}"
    width, height = round(width, 3), round(height, 3)
    for value in (width, height):
        if value <= 0 or not on_grid(value, GRID):
            sys.exit(f"outline {number(width)} x {number(height)} um is empty or off the {GRID} um grid")
    east = PINS[-1][3] * TRACK + PIN_WIDTH / 2 + ACCESS_MARGIN
    supply = bars(width, height)
    if east >= width or {net for net, _ in supply} != {"VDD", "VSS"}:
        sys.exit(f"outline {number(width)} x {number(height)} um leaves no room for the pins and bars")

    outline = f"{width:.3f} x {height:.3f} um"
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_lef(arguments.out / "nerine_analog.lef",
              f"# generated by scripts/analog_views.py {source} (outline {outline})", width, height)
    for corner in CORNERS:
        write_liberty(arguments.out / f"nerine_analog_{corner}.lib",
                      f"/* generated by scripts/analog_views.py {source} (outline {outline}) */",
                      corner, width * height)

    placed = f", lower left at ({number(x0)}, {number(y0)})" if x0 is not None else ""
    print(f"nerine_analog: {outline}{placed}, area {number(width * height, 4)} um2, "
          f"{len(PINS)} signal pins, {len(supply)} supply bars -> {arguments.out}")


if __name__ == "__main__":
    main()
