#!/usr/bin/env python3
"""Plant a wiring fault in a flat gate-level netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def driver_of(text, port):
    """Return the first instance with a pin on the port, with its pins; ports are buffered."""
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if port in (net.strip() for net in pins.values()):
            return match, pins
    sys.exit(f"fault: no instance drives {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("faulty")
    parser.add_argument("--victim", required=True, help="output port whose driver gets the wrong input")
    parser.add_argument("--source", required=True, help="output port whose driver's input is borrowed")
    parser.add_argument("--pin", default="A")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find both drivers and the nets on their input pin
    victim, victim_pins = driver_of(text, args.victim)
    _, source_pins = driver_of(text, args.source)
    old_net = victim_pins.get(args.pin, "").strip()
    new_net = source_pins.get(args.pin, "").strip()
    if not old_net or not new_net or old_net == new_net:
        sys.exit(f"fault: cannot rewire pin {args.pin} of {victim.group(2)} ({old_net!r} to {new_net!r})")

    # Rewire the victim's input pin
    body = victim.group(0)
    rewired = body.replace(f".{args.pin}({old_net})", f".{args.pin}({new_net})", 1)
    text = text[:victim.start()] + rewired + text[victim.end():]
    open(args.faulty, "w").write(text)
    print(f"fault: {victim.group(2)}/{args.pin} moved from {old_net} to {new_net}, "
          f"so {args.victim} follows {args.source}")


if __name__ == "__main__":
    main()
