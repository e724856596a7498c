#!/usr/bin/env python3
"""Plants one clamp fault in a copy of the tile's gate netlist

  clamp_netlist_fault.py remove IN OUT [--bank 2] [--pin flush_done]
      the clamp on that bank output is deleted and its loads are wired to the bank output
  clamp_netlist_fault.py hold-open IN OUT [--bank 1] [--pin msg_valid]
      the enable of the clamp on that bank output is tied high
  clamp_netlist_fault.py swap-enable IN OUT [--bank 2] [--pin msg_valid] [--other 1]
      every clamp that shares the enable net of the clamp on that bank output takes the enable net of the
      clamp on the same output of the other bank
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_netlist_fault import STATEMENT, pins_of  # noqa: E402

DEFAULT_PINS = {"remove": (2, "flush_done"), "hold-open": (1, "msg_valid"), "swap-enable": (2, "msg_valid")}


def find_clamp(text, bank, pin_name):
    bank_net = None
    for match in STATEMENT.finditer(text):
        if match.group("master") == "sf_bank" and match.group("name").strip() == f"u_bank{bank}":
            bank_net = pins_of(match.group("pins")).get(pin_name)
    if not bank_net or bank_net.startswith("{"):
        sys.exit(f"no single-bit connection of u_bank{bank}/{pin_name}")
    for match in STATEMENT.finditer(text):
        if not match.group("master").startswith("AND2"):
            continue
        pins = pins_of(match.group("pins"))
        if bank_net in (pins.get("A"), pins.get("B")):
            return match, pins, bank_net
    sys.exit(f"no AND2 clamp on {bank_net}")


def remove(text, bank, pin_name):
    match, pins, bank_net = find_clamp(text, bank, pin_name)
    name = match.group("name").strip()
    text = text[:match.start()] + text[match.end():]
    clamped = re.compile(r"\(\s*" + re.escape(pins["Y"]) + r"\s*\)")
    text, loads = clamped.subn(lambda _: f"({bank_net} )", text)
    print(f"clamp {name} on u_bank{bank}/{pin_name} removed, {loads} loads wired to {bank_net}")
    return text


def hold_open(text, bank, pin_name):
    match, pins, bank_net = find_clamp(text, bank, pin_name)
    name = match.group("name").strip()
    enable_pin = "B" if pins.get("A") == bank_net else "A"
    connections = match.group("pins")
    tied = re.sub(rf"\.{enable_pin}\s*\(\s*[^()]*?\s*\)", f".{enable_pin}(1'b1)", connections, count=1)
    print(f"clamp {name} on u_bank{bank}/{pin_name}: enable {enable_pin} ({pins[enable_pin]}) tied high")
    return text[:match.start("pins")] + tied + text[match.end("pins"):]


def swap_enable(text, bank, pin_name, other):
    _, pins, bank_net = find_clamp(text, bank, pin_name)
    enable = pins["B" if pins.get("A") == bank_net else "A"]
    _, other_pins, other_net = find_clamp(text, other, pin_name)
    other_enable = other_pins["B" if other_pins.get("A") == other_net else "A"]
    if enable == other_enable:
        sys.exit(f"the clamps on u_bank{bank}/{pin_name} and u_bank{other}/{pin_name} already share {enable}")
    enable_pin = re.compile(r"(\.[AB]\s*\(\s*)" + re.escape(enable) + r"(\s*\))")
    pieces = []
    position = 0
    moved = 0
    for statement in STATEMENT.finditer(text):
        if not statement.group("master").startswith("AND2"):
            continue
        connections, count = enable_pin.subn(lambda found: found.group(1) + other_enable + found.group(2),
                                              statement.group("pins"))
        if count:
            pieces += [text[position:statement.start("pins")], connections]
            position = statement.end("pins")
            moved += 1
    pieces.append(text[position:])
    print(f"{moved} clamps on enable {enable} of u_bank{bank}/{pin_name} moved to {other_enable} of u_bank{other}")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=sorted(DEFAULT_PINS))
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--bank", type=int)
    parser.add_argument("--pin")
    parser.add_argument("--other", type=int, default=1)
    arguments = parser.parse_args()
    bank, pin_name = DEFAULT_PINS[arguments.fault]
    bank = bank if arguments.bank is None else arguments.bank
    pin_name = arguments.pin or pin_name

    with open(arguments.netlist_in) as handle:
        text = handle.read()
    if arguments.fault == "remove":
        text = remove(text, bank, pin_name)
    elif arguments.fault == "hold-open":
        text = hold_open(text, bank, pin_name)
    else:
        text = swap_enable(text, bank, pin_name, arguments.other)
    with open(arguments.netlist_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
