#!/usr/bin/env python3
"""Bad hand-off views for the hand-off check: one fault in a copy of a level's LEF and Liberty files.

    handoff_bad_views.py VIEWS_DIR LEVEL FAULT BAD_DIR [MODEL_DIR]

Faults: liberty_pin (one pin group taken out of every Liberty file), lef_pin (one pin's shapes
moved 5 um into the block, off its edge), liberty_supply (every Liberty file as write_timing_model
leaves it, with its supplies as plain input pins and no related supplies), liberty_early (every
clock-to-output arc with its late table alone), liberty_wire (every clock-to-output table with the
load dependence of write_timing_model's file in MODEL_DIR, so without the wire to the port, and
the same arrival at the pin's own capacitance). The pin is the first single-bit port of PINS below."""

import pathlib
import re
import shutil
import sys

PINS = {"sf_bank": "msg_valid", "sf_tile": "mesh0_valid"}

views, level, fault, bad = sys.argv[1:5]
model = pathlib.Path(sys.argv[5]) if len(sys.argv) > 5 else None
views = pathlib.Path(views)
bad = pathlib.Path(bad)
pin = PINS[level]
lef = views / f"{level}.lef"
libs = sorted(views.glob(f"{level}_*.lib"))
if not lef.exists() or not libs:
    sys.exit(f"no {level}.lef or Liberty files in {views}")

if bad.exists():
    shutil.rmtree(bad)
bad.mkdir(parents=True)


def without_pin(text):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the Liberty")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    sys.exit(f"pin {pin} has no closing brace")


def moved_pin(text):
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
    if not block:
        sys.exit(f"no pin {pin} in the LEF")

    def move(match):
        left, bottom, right, top = (float(value) for value in match.groups())
        dx = dy = 0.0
        if left == 0.0:
            dx = 5.0
        elif abs(right - width) < 1e-6:
            dx = -5.0
        elif bottom == 0.0:
            dy = 5.0
        elif abs(top - height) < 1e-6:
            dy = -5.0
        else:
            sys.exit(f"pin {pin} is not on the outline")
        return "RECT  %.3f %.3f %.3f %.3f ;" % (left + dx, bottom + dy, right + dx, top + dy)

    moved = re.sub(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", move, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def without_supplies(text):
    text = re.sub(r'pg_pin\("([^"]+)"\) \{\n(\s*)voltage_name : "[^"]*";\n\s*pg_type : \w+;\n',
                  r'pin("\1") {\n\2direction : input;\n\2capacitance : 0.0000;\n', text)
    return re.sub(r"\n\s*(voltage_map \(.*\);|related_(power|ground)_pin : .*;)(?=\n)", "", text)


def late_arcs_only(text):
    out = []
    skip_depth = None
    depth = 0
    seen = set()
    lines = text.split("\n")
    for index, line in enumerate(lines):
        stripped = line.strip()
        if skip_depth is None and re.match(r'pin\(".*"\) \{$', stripped):
            seen = set()
        if skip_depth is None and stripped == "timing() {":
            related = re.search(r'related_pin : "([^"]*)"', lines[index + 1])
            kind = re.search(r"timing_type : (\w+);", lines[index + 2])
            if related and kind and kind.group(1) in ("rising_edge", "falling_edge"):
                key = (related.group(1), kind.group(1))
                if key in seen:
                    skip_depth = depth
                seen.add(key)
        if stripped.endswith("{"):
            depth += 1
        elif stripped == "}":
            depth -= 1
            if skip_depth is not None and depth == skip_depth:
                skip_depth = None
                continue
        if skip_depth is None:
            out.append(line)
    return "\n".join(out)


def clock_to_output_tables(text):
    """Position, load axis and values of every clock-to-output table, by pin, clock, role and table."""
    tables = {}
    capacitances = {}
    pin_name = clock = role = None
    lines = text.split("\n")
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("(.*)"\) \{$', stripped)
        if match:
            pin_name = match.group(1)
        match = re.match(r"capacitance : ([-0-9.eE+]+);", stripped)
        if match and pin_name:
            capacitances[pin_name] = float(match.group(1))
        if stripped == "timing() {":
            clock = role = None
        match = re.match(r'related_pin : "([^"]*)";', stripped)
        if match:
            clock = match.group(1)
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            role = match.group(1)
        if stripped == 'sdf_cond : "early";':
            role += " early"
        match = re.match(r"(cell_rise|cell_fall)\(", stripped)
        if match and role and role.split()[0] in ("rising_edge", "falling_edge"):
            axis = re.search(r'"([^"]*)"', lines[index + 1]).group(1)
            values = re.search(r'"([^"]*)"', lines[index + 2]).group(1)
            key = (pin_name, clock, role, match.group(1))
            tables.setdefault(key, (index + 2, [float(value) for value in axis.split(",")],
                                    [float(value) for value in values.split(",")]))
    return lines, tables, capacitances


def interpolate(loads, values, load):
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def lumped_arcs(text, model_text):
    lines, tables, capacitances = clock_to_output_tables(text)
    model_tables = clock_to_output_tables(model_text)[1]
    for (pin_name, clock, role, kind), (position, loads, values) in tables.items():
        model_key = (pin_name, clock, role.split()[0], kind)
        if model_key not in model_tables:
            sys.exit(f"no {kind} of {pin_name} from {clock} in the model")
        model_loads, model_values = model_tables[model_key][1:]
        capacitance = capacitances[pin_name]
        offset = interpolate(loads, values, capacitance) - interpolate(model_loads, model_values, capacitance)
        lumped = ",".join(f"{interpolate(model_loads, model_values, load) + offset:.5f}" for load in loads)
        lines[position] = re.sub(r'"[^"]*"', f'"{lumped}"', lines[position], count=1)
    return "\n".join(lines)


if fault == "liberty_pin":
    shutil.copy(lef, bad / lef.name)
    for lib in libs:
        (bad / lib.name).write_text(without_pin(lib.read_text()))
elif fault == "lef_pin":
    (bad / lef.name).write_text(moved_pin(lef.read_text()))
    for lib in libs:
        shutil.copy(lib, bad / lib.name)
elif fault in ("liberty_supply", "liberty_early"):
    change = without_supplies if fault == "liberty_supply" else late_arcs_only
    shutil.copy(lef, bad / lef.name)
    for lib in libs:
        text = lib.read_text()
        changed = change(text)
        if changed == text:
            sys.exit(f"{fault}: nothing to change in {lib}")
        (bad / lib.name).write_text(changed)
elif fault == "liberty_wire":
    if model is None:
        sys.exit("liberty_wire needs the folder of write_timing_model's files")
    shutil.copy(lef, bad / lef.name)
    for lib in libs:
        model_lib = model / lib.name
        if not model_lib.exists():
            sys.exit(f"no {model_lib}")
        text = lib.read_text()
        changed = lumped_arcs(text, model_lib.read_text())
        if changed == text:
            sys.exit(f"{fault}: nothing to change in {lib}")
        (bad / lib.name).write_text(changed)
else:
    sys.exit(f"unknown fault {fault}")
print(f"{fault}: {pin if fault in ('liberty_pin', 'lef_pin') else 'every Liberty file'} in {bad}")
