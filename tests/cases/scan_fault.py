#!/usr/bin/env python3
"""Seed scan chain faults into a copy of a netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.DOTALL)


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append((cell, name, pins, match.span()))
    return instances


def trace(instances, chain):
    """Return the chain's scan flops in shift order, from scan_in to scan_out.

    Repair puts buffers and inverter pairs between stages, so each step searches the
    buffers and inverters below a net for the next scan input.
    """
    loads = {}
    for index, (cell, _, pins, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((index, pin))

    def next_flop(net, depth):
        for index, pin in loads.get(net, []):
            if pin == "SI":
                return index
        if depth == 0:
            return None
        for index, pin in loads.get(net, []):
            if instances[index][0].startswith(("BUF", "INV", "HB")):
                found = next_flop(instances[index][2]["Y"], depth - 1)
                if found is not None:
                    return found
        return None

    order = []
    net = f"scan_in[{chain}]"
    while len(order) <= len(instances):
        index = next_flop(net, 4)
        if index is None:
            return order
        order.append(index)
        net = instances[index][2]["QN"]
    sys.exit(f"scan fault: chain {chain} loops")


def replace_pin(text, span, pin, new_net):
    start, end = span
    body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({new_net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def seed_slice(text, instances):
    """Cut chain 1 and invert one stage of chain 0 of a slice netlist."""
    chains = [trace(instances, chain) for chain in (0, 1)]
    for chain, order in enumerate(chains):
        print(f"scan fault: chain {chain} traced through {len(order)} flops")
        if len(order) < 4:
            sys.exit(f"scan fault: chain {chain} too short to seed a fault")

    # Cut chain 1 in the middle: tie the scan input of its middle flop low
    cut = chains[1][len(chains[1]) // 2]
    _, cut_name, _, cut_span = instances[cut]

    # Invert one stage of chain 0: an inverter in front of its middle flop's scan input
    inverted = chains[0][len(chains[0]) // 2]
    _, inverted_name, inverted_pins, inverted_span = instances[inverted]
    added = (" wire scan_fault_net;\n"
             f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({inverted_pins['SI']}),\n"
             "    .Y(scan_fault_net));\n")

    # Edit from the end of the file, so that earlier spans stay valid
    for span, net in sorted([(cut_span, "1'b0"), (inverted_span, "scan_fault_net")], reverse=True):
        text = replace_pin(text, span, "SI", net)
    print(f"scan fault: chain 1 cut at {cut_name.strip()} "
          f"(flop {len(chains[1]) // 2 + 1} of {len(chains[1])}), its scan input tied low")
    print(f"scan fault: chain 0 inverted at {inverted_name.strip()} "
          f"(flop {len(chains[0]) // 2 + 1} of {len(chains[0])})")
    return text, added


def seed_lock(text, instances):
    """Clear one stage of the top's chain 16 while the PLL is unlocked, as in design review R4."""
    order = trace(instances, 16)
    print(f"scan fault: chain 16 traced through {len(order)} flops")
    if len(order) < 4:
        sys.exit("scan fault: chain 16 too short to seed a fault")
    plls = [pins for cell, _, pins, _ in instances if cell == "noosa_pll"]
    if len(plls) != 1 or "LOCK" not in plls[0]:
        sys.exit("scan fault: no PLL instance with a LOCK pin in the netlist")
    gated = order[len(order) // 2]
    _, gated_name, gated_pins, gated_span = instances[gated]
    added = (" wire scan_fault_net;\n"
             f" AND2x2_ASAP7_75t_R scan_fault_and (.A({gated_pins['SI']}),\n"
             f"    .B({plls[0]['LOCK']}),\n"
             "    .Y(scan_fault_net));\n")
    text = replace_pin(text, gated_span, "SI", "scan_fault_net")
    print(f"scan fault: chain 16 cleared while unlocked at {gated_name.strip()} "
          f"(flop {len(order) // 2 + 1} of {len(order)})")
    return text, added


def seed_soft_reset(text, instances):
    """Take the test_mode mask off the soft reset in the core reset synchronizer's clear."""
    by_name = {name.strip().lstrip("\\"): (cell, pins, span) for cell, name, pins, span in instances}
    soft = by_name.get("u_clkrst.soft_reset_active$_DFFE_PP_")
    stages = [by_name.get(f"u_clkrst.u_core_reset_sync.{stage}$_DFF_PN0_") for stage in ("first_stage", "q")]
    if soft is None or "QN" not in soft[1]:
        sys.exit("scan fault: no soft_reset_active flop with a QN pin in the netlist")
    if None in stages or len({pins.get("RESETN") for _, pins, _ in stages}) != 1:
        sys.exit("scan fault: the two core reset synchronizer flops do not share one clear net")
    clear = stages[0][1]["RESETN"]

    # AND the inverted register output into the clear, as if test_mode did not mask it
    added = (" wire scan_fault_net;\n"
             f" AND2x2_ASAP7_75t_R scan_fault_and (.A({clear}),\n"
             f"    .B({soft[1]['QN']}),\n"
             "    .Y(scan_fault_net));\n")
    for _, _, span in sorted(stages, key=lambda stage: stage[2], reverse=True):
        text = replace_pin(text, span, "RESETN", "scan_fault_net")
    print(f"scan fault: core reset clear {clear} gated by soft_reset_active ({soft[1]['QN']} inverted) "
          "at both synchronizer flops")
    return text, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("slice", "lock", "soft_reset"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    seed = {"slice": seed_slice, "lock": seed_lock, "soft_reset": seed_soft_reset}[args.kind]
    text, added = seed(text, instances)

    # Add the new cells to the module that holds the chains
    endmodule = text.rindex("endmodule")
    text = text[:endmodule] + added + text[endmodule:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
