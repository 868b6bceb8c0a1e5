#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

# Ports on the outer (link) edge; every other signal port faces the spine
OUTER_PORTS = ("rx_valid", "rx_data", "rx_ctrl", "rx_credit", "rx_credit_tag", "tx_valid", "tx_data",
               "tx_ctrl", "tx_credit", "up", "partner_up", "link_clk")
MEMORIES = ("fakeram_256x64", "fakeram7_256x32")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M6"
CHAINS = 2
# The specification's slice utilization, at which the slice outline was frozen
UTILIZATION_TARGET = 50.0
UTILIZATION_TOLERANCE = 3.0
EDGE_TOLERANCE = 0.1
BAND_TOLERANCE = 0.02
FREE_TRACK_SHARE = 1.0 / 3.0


def read_lef_sizes(lef_files):
    """Cell sizes and the x of each cell's signal pins, in um."""
    sizes = {}
    pin_x = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_x[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pin_x


def read_def(path):
    """The parts of a DEF that the checks read."""
    design = {"components": {}, "pins": {}, "blockages": [], "straps": [], "tracks": [], "rows": [],
              "nets": {}, "net_layers": {}}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "BLOCKAGES",
                                                                      "SPECIALNETS", "NETS"):
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] == "TRACKS":
                    design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]),
                                             words[8]))
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                design["components"][name] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                return
        design["components"][name] = (words[2], None, None, None)
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                design["pins"][name] = (layer, int(words[at + 2]), int(words[at + 3]))
                return
        design["pins"][name] = (layer, None, None)
    elif section == "BLOCKAGES" and words[1] == "LAYER":
        at = words.index("RECT")
        box = [int(words[at + i]) for i in (2, 3, 6, 7)]
        design["blockages"].append((words[2], box))
    elif section == "SPECIALNETS":
        text = " ".join(words)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            if y1 == "*":
                y1 = y0
            if x1 == "*":
                x1 = x0
            design["straps"].append((name, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    elif section == "NETS":
        text = " ".join(words)
        design["nets"][name] = [tuple(pair.split()) for pair in re.findall(r"\( ([^()*]+?) \)", text)
                                if len(pair.split()) == 2 and not pair.split()[0].lstrip("-").isdigit()]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", text))
        if layers:
            design["net_layers"][name] = layers


def read_settings(flow):
    """Tcl variables that the stage scripts set, and their routing layers."""
    settings = {}
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
                if match:
                    settings.setdefault(match.group(1), match.group(2))
                match = re.match(r"\s*set_routing_layers (.*)", line)
                if match:
                    words = re.sub(r"\$(\w+)", lambda name: settings.get(name.group(1), name.group(0)),
                                   match.group(1))
                    settings.setdefault("routing", []).append((os.path.basename(path), words))
    return settings


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, ok, what):
        print(f"check_floorplan: {'ok  ' if ok else 'MISS'} {what}", flush=True)
        if not ok:
            self.misses += 1


def core_outline(design, sizes):
    """The core as sign-off reads it: the outline of the rows."""
    dbu = design["dbu"]
    row_height = round(sizes["TAPCELL_ASAP7_75t_R"][1] * dbu)
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + row_height
    return x0, y0, x1, y1


def check_utilization(checker, design, sizes, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_outline(design, sizes)
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    used = 0.0
    missing = set()
    for master, x, y, orient in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    checker.report(not missing, f"every cell has a LEF size{': missing ' + ', '.join(sorted(missing)) if missing else ''}")
    target = UTILIZATION_TARGET
    utilization = 100 * used / core
    checker.report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% of a {core:.0f} um2 core (target {target:.0f}% "
                   f"within {UTILIZATION_TOLERANCE:.0f} points)")


def check_memories(checker, design, sizes, pin_x):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    middle = (die_x0 + die_x1) / 2
    found = sorted((name, entry) for name, entry in design["components"].items() if entry[0] in MEMORIES)
    checker.report(len(found) == 6, f"{len(found)} memories (4 payload banks, 2 link memories)")
    core_x0, core_y0, core_x1, core_y1 = core_outline(design, sizes)
    for name, (master, x, y, orient) in found:
        if x is None:
            checker.report(False, f"{name} is placed")
            continue
        width = round(sizes[master][0] * dbu)
        height = round(sizes[master][1] * dbu)
        checker.report(core_x0 <= x and x + width <= core_x1 and core_y0 <= y and y + height <= core_y1,
                       f"{name} lies inside the core (the outline of the rows)")
        west = x + width / 2 < middle
        edge_ok = abs(x - core_x0) <= EDGE_TOLERANCE * dbu if west else abs(core_x1 - x - width) <= EDGE_TOLERANCE * dbu
        mirrored = orient in ("FN", "S", "MY")
        pins = [x + (width - p * dbu if mirrored else p * dbu) for p in pin_x[master]]
        pins_face_centre = all((pin > x + width / 2) == west for pin in pins)
        side = "west" if west else "east"
        checker.report(edge_ok, f"{name} ({master}) stands on the {side} edge of the core")
        checker.report(pins_face_centre,
                       f"{name} orientation {orient}: pins face {'east' if west else 'west'}, into the logic column")
    pairs = {}
    for name, (master, x, y, orient) in found:
        match = re.search(r"g_pair\[(\d)\]", name)
        if match and x is not None:
            pairs.setdefault(match.group(1), set()).add(x + round(sizes[master][0] * dbu) / 2 < middle)
    checker.report(pairs.get("0") == {True} and pairs.get("1") == {False},
                   "pair 0 (banks 0 and 1, link memory 0) west, pair 1 (banks 2 and 3, link memory 1) east")


def check_pins(checker, design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    tolerance = design["dbu"]
    wrong_outer, wrong_spine, unplaced, high = [], [], [], []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if x is None:
            unplaced.append(name)
            continue
        if layer and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            high.append(name)
        base = name.split("[")[0]
        if base in OUTER_PORTS:
            if y < die_y1 - tolerance:
                wrong_outer.append(name)
        elif y > die_y0 + tolerance:
            wrong_spine.append(name)
    checker.report(not unplaced, f"every signal pin is placed{': ' + ' '.join(unplaced[:5]) if unplaced else ''}")
    checker.report(not wrong_outer, f"link pins on the outer (north) edge{': not ' + ' '.join(wrong_outer[:5]) if wrong_outer else ''}")
    checker.report(not wrong_spine, f"spine pins on the spine (south) edge{': not ' + ' '.join(wrong_spine[:5]) if wrong_spine else ''}")
    checker.report(not high, f"pins on {TOP_LAYER} or below{': not ' + ' '.join(high[:5]) if high else ''}")
    clock = design["pins"].get("clk")
    if clock and clock[1] is not None:
        off = abs(clock[1] - (die_x0 + die_x1) / 2) / design["dbu"]
        checker.report(off <= 2.0 and clock[2] <= die_y0 + tolerance,
                       f"clk {off:.2f} um from the middle of the spine edge")
    else:
        checker.report(False, "clk is placed")


def check_layers(checker, design, settings):
    routing = settings.get("routing", [])
    checker.report(bool(routing), f"the flow sets its routing layers ({len(routing)} places)")
    for script, words in routing:
        tops = re.findall(r"M\d-(M\d)", words)
        bottoms = re.findall(r"(M\d)-M\d", words)
        checker.report(bool(tops) and all(LAYERS.index(top) <= LAYERS.index(TOP_LAYER) for top in tops)
                       and all(LAYERS.index(bottom) >= 0 for bottom in bottoms),
                       f"{script}: set_routing_layers {words.strip()} within M1 to {TOP_LAYER}")
    high = [strap for strap in design["straps"] if LAYERS.index(strap[1]) > LAYERS.index(TOP_LAYER)]
    checker.report(not high, f"no supply wire above {TOP_LAYER}")
    high = sorted(name for name, layers in design["net_layers"].items()
                  if any(LAYERS.index(layer) > LAYERS.index(TOP_LAYER) for layer in layers))
    checker.report(not high, f"no signal wire above {TOP_LAYER}{': ' + ' '.join(high[:5]) if high else ''}")


def check_band(checker, design, settings):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    share = float(settings.get("band_share", "nan"))
    checker.report(abs(share - 0.40) <= BAND_TOLERANCE, f"band share {share:.2f} of the slice height (about 0.40)")
    band_top = die_y0 + share * (die_y1 - die_y0)
    blocks = sorted(box for layer, box in design["blockages"] if layer == TOP_LAYER)
    straps = sorted((min(y0, y1) - width // 2, max(y0, y1) + width // 2)
                    for name, layer, width, x0, y0, x1, y1 in design["straps"] if layer == TOP_LAYER and y0 == y1)
    covered = sorted([(box[1], box[3]) for box in blocks if box[0] <= die_x0 and box[2] >= die_x1] + straps)
    reach = die_y0
    gaps = []
    for low, high in covered:
        if low > reach + 2 * 32 and reach < band_top:
            gaps.append((reach, low))
        reach = max(reach, high)
    whole = reach >= band_top - 32 and not gaps
    checker.report(bool(blocks) and whole,
                   f"{TOP_LAYER} band from the spine edge to {(band_top - die_y0) / design['dbu']:.1f} um held by "
                   f"{len(blocks)} blockages between the straps{'; gaps at ' + str(gaps[:3]) if gaps else ''}")
    over_straps = [box for box in blocks for low, high in straps if box[1] < high and box[3] > low]
    checker.report(not over_straps, f"no {TOP_LAYER} blockage lies over a supply strap")
    tracks = [track for track in design["tracks"] if track[4] == TOP_LAYER and track[0] == "Y"]
    total = free = 0
    for axis, start, count, step, layer in tracks:
        for index in range(count):
            y = start + index * step
            if not die_y0 <= y <= die_y1:
                continue
            total += 1
            if y <= band_top and not any(low - 32 < y < high + 32 for low, high in straps):
                free += 1
    checker.report(total > 0 and free / total >= FREE_TRACK_SHARE,
                   f"{free} of {total} {TOP_LAYER} tracks free for the top in the band "
                   f"({100 * free / max(total, 1):.0f}%, at least a third)")


def check_scan(checker, design):
    components = design["components"]
    loads = {}
    for net, pairs in design["nets"].items():
        for pair in pairs:
            loads.setdefault(net, []).append(pair)
    driven = {}
    for net, pairs in design["nets"].items():
        for pair in pairs:
            if pair[0] == "PIN":
                driven.setdefault(pair[1], net)
    output_net = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if inst != "PIN" and pin in ("Y", "QN", "Q"):
                output_net[(inst.replace("\\", ""), pin)] = net
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    plain = {name for name, entry in components.items() if entry[0].startswith(("DFFHQN", "DFFHQ", "DFFL"))}
    checker.report(not plain, f"every flop is a scan flop ({len(flops)} SDFH, {len(plain)} plain)")

    def next_stage(net, end_pin):
        """The flop whose SI the net reaches through buffers and inverters, or the scan output."""
        seen = set()
        todo = [net]
        found = []
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                inst = inst.replace("\\", "")
                if inst == "PIN" and pin == end_pin:
                    found.append(("PIN", pin))
                elif pin == "SI" and inst in flops:
                    found.append((inst, "SI"))
                elif inst in components and components[inst][0].startswith(("BUF", "INV", "HB")) and pin == "A":
                    following = output_net.get((inst, "Y"))
                    if following:
                        todo.append(following)
        return found

    chained = set()
    for chain in range(CHAINS):
        start = driven.get(f"scan_in[{chain}]")
        end_pin = f"scan_out[{chain}]"
        count = 0
        net = start
        ended = False
        trouble = "" if start else "no net on the scan input"
        while net and count <= len(flops):
            stages = next_stage(net, end_pin)
            if len(stages) != 1:
                trouble = f"{len(stages)} next stages after {count} flops"
                break
            inst, pin = stages[0]
            if inst == "PIN":
                ended = True
                break
            if inst in chained:
                trouble = f"{inst} is in a chain twice"
                break
            chained.add(inst)
            count += 1
            net = output_net.get((inst, "QN"))
        checker.report(ended and count > 0,
                       f"scan chain {chain}: scan_in[{chain}] through {count} flops to {end_pin}"
                       f"{'; ' + trouble if trouble else ''}")
    left = flops - chained
    checker.report(not left, f"every scan flop is on a chain{': ' + str(len(left)) + ' are not' if left else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed slice DEF")
    parser.add_argument("--flow", default="flow/slice", help="folder of the slice's stage scripts")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 platform's)")
    args = parser.parse_args()

    lef_files = args.lef
    if not lef_files:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = [os.path.join(platform, name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
    print(f"check_floorplan: reading {args.def_file} and the settings in {args.flow}", flush=True)
    sizes, pin_x = read_lef_sizes(lef_files)
    design = read_def(args.def_file)
    settings = read_settings(args.flow)
    checker = Checker()
    if not design.get("rows") or "die" not in design:
        checker.report(False, "the DEF has a die and rows")
    else:
        check_utilization(checker, design, sizes, settings)
        check_memories(checker, design, sizes, pin_x)
        check_pins(checker, design)
        check_layers(checker, design, settings)
        check_band(checker, design, settings)
        check_scan(checker, design)
    print(f"check_floorplan: {checker.misses} missed", flush=True)
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
