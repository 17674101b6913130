#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_views.py: writes the PHY views
# ---------------------------------------------------------------------------
"""Writes views/serdes_x4.lef and views/serdes_x4_{ss,tt,ff}.lib next to
this script. The accumulator macro uses the kit's own Liberty view; only its
simulation model is the project's (sim/), because the kit's model has other
ports.

Run it again after any change here and commit its outputs with it.
"""

import argparse
import pathlib

HERE = pathlib.Path(__file__).resolve().parent

# ---------------------------------------------------------------------------
# Common Liberty text
# ---------------------------------------------------------------------------

CORNERS = {
    "ss": ("PVT_0P63V_100C", 0.63, 100),
    "tt": ("PVT_0P7V_25C", 0.70, 25),
    "ff": ("PVT_0P77V_0C", 0.77, 0),
}

SLEW = "0.009, 0.227"
LOAD = "0.005, 0.500"


def banner(name, text):
    rule = "-" * 75
    return f"# {rule}\n# {name}: {text}\n# {rule}\n"


def liberty_banner(name, text):
    rule = "-" * 75
    return f"/* {rule}\n * {name}: {text}\n * {rule} */\n"


def library_head(name, corner, note):
    conditions, volts, degrees = CORNERS[corner]
    return f"""library({name}) {{
    comment : "{note}";
    technology (cmos);
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    pulling_resistance_unit : "1kohm";
    nom_process : 1;
    nom_temperature : {degrees};
    nom_voltage : {volts};
    operating_conditions({conditions}) {{
        process : 1;
        temperature : {degrees};
        voltage : {volts};
        tree_type : balanced_tree;
    }}
    default_operating_conditions : {conditions};
    default_max_transition : 0.227;
    default_fanout_load : 1;
    default_cell_leakage_power : 0;
    default_input_pin_cap : 0;
    default_output_pin_cap : 0;
    default_inout_pin_cap : 0;
    slew_derate_from_library : 1.0;
    slew_lower_threshold_pct_fall : 20;
    slew_upper_threshold_pct_fall : 80;
    slew_lower_threshold_pct_rise : 20;
    slew_upper_threshold_pct_rise : 80;
    input_threshold_pct_fall : 50;
    input_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;

    lu_table_template(delay_template) {{
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }}
    lu_table_template(slew_template) {{
        variable_1 : total_output_net_capacitance;
        index_1 ("1000, 1001");
    }}
    lu_table_template(constraint_template) {{
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }}
    power_lut_template(energy_template) {{
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }}
"""


def bus_type(name, width):
    return f"""    type({name}) {{
        base_type : array;
        data_type : bit;
        bit_width : {width};
        bit_from : {width - 1};
        bit_to : 0;
        downto : true;
    }}
"""


def table(kind, template, value, index_1=SLEW, index_2=None):
    rows = f'"{value:.3f}, {value:.3f}"'
    if index_2 is None:
        return f"""                {kind}({template}) {{
                    index_1 ("{index_1}");
                    values ({rows});
                }}
"""
    return f"""                {kind}({template}) {{
                    index_1 ("{index_1}");
                    index_2 ("{index_2}");
                    values ({rows}, {rows});
                }}
"""


def output_arc(clock, delay, when=None):
    condition = f'\n                when : "{when}";' if when else ""
    return f"""            timing() {{
                related_pin : "{clock}";
                timing_type : rising_edge;
                timing_sense : non_unate;{condition}
{table("cell_rise", "delay_template", delay, SLEW, LOAD)}{table("cell_fall", "delay_template", delay, SLEW, LOAD)}\
                rise_transition(slew_template) {{
                    index_1 ("{LOAD}");
                    values ("0.009, 0.227");
                }}
                fall_transition(slew_template) {{
                    index_1 ("{LOAD}");
                    values ("0.009, 0.227");
                }}
            }}
"""


def check_arcs(clock, setup, hold):
    arcs = ""
    for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
        arcs += f"""            timing() {{
                related_pin : "{clock}";
                timing_type : {kind};
{table("rise_constraint", "constraint_template", value, SLEW, SLEW)}{table("fall_constraint", "constraint_template", value, SLEW, SLEW)}\
            }}
"""
    return arcs


def energy(value):
    return f"""            internal_power() {{
{table("rise_power", "energy_template", value)}{table("fall_power", "energy_template", value)}\
            }}
"""


def clock_pin(name, capacitance, power):
    return f"""        pin({name}) {{
            direction : input;
            capacitance : {capacitance};
            clock : true;
{energy(power)}        }}
"""


def input_pin(name, clock, setup, hold, capacitance, width=None, extra=""):
    group = f"bus({name}) {{\n            bus_type : {width};" if width else f"pin({name}) {{"
    return f"""        {group}
            direction : input;
            capacitance : {capacitance};{extra}
{check_arcs(clock, setup, hold)}{energy(0.002)}        }}
"""


def output_pin(name, arcs, width=None, extra=""):
    group = f"bus({name}) {{\n            bus_type : {width};" if width else f"pin({name}) {{"
    return f"""        {group}
            direction : output;
            max_capacitance : 0.500;{extra}
{arcs}        }}
"""


# ---------------------------------------------------------------------------
# PHY black box: serdes_x4
# ---------------------------------------------------------------------------

PHY = "serdes_x4"
PHY_WIDTH, PHY_HEIGHT = 40.0, 90.0

# Receive window and transmit checks at the clk pin, in ns, the same at every
# corner because the PHY's own clock path is compensated.
RX_EARLIEST, RX_VALID = 0.300, 0.560
TX_SETUP, TX_HOLD = 0.200, 0.060

# South-edge pins on M5, centred on M5 tracks (offset 0.012, pitch 0.048 um)
# and six tracks apart, so a route can reach each pin straight from the south
# with room for a via beside its neighbours. clk is in the middle.
PIN_LAYER = "M5"
PIN_WIDTH, PIN_DEPTH = 0.024, 0.192
PIN_PITCH = 0.288
CENTRE_TRACK = 416
TRACK_OFFSET, TRACK_PITCH = 0.012, 0.048
SPACING = 0.024
# Obstruction strips beside the pins are wider than 0.025 um, so M5 needs
# 0.072 um between them and a pin; M9 needs 1.0 um beside the supply pins,
# which are wider than 1 um and run longer than 1.8 um.
STRIP_SPACING = 0.072
SUPPLY_SPACING = 1.0

# Supply straps on M9 across the whole height. VDDA has straps of its own
# under its bumps and never meets VDD.
STRAPS = [("VDD", 4.00, 1.60), ("VDDA", 10.40, 3.20), ("VSS", 16.80, 1.60),
          ("VDD", 23.20, 1.60), ("VDDA", 29.60, 3.20), ("VSS", 36.00, 1.60)]
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def phy_pins():
    """(name, direction) from west to east along the south edge."""
    west = [(f"rx_data[{bit}]", "OUTPUT") for bit in range(63, -1, -1)]
    west += [("rx_sop", "OUTPUT"), ("rx_valid", "OUTPUT")]
    east = [("tx_valid", "INPUT"), ("tx_sop", "INPUT")]
    east += [(f"tx_data[{bit}]", "INPUT") for bit in range(64)]
    return west + [("clk", "INPUT")] + east


def pin_centres():
    pins = phy_pins()
    middle = pins.index(("clk", "INPUT"))
    centre = TRACK_OFFSET + CENTRE_TRACK * TRACK_PITCH
    places = []
    for index, (name, direction) in enumerate(pins):
        x = round(centre + (index - middle) * PIN_PITCH, 3)
        places.append((name, direction, x))
    if places[0][2] - PIN_WIDTH / 2 < 0.5 or places[-1][2] + PIN_WIDTH / 2 > PHY_WIDTH - 0.5:
        raise SystemExit("PHY pins do not fit the south edge")
    return places


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def phy_lef():
    places = pin_centres()
    text = banner(f"{PHY}.lef", "SerDes PHY abstract (black box)")
    text += "# Written by views/make_views.py.\n"
    text += f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {PHY}
  CLASS BLOCK ;
  FOREIGN {PHY} 0 0 ;
  ORIGIN 0 0 ;
  SIZE {PHY_WIDTH:.3f} BY {PHY_HEIGHT:.3f} ;
  SYMMETRY X Y ;
"""
    for name, direction, x in places:
        half = PIN_WIDTH / 2
        text += f"""  PIN {name}
    DIRECTION {direction} ;
    USE {"CLOCK" if name == "clk" else "SIGNAL"} ;
    PORT
      LAYER {PIN_LAYER} ;
        {rect(x - half, 0, x + half, PIN_DEPTH)}
    END
  END {name}
"""
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND"), ("VDDA", "POWER")):
        text += f"""  PIN {supply}
    DIRECTION INOUT ;
    USE {use} ;
"""
        for name, x, width in STRAPS:
            if name == supply:
                text += f"""    PORT
      LAYER M9 ;
        {rect(x - width / 2, 0, x + width / 2, PHY_HEIGHT)}
    END
"""
        text += f"  END {supply}\n"

    # Obstructions: everything but the pin shapes and their spacing
    text += "  OBS\n"
    for layer in OBSTRUCTED:
        text += f"    LAYER {layer} ;\n"
        if layer == PIN_LAYER:
            text += f"      {rect(0, PIN_DEPTH + SPACING, PHY_WIDTH, PHY_HEIGHT)}\n"
            edges = [0.0] + [edge for _, _, x in places for edge in (x - PIN_WIDTH / 2, x + PIN_WIDTH / 2)] + [PHY_WIDTH]
            for left, right in zip(edges[0::2], edges[1::2]):
                left = left + STRIP_SPACING if left > 0 else left
                right = right - STRIP_SPACING if right < PHY_WIDTH else right
                if right - left >= PIN_WIDTH:
                    text += f"      {rect(left, 0, right, PIN_DEPTH + SPACING)}\n"
        elif layer == "M9":
            edges = [0.0] + [edge for _, x, width in STRAPS for edge in (x - width / 2, x + width / 2)] + [PHY_WIDTH]
            for left, right in zip(edges[0::2], edges[1::2]):
                left = left + SUPPLY_SPACING if left > 0 else left
                right = right - SUPPLY_SPACING if right < PHY_WIDTH else right
                text += f"      {rect(left, 0, right, PHY_HEIGHT)}\n"
        else:
            text += f"      {rect(0, 0, PHY_WIDTH, PHY_HEIGHT)}\n"
    text += f"  END\nEND {PHY}\n\nEND LIBRARY\n"
    return text


def phy_lib(corner):
    note = (f"SerDes PHY interface view, {corner.upper()} corner. Arcs are taken at the clk pin and are the same "
            "at every corner; they include the PHY's 240 ps internal clock insertion.")
    text = liberty_banner(f"{PHY}_{corner}.lib", f"SerDes PHY timing view, {corner.upper()} corner")
    text += """/*
 * Written by views/make_views.py. Receive outputs hold for 0.300 ns and are
 * valid by 0.560 ns after clk rises. Each output has two arcs with
 * complementary conditions on clk, because the timer keeps one arc per pin
 * pair and condition: hold analysis takes the earliest change, setup the
 * latest valid time.
 */
"""
    text += library_head(f"{PHY}_{corner}", corner, note)
    text += bus_type("word_64", 64)
    text += f"""    cell({PHY}) {{
        area : {PHY_WIDTH * PHY_HEIGHT:.1f};
        interface_timing : true;
        cell_leakage_power : 0;
"""
    text += clock_pin("clk", 0.002, 0.010)
    window = output_arc("clk", RX_VALID, "clk") + output_arc("clk", RX_EARLIEST, "!clk")
    text += output_pin("rx_data", window, "word_64")
    text += output_pin("rx_valid", window)
    text += output_pin("rx_sop", window)
    text += input_pin("tx_data", "clk", TX_SETUP, TX_HOLD, 0.001, "word_64")
    text += input_pin("tx_valid", "clk", TX_SETUP, TX_HOLD, 0.001)
    text += input_pin("tx_sop", "clk", TX_SETUP, TX_HOLD, 0.001)
    return text + "    }\n}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=HERE, help="folder for the views (default: views/)")
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)

    (out / f"{PHY}.lef").write_text(phy_lef())
    for corner in CORNERS:
        (out / f"{PHY}_{corner}.lib").write_text(phy_lib(corner))


if __name__ == "__main__":
    main()
