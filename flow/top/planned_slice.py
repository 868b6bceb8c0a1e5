#!/usr/bin/env python3
"""Planned slice abstract: LEF outline and pins, Liberty port budgets.

Generated views stand in for the slice's own abstract until the slice flow writes it. With
a slice DEF the outline, signal pins and M6 supply pins are taken from it; without one they
are laid out from the planned outline.
Usage: planned_slice.py OUTDIR [SLICE_DEF]
"""

import os
import re
import sys

WIDTH = 112.0
HEIGHT = 128.25
BAND = 0.40
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.5
EDGE_KEEP = 0.6
STRAP_WIDTH = 0.288
STRAP_GAP = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.593

# Outer edge, west to east: name, width, direction
OUTER = [
    ("rx_valid", 1, "input"), ("rx_ctrl", 8, "input"), ("rx_data", 64, "input"),
    ("rx_credit", 1, "output"), ("rx_credit_tag", 10, "output"),
    ("link_clk", 1, "output"), ("up", 1, "output"), ("partner_up", 1, "input"),
    ("tx_credit", 1, "input"), ("tx_valid", 1, "output"), ("tx_ctrl", 8, "output"),
    ("tx_data", 64, "output"),
]

# Spine edge, west to east; clk stands near the middle
SPINE = [
    ("xo_valid", 1, "output"), ("xo_data", 72, "output"),
    ("req_valid", 1, "output"), ("req_dest", 3, "output"),
    ("crd_valid", 1, "output"), ("crd_src", 3, "output"),
    ("cfg_up_valid", 1, "output"), ("cfg_up_data", 32, "output"),
    ("cfg_rdata", 16, "output"), ("scan_out", 2, "output"),
    ("clk", 1, "input"),
    ("rst_n", 1, "input"), ("port_en", 1, "input"), ("scan_en", 1, "input"),
    ("test_mode", 1, "input"), ("scan_in", 2, "input"), ("slice_id", 3, "input"),
    ("gnt_valid", 1, "input"), ("gnt_dest", 3, "input"), ("avail", 8, "input"),
    ("cfg_up_ack", 1, "input"), ("cfg_sel", 1, "input"), ("cfg_we", 1, "input"),
    ("cfg_addr", 8, "input"), ("cfg_wdata", 16, "input"),
    ("cfg_rsp_valid", 1, "input"), ("cfg_rsp_data", 32, "input"),
    ("xi_valid", 1, "input"), ("xi_src", 3, "input"), ("xi_data", 72, "input"),
]

# Budgets at the slow corner in ps, from the mean register clock, as the slice's constraints
# give them: an input's setup is what the slice keeps of the cycle after the top's share and
# the uncertainty, an output's clock-to-pin what it may take before the top's share.
PERIOD = 1111.0
UNCERTAINTY = 35.0
# In func the scan ports leave the slice about 120 ps and the top the path from its west edge
# to the far slices on top of its own half period at the pins.
SCAN_SHARE = 0.86
TOP_SHARE = {
    "rx_valid": 485, "rx_data": 485, "rx_ctrl": 485, "tx_credit": 485, "partner_up": 485,
    "rx_credit": 485, "rx_credit_tag": 485, "tx_valid": 485, "tx_data": 485, "tx_ctrl": 485, "up": 485,
    "xo_valid": 926, "xo_data": 926, "req_valid": 926, "req_dest": 926, "crd_valid": 926, "crd_src": 926,
    "cfg_up_valid": 926, "cfg_up_data": 926, "cfg_rdata": 926,
    "xi_valid": 200, "xi_data": 200, "xi_src": 200,
    "gnt_valid": 500, "gnt_dest": 500, "avail": 500, "cfg_up_ack": 500, "rst_n": 500,
    "cfg_sel": 600, "cfg_we": 600, "cfg_addr": 600, "cfg_wdata": 600, "cfg_rsp_valid": 600,
    "cfg_rsp_data": 600, "slice_id": 600,
    "scan_in": SCAN_SHARE * PERIOD, "scan_out": SCAN_SHARE * PERIOD, "scan_en": 500,
}
GATED_BY_PORT_EN = ("rx_credit", "tx_valid", "up")
PORT_EN_DELAY = 191
LATE_DERATE = 1.05
LINK_CLOCK_DELAY = 220
STATIC = ("test_mode",)

CORNERS = {"ss": (0.63, 100, 1.0), "tt": (0.70, 25, 0.72), "ff": (0.77, 0, 0.55)}


def bits(ports):
    for name, width, direction in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def on_track(x):
    return round(round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH + M5_OFFSET, 3)


def planned_pins():
    """Signal pins spread over the outer (north) and spine (south) edges, and M6 straps."""
    pins = []
    for ports, y0, y1 in ((OUTER, HEIGHT - PIN_LENGTH, HEIGHT), (SPINE, 0.0, PIN_LENGTH)):
        names = list(bits(ports))
        step = (WIDTH - 4.0) / len(names)
        for index, (name, direction) in enumerate(names):
            x = on_track(2.0 + (index + 0.5) * step)
            pins.append((name, direction, "M5", (x - PIN_WIDTH / 2, y0, x + PIN_WIDTH / 2, y1)))
    y = STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_GAP < HEIGHT - 0.5:
        pins.append(("VDD", "inout", "M6", (0.0, y, WIDTH, y + STRAP_WIDTH)))
        low = y + STRAP_WIDTH + STRAP_GAP
        pins.append(("VSS", "inout", "M6", (0.0, low, WIDTH, low + STRAP_WIDTH)))
        y += STRAP_PITCH
    return pins


def def_pins(path):
    """Outline and pins of a placed slice DEF."""
    global WIDTH, HEIGHT
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    WIDTH, HEIGHT = x1 - x0, y1 - y0
    body = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for statement in body.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", statement).group(1).lower()
        for group in re.split(r"\+\s+PORT", statement):
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", group)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            sx, sy = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}[orient]
            for layer, a, b, c, d in re.findall(
                    r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", group):
                xs = sorted(((px + sx * int(a)) / scale - x0, (px + sx * int(c)) / scale - x0))
                ys = sorted(((py + sy * int(b)) / scale - y0, (py + sy * int(d)) / scale - y0))
                box = (max(xs[0], 0.0), max(ys[0], 0.0), min(xs[1], WIDTH), min(ys[1], HEIGHT))
                pins.append((name.group(1).replace("\\", ""), direction, layer, box))
    return pins


def write_lef(path, pins):
    lines = [
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
        "MACRO noosa_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
        "  FOREIGN noosa_slice 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    names = []
    for name, _, _, _ in pins:
        if name not in names:
            names.append(name)
    for name in names:
        shapes = [(layer, box) for pin, _, layer, box in pins if pin == name]
        direction = next(direction for pin, direction, _, _ in pins if pin == name)
        use = {"VDD": "POWER", "VSS": "GROUND", "clk": "CLOCK"}.get(name, "SIGNAL")
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT"]
        for layer, box in shapes:
            lines += [f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box)]
        lines += ["    END", f"  END {name}"]

    # Obstruct M1 to M4, M5 but the pin strips, and M6 outside the band between the straps
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {EDGE_KEEP:.3f} {WIDTH:.3f} {HEIGHT - EDGE_KEEP:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    straps = sorted((box[1], box[3]) for name, _, layer, box in pins if layer == "M6" and name in ("VDD", "VSS"))
    low = BAND * HEIGHT
    for strap_y0, strap_y1 in straps:
        if strap_y1 < low:
            continue
        if strap_y0 - STRAP_GAP > low:
            lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {strap_y0 - STRAP_GAP:.3f} ;")
        low = max(low, strap_y1 + STRAP_GAP)
    if HEIGHT > low:
        lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END noosa_slice", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def table(kind, value):
    return [f"        {kind} (scalar) {{ values (\"{value:.1f}\"); }}"]


def timing_input(name, scale):
    setup = (PERIOD - UNCERTAINTY - TOP_SHARE[name]) * scale
    lines = []
    for kind, value in (("setup_rising", setup), ("hold_rising", 0.0)):
        lines += ["      timing () {", '        related_pin : "clk";', f"        timing_type : {kind};"]
        lines += table("rise_constraint", value) + table("fall_constraint", value)
        lines += ["      }"]
    return lines


def timing_output(name, scale):
    lines = []
    if name == "link_clk":
        arcs = [("clk", "combinational", "positive_unate", LINK_CLOCK_DELAY)]
    else:
        arcs = [("clk", "rising_edge", None, PERIOD - UNCERTAINTY - TOP_SHARE[name])]
        if name in GATED_BY_PORT_EN:
            arcs.append(("port_en", "combinational", "positive_unate", PORT_EN_DELAY))
    for related, kind, sense, delay in arcs:
        lines += ["      timing () {", f'        related_pin : "{related}";', f"        timing_type : {kind};"]
        if sense:
            lines.append(f"        timing_sense : {sense};")
        # The budget holds at the 10 fF load with the top's late derate of 5% applied
        delay = delay / LATE_DERATE
        for group in ("cell_rise", "cell_fall"):
            lines.append(f"        {group} (load) {{ index_1 (\"1, 10, 50\"); values (\"%.1f, %.1f, %.1f\"); }}"
                         % ((delay - 12) * scale, delay * scale, (delay + 48) * scale))
        for group in ("rise_transition", "fall_transition"):
            lines.append(f"        {group} (load) {{ index_1 (\"1, 10, 50\"); values (\"%.1f, %.1f, %.1f\"); }}"
                         % (15 * scale, 30 * scale, 90 * scale))
        lines += ["      }"]
    return lines


def write_lib(path, corner):
    volts, temperature, scale = CORNERS[corner]
    lines = [
        f"library (noosa_slice_planned_{corner}) {{",
        "  delay_model : table_lookup;", "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";", "  capacitive_load_unit (1, ff);",
        "  leakage_power_unit : \"1pW\";", "  pulling_resistance_unit : \"1kohm\";",
        f"  nom_voltage : {volts};", f"  nom_temperature : {temperature};", "  nom_process : 1;",
        f"  voltage_map (VDD, {volts});", "  voltage_map (VSS, 0);",
        "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;", "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;", "  slew_upper_threshold_pct_fall : 90;",
        "  default_max_transition : 320;",
        "  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 (\"1, 10, 50\"); }",
    ]
    widths = sorted({width for ports in (OUTER, SPINE) for _, width, _ in ports if width > 1})
    for width in widths:
        lines += [
            f"  type (bus{width}) {{", "    base_type : array;", "    data_type : bit;",
            f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
            "    downto : true;", "  }",
        ]
    lines += [
        "  cell (noosa_slice) {", f"    area : {WIDTH * HEIGHT:.1f};", "    interface_timing : true;",
        "    dont_use : true;", "    dont_touch : true;",
        '    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }',
        '    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }',
    ]
    for name, width, direction in OUTER + SPINE:
        body = [f"      direction : {direction};"]
        if direction == "input":
            capacitance = 10.0 if name == "clk" else 1.0
            body.append(f"      capacitance : {capacitance};")
            if name == "clk":
                body.append("      clock : true;")
            elif name not in STATIC and name != "port_en":
                body += timing_input(name, scale)
        else:
            body.append("      max_capacitance : 50;")
            body += timing_output(name, scale)
        if width == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width};"] + body + ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    out = sys.argv[1]
    source = sys.argv[2] if len(sys.argv) > 2 else None
    pins = def_pins(source) if source else planned_pins()
    os.makedirs(out, exist_ok=True)
    signal = sum(1 for name, _, layer, _ in pins if name not in ("VDD", "VSS"))
    print(f"planned slice: {WIDTH:.3f} x {HEIGHT:.3f} um, {signal} signal pin shapes, from {source or 'the plan'}")
    write_lef(os.path.join(out, "noosa_slice.lef"), pins)
    for corner in CORNERS:
        write_lib(os.path.join(out, f"noosa_slice_{corner}.lib"), corner)
    print(f"planned slice: views written to {out}")


if __name__ == "__main__":
    main()
