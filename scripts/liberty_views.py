#!/usr/bin/env python3
"""Liberty view of a level from write_timing_model's file and the figures that flow/common/abstract.tcl
measured in the same session.

    liberty_views.py MODEL_LIB FIGURES OUT_LIB

The view gets pg_pin groups and each signal pin its related supplies, and the setup and hold margins found
with the level's derates. Its delays stay for the user's global derate to act on, each clock-to-output arc
moved by whatever derate the level adds beyond that, and beside it a second arc with the early arrival. The
load dependence of every clock-to-output arc is split between the driving cell and the wire to the port, as
measured with and without the constraints' load."""

import re
import sys

model_path, figures_path, out_path = sys.argv[1:4]

# a margin of the model and the one found again without derates must agree (ps)
MARGIN_TOLERANCE = 0.05
# the model's arc at the pin's own capacitance and the arrival measured without load must agree (ps)
ARRIVAL_TOLERANCE = 0.5


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []
        self.tail = ""

    def kind_and_name(self):
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', self.head)
        return (match.group(1), match.group(2)) if match else (None, None)

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf'\s*{key}\s*:\s*"?([^";]*)"?\s*;', item)
                if match:
                    return match.group(1).strip()
        return None

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.tail)
        return out


def parse(text):
    root = Group("")
    stack = [root]
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            stack[-1].tail = line
            stack.pop()
        elif stripped:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"{model_path}: unbalanced braces")
    return root


def fail(text):
    sys.exit(f"liberty_views.py: {text}")


# figures
supplies = {}
related = {}
margins = {}
nominals = {}
outputs = {}
drivers = {}
loaded = {}
derates = {"early": 1.0, "late": 1.0}
with open(figures_path) as channel:
    for line in channel:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "supply":
            supplies[fields[1]] = fields[2]
        elif fields[0] == "related":
            related[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "margin":
            margins[tuple(fields[1:6])] = float(fields[6])
        elif fields[0] == "nominal":
            nominals[tuple(fields[1:6])] = float(fields[6])
        elif fields[0] == "output":
            outputs[tuple(fields[1:5])] = tuple(float(field) for field in fields[5:9])
        elif fields[0] == "driver":
            drivers[tuple(fields[1:5])] = tuple(float(field) for field in fields[5:7])
        elif fields[0] == "loaded":
            loaded[tuple(fields[1:5])] = tuple(float(field) for field in fields[5:10])
        elif fields[0] == "derate":
            derates[fields[1]] = float(fields[2])
if not supplies or not related:
    fail(f"no supply figures in {figures_path}")

root = parse(open(model_path).read())
library = root.items[0]
cell = next(item for item in library.items if isinstance(item, Group) and item.kind_and_name()[0] == "cell")

# supply voltages of the corner
nominal_voltage = library.attribute("nom_voltage")
if nominal_voltage is None:
    fail(f"{model_path} has no nom_voltage")
position = next(index for index, item in enumerate(library.items)
                if isinstance(item, str) and "nom_voltage" in item)
for offset, (supply, kind) in enumerate(sorted(supplies.items())):
    voltage = nominal_voltage if kind == "power" else "0.0"
    library.items.insert(position + 1 + offset, f"  voltage_map ({supply}, {voltage});")
for index, item in enumerate(library.items):
    if isinstance(item, str) and re.match(r"\s*comment\s*:", item):
        library.items[index] = '  comment : "delays to take the level\'s global derate, setup and hold margins with every derate";'

used_margins = set()
used_outputs = set()
compared = set()
late_shifts = []
wire_steps = []
driver_shares = []
anchor_errors = []


def constraint_values(timing, pin, clock, edge, check):
    for table in timing.items:
        if not isinstance(table, Group):
            continue
        kind = table.kind_and_name()[0]
        input_rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(kind)
        if input_rf is None:
            continue
        key = (pin, clock, edge, check, input_rf)
        if key not in margins:
            fail(f"no margin for {' '.join(key)}")
        used_margins.add(key)
        for index, line in enumerate(table.items):
            match = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);)', line) if isinstance(line, str) else None
            if match:
                if key in nominals and abs(float(match.group(2)) - nominals[key]) > MARGIN_TOLERANCE:
                    fail(f"{' '.join(key)} is {match.group(2)} in the model and {nominals[key]:.5f} measured")
                compared.add(key)
                table.items[index] = f"{match.group(1)}{margins[key]:.5f}{match.group(3)}"


def interpolate(loads, values, load):
    """Table value at a load, interpolated or extrapolated linearly as a timer does."""
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def clock_to_output(timing, pin, capacitance, clock, edge):
    """Both arcs of one clock-to-output group. The model's tables hold the late arrival at the port without load
    or derate, and charge any further load to the driving cell as if it sat on the driver's pin. Behind a long
    wire the driver sees little of that load, and the wire's own delay grows with it instead. The tables keep
    the arrival without load, take the driver's share of the model's slope and add the wire's growth, both
    measured at the constraints' load. They then move by what the level's derates add beyond the global one
    that a user applies (the SRAMs' extra 5%), and a copy moves to the early arrival in the same way."""
    early_timing = parse("\n".join(timing.lines())).items[0]
    for group, early_late in ((timing, "late"), (early_timing, "early")):
        side = 0 if early_late == "early" else 1
        for table in group.items:
            if not isinstance(table, Group):
                continue
            output_rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind_and_name()[0])
            if output_rf is None:
                continue
            key = (pin, clock, edge, output_rf)
            if key not in outputs:
                fail(f"no clock-to-output arrival for {' '.join(key)}")
            used_outputs.add(key)
            factor = derates[early_late]
            if not drivers:
                # placed views: the model's tables, moved by the derate beyond the user's global one
                early_derated, late_derated, early, late = outputs[key]
                shift = (early_derated if early_late == "early" else late_derated) / factor - late
                if early_late == "late":
                    late_shifts.append(shift)
                for index, line in enumerate(table.items):
                    match = re.match(r'(\s*values\(")([^"]*)("\);)', line) if isinstance(line, str) else None
                    if match:
                        values = [float(value) + shift for value in match.group(2).split(",")]
                        table.items[index] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                continue
            for figures, kind in ((drivers, "driver arrival"), (loaded, "arrival with load")):
                if key not in figures:
                    fail(f"no {kind} for {' '.join(key)}")
            port_bare = outputs[key][side] / factor
            driver_bare = drivers[key][side] / factor
            load = loaded[key][0]
            driver_loaded = loaded[key][1 + side] / factor
            port_loaded = loaded[key][3 + side] / factor
            if load <= 0:
                fail(f"no constraints' load on {pin}")

            axis = next((line for line in table.items if isinstance(line, str) and "index_1" in line), None)
            if axis is None:
                fail(f"{pin} {output_rf} from {clock} has no load axis")
            loads = [float(value) for value in re.search(r'"([^"]*)"', axis).group(1).split(",")]
            position, line = next((index, line) for index, line in enumerate(table.items)
                                  if isinstance(line, str) and re.match(r"\s*values\(", line))
            match = re.match(r'(\s*values\(")([^"]*)("\);)', line)
            values = [float(value) for value in match.group(2).split(",")]
            anchor = interpolate(loads, values, capacitance)
            model_step = interpolate(loads, values, capacitance + load) - anchor
            if model_step <= 0:
                fail(f"{pin} {output_rf} from {clock} does not grow with load in the model")
            if early_late == "late":
                nominal = outputs[key][3]
                anchor_errors.append(anchor - nominal)
                if abs(anchor - nominal) > ARRIVAL_TOLERANCE:
                    fail(f"{' '.join(key)} is {anchor:.5f} in the model at {capacitance} fF and {nominal:.5f} measured")
                late_shifts.append(port_bare - outputs[key][3])
            share = (driver_loaded - driver_bare) / model_step
            wire_step = (port_loaded - driver_loaded) - (port_bare - driver_bare)
            if early_late == "late":
                driver_shares.append(share)
                wire_steps.append((wire_step, pin))
            moved = [port_bare + share * (value - anchor) + wire_step * (cap - capacitance) / load
                     for cap, value in zip(loads, values)]
            table.items[position] = match.group(1) + ",".join(f"{value:.5f}" for value in moved) + match.group(3)

    # OpenSTA keeps one of two timing groups that join the same pins in the same role, unless their
    # sdf_cond differ. The label keeps both, and no SDF file names it.
    position = next(index for index, item in enumerate(early_timing.items)
                    if isinstance(item, str) and "timing_type" in item)
    line = early_timing.items[position]
    early_timing.items.insert(position + 1, f'{line[:len(line) - len(line.lstrip())]}sdf_cond : "early";')
    return early_timing


def signal_pin(group):
    pin = group.kind_and_name()[1]
    if pin not in related:
        fail(f"no supply figure for pin {pin}")
    power, ground = related[pin]
    items = []
    seen = set()
    for item in group.items:
        if isinstance(item, str):
            items.append(item)
            if re.match(r"\s*direction\s*:", item):
                indent = item[:len(item) - len(item.lstrip())]
                items.append(f'{indent}related_power_pin : "{power}";')
                items.append(f'{indent}related_ground_pin : "{ground}";')
            continue
        if item.kind_and_name()[0] != "timing":
            items.append(item)
            continue
        text = "\n".join(item.lines())
        if text in seen:
            continue
        seen.add(text)
        items.append(item)
        timing_type = item.attribute("timing_type")
        clock = item.attribute("related_pin")
        match = re.match(r"(setup|hold)_(rising|falling)$", timing_type or "")
        if match:
            constraint_values(item, pin, clock, {"rising": "rise", "falling": "fall"}[match.group(2)], match.group(1))
        elif timing_type in ("rising_edge", "falling_edge"):
            edge = {"rising_edge": "rise", "falling_edge": "fall"}[timing_type]
            items.append(clock_to_output(item, pin, float(group.attribute("capacitance")), clock, edge))
    group.items = items


def supply_pin(group):
    pin = group.kind_and_name()[1]
    indent = group.head[:len(group.head) - len(group.head.lstrip())]
    replacement = Group(f'{indent}pg_pin("{pin}") {{')
    replacement.items = [f'{indent}  voltage_name : "{pin}";',
                         f'{indent}  pg_type : primary_{supplies[pin]};']
    replacement.tail = f"{indent}}}"
    return replacement


def walk(group):
    for index, item in enumerate(group.items):
        if not isinstance(item, Group):
            continue
        kind, name = item.kind_and_name()
        if kind == "pin" and name in supplies:
            group.items[index] = supply_pin(item)
        elif kind == "pin":
            signal_pin(item)
        elif kind == "bus":
            walk(item)


walk(cell)
declared = {item.kind_and_name()[1] for item in cell.items if isinstance(item, Group) and item.kind_and_name()[0] == "pg_pin"}
if declared != set(supplies):
    fail(f"supply pins {sorted(set(supplies) - declared)} are not pins of the model")
if not nominals or set(nominals) - compared:
    fail(f"{len(set(nominals) - compared)} of {len(nominals)} margins without derate have no check arc in the model")
for key in sorted(set(margins) - used_margins):
    fail(f"margin {' '.join(key)} has no check arc in the model")
for key in sorted((set(outputs) | set(drivers) | set(loaded)) - used_outputs):
    fail(f"arrival {' '.join(key)} has no clock-to-output arc in the model")

with open(out_path, "w") as channel:
    channel.write("\n".join(library.lines()) + "\n")
if late_shifts and not wire_steps:
    print(f"liberty_views.py: {out_path}: late clock-to-output tables moved by {min(late_shifts):+.1f} to "
          f"{max(late_shifts):+.1f} ps for the derates beyond the global one; the model's slope kept (placed view)")
elif late_shifts:
    largest, largest_pin = max(wire_steps)
    print(f"liberty_views.py: {out_path}: late clock-to-output tables moved by {min(late_shifts):+.1f} to "
          f"{max(late_shifts):+.1f} ps for the derates beyond the global one; the model's arcs at their pin "
          f"capacitance within {max(abs(error) for error in anchor_errors):.2f} ps of the measured arrivals; "
          f"driver share of the load {min(driver_shares):.2f} to {max(driver_shares):.2f}; wire growth at the "
          f"constraints' load up to {largest:+.1f} ps at {largest_pin}")
