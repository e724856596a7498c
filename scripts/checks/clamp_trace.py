#!/usr/bin/env python3
"""Clamp trace of the tile netlist: each bank output bit has one load, its own clamp of the right group,
enabled by its own bank's enable of that group"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, lef_directions, read_netlist, rtl_ports  # noqa: E402

STATUS_OUTPUTS = {"init_done", "flush_done", "bist_done", "bist_fail"}
BANKS = 4
# The UPF names this cell as the interface cell of both isolation strategies.
CLAMP_MASTER = re.compile(r"^AND2x(2|4|6)_ASAP7_75t_(L|SL)$")
AND_MASTER = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_MASTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")


class Nets:
    """Union of netlist bits joined by assign statements, with the pins on each"""

    def __init__(self, module, directions, bank_ports):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        self.names = {}
        self.directions = {}
        self.module = module
        for instance in module.instances:
            if instance.master == "sf_bank":
                port_directions = {name: direction for name, direction, _ in bank_ports}
            elif instance.master in directions:
                port_directions = {}
                for pin, direction in directions[instance.master].items():
                    port_directions[re.sub(r"\[\d+\]$", "", pin)] = direction
            else:
                raise NetlistError(f"no LEF or RTL gives the pins of {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in port_directions:
                    raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                self.directions[(id(instance), pin)] = port_directions[pin]
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    self.pins.setdefault(net, []).append((instance, pin, position, port_directions[pin]))
        for port in module.ports:
            for bit in module.bits_of(port):
                net = self.find(bit)
                self.pins.setdefault(net, []).append((None, port, bit, module.directions.get(port, "")))
        for bit in list(self.parent):
            self.names.setdefault(self.find(bit), set()).add(bit)

    def find(self, bit):
        if bit[0] == "const":
            return bit
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root == right_root:
            return
        if left_root[0] == "const":
            left_root, right_root = right_root, left_root
        self.parent[left_root] = right_root

    def drivers(self, net):
        return [pin for pin in self.pins.get(net, []) if pin[3] == "output" and pin[0] is not None
                or pin[0] is None and pin[3] == "input"]

    def loads(self, net):
        return [pin for pin in self.pins.get(net, []) if pin[3] == "input" and pin[0] is not None
                or pin[0] is None and pin[3] == "output"]


def bit_label(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def pin_label(pin):
    instance, name, position, _ = pin
    if instance is None:
        return f"port {name}"
    return f"{instance.name}/{name} ({instance.master})"


def input_bit(instance, pin_name):
    bits = instance.pins.get(pin_name, [])
    return bits[0] if len(bits) == 1 else None


def enable_of(nets, net):
    """The (group, bank) of the enable that a net is named after, or None"""
    for bit in nets.names.get(net, {net}) | {net}:
        if bit[0] == "const":
            continue
        if bit[1] is None:
            match = re.search(r"(^|\.)u_bank_port(\d+)\.(status|data)_open$", bit[0])
            if match:
                return match.group(3), int(match.group(2))
        elif bit[0] in ("status_open", "data_open"):
            return bit[0][:-len("_open")], bit[1]
    return None


def trace_enable(nets, net, group, bank):
    """Follow a clamp's enable back through buffers and inverter pairs to a bank's enable net. Returns the
    problem or None."""
    inverted = False
    wanted = f"u_bank_port{bank}'s {group}_open"
    for _ in range(64):
        found = enable_of(nets, net)
        if found == (group, bank) and not inverted:
            return None
        if found:
            return (f"its enable {bit_label(net)} is u_bank_port{found[1]}'s {found[0]}_open"
                    f"{' inverted' if inverted else ''}, not {wanted}")
        drivers = nets.drivers(net)
        if len(drivers) != 1:
            return f"its enable net {bit_label(net)} has {len(drivers)} drivers"
        instance = drivers[0][0]
        if instance is None or not (BUFFER_MASTER.match(instance.master) or INVERTER_MASTER.match(instance.master)):
            return f"its enable comes from {pin_label(drivers[0])}, not from {wanted}"
        inverted ^= bool(INVERTER_MASTER.match(instance.master))
        source = input_bit(instance, "A")
        if source is None:
            return f"cannot follow {instance.name}"
        net = nets.find(source)
    return "its enable chain is longer than 64 buffers"


def enable_sources(nets, group, bank):
    """Flops, ports and other sources within six gates before a bank's enable net, buffers and inverters aside"""
    enable_name = f"u_bank_port{bank}'s {group}_open"
    matches = {net for net in nets.names if net[0] != "const" and enable_of(nets, net) == (group, bank)}
    if len(matches) != 1:
        return None, f"{len(matches)} nets named as {enable_name}"
    sources = set()
    frontier = list(matches)
    for _ in range(6):
        following = []
        for net in frontier:
            if net[0] == "const":
                continue
            drivers = nets.drivers(net)
            if len(drivers) != 1:
                return None, f"{bit_label(net)} before {enable_name} has {len(drivers)} drivers"
            # Buffers and inverters that repair puts on the net count as no gate
            for _ in range(64):
                instance = drivers[0][0]
                if instance is None or not (BUFFER_MASTER.match(instance.master)
                                            or INVERTER_MASTER.match(instance.master)):
                    break
                source = input_bit(instance, "A")
                if source is None:
                    return None, f"cannot follow {instance.name} before {enable_name}"
                net = nets.find(source)
                if net[0] == "const":
                    break
                drivers = nets.drivers(net)
                if len(drivers) != 1:
                    return None, f"{bit_label(net)} before {enable_name} has {len(drivers)} drivers"
            else:
                return None, f"the buffers before {enable_name} are more than 64 deep"
            if net[0] == "const":
                continue
            instance, name, _, _ = drivers[0]
            if instance is None:
                sources.add(f"port {name}")
            elif FLOP_MASTER.match(instance.master):
                sources.add(f"flop {instance.name}")
            elif instance.master == "sf_bank" or instance.master.startswith("fakeram"):
                sources.add(f"macro {instance.name}/{name}")
            else:
                for pin, bits in instance.pins.items():
                    if nets.directions[(id(instance), pin)] == "input":
                        following += [nets.find(bit) for bit in bits]
        frontier = following
        if not frontier:
            return sources, None
    return None, f"the logic before {enable_name} is deeper than six gates, buffers and inverters aside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sf_tile")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    try:
        if not os.path.isfile(arguments.netlist):
            raise NetlistError(f"no netlist {arguments.netlist}")
        bank_ports = rtl_ports(os.path.join(project, "rtl", "bank", "sf_bank.sv"), "sf_bank")
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        nets = Nets(modules[arguments.top], lef_directions(arguments.lef_dir), bank_ports)
    except (NetlistError, OSError, ValueError) as error:
        print(f"clamp-trace: ERROR {error}")
        return 2

    misses = []
    clamps = {"status": 0, "data": 0}
    unloaded = []
    instances = {instance.name: instance for instance in nets.module.instances}
    outputs = [(name, width) for name, direction, width in bank_ports if direction == "output"]
    for bank in range(BANKS):
        instance = instances.get(f"u_bank{bank}")
        if instance is None or instance.master != "sf_bank":
            misses.append(f"no sf_bank instance u_bank{bank}")
            continue
        for name, width in outputs:
            group = "status" if name in STATUS_OUTPUTS else "data"
            bits = instance.pins.get(name, [])
            if len(bits) != width:
                misses.append(f"u_bank{bank}/{name} connects {len(bits)} bits, not {width}")
                continue
            for position, bit in enumerate(bits):
                label = f"u_bank{bank}/{name}" + (f"[{width - 1 - position}]" if width > 1 else "")
                net = nets.find(bit)
                if net[0] == "const":
                    misses.append(f"{label} is tied to a constant")
                    continue
                drivers = nets.drivers(net)
                if len(drivers) != 1:
                    misses.append(f"{label} has {len(drivers)} drivers on {bit_label(net)}")
                loads = nets.loads(net)
                if not loads:
                    unloaded.append(label)
                    continue
                if len(loads) > 1:
                    misses.append(f"{label} has {len(loads)} loads: {', '.join(pin_label(load) for load in loads[:4])}")
                    continue
                load = loads[0]
                clamp, pin = load[0], load[1]
                prefix = f"u_bank_port{bank}.u_clamp_{group}."
                if clamp is None or not AND_MASTER.match(clamp.master) or pin not in ("A", "B"):
                    misses.append(f"{label} reaches {pin_label(load)} without a clamp")
                    continue
                if not CLAMP_MASTER.match(clamp.master):
                    misses.append(f"{label} is clamped by {clamp.name}, a {clamp.master} and not one of the UPF's "
                                  f"AND2 clamp cells")
                    continue
                if not clamp.name.startswith(prefix):
                    misses.append(f"{label} is clamped by {clamp.name}, not by a clamp under {prefix}")
                    continue
                enable = input_bit(clamp, "B" if pin == "A" else "A")
                if enable is None:
                    misses.append(f"clamp {clamp.name} has no enable")
                    continue
                problem = trace_enable(nets, nets.find(enable), group, bank)
                if problem:
                    misses.append(f"{label}: clamp {clamp.name}: {problem}")
                    continue
                clamps[group] += 1

    # Each bank's enables are that bank's registers in the sequencer after the test-mode gate, and nothing else.
    enables = []
    for bank in range(BANKS):
        for group in ("status", "data"):
            sources, problem = enable_sources(nets, group, bank)
            if problem:
                misses.append(problem)
                continue
            register_name = f"u_power_seq.g_open[{bank}].u_{group}_open.u_reg"
            register = [source for source in sources if source == f"flop {register_name}"]
            expected = set(register) | {"port test_mode"}
            if len(register) != 1 or sources != expected:
                misses.append(f"u_bank_port{bank}'s {group}_open comes from {', '.join(sorted(sources))}, not from "
                              f"{register_name} and test_mode alone")
            enables.append(register_name)

    for text in misses[:30]:
        print(f"MISS  {text}")
    if len(misses) > 30:
        print(f"MISS  ... and {len(misses) - 30} more")
    total = sum(width for _, width in outputs) * BANKS
    note = f", {len(unloaded)} bits with no load (first {unloaded[0]})" if unloaded else ""
    if misses:
        print(f"clamp-trace: MISS {len(misses)} faults in {arguments.netlist} ({clamps['status']} status and "
              f"{clamps['data']} data clamps traced of {total} bank output bits{note})")
        return 1
    print(f"clamp-trace: PASS {total} bank output bits of {BANKS} banks in {arguments.netlist}: "
          f"{clamps['status']} reach the tile only through their bank's status clamp and {clamps['data']} "
          f"through its data clamp, each clamp enabled by its own bank's status_open or data_open, each of "
          f"those from its register and test_mode alone ({len(enables)} registers, "
          f"u_power_seq.g_open[0..3].u_status_open and u_data_open){note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
