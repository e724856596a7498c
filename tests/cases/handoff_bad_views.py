#!/usr/bin/env python3
"""Bad hand-off views for the hand-off check: one fault in a copy of a level's LEF and Liberty files.

    handoff_bad_views.py VIEWS_DIR LEVEL FAULT BAD_DIR

Faults: liberty_pin (one pin group taken out of every Liberty file), lef_pin (one pin's shapes
moved 5 um into the block, off its edge), liberty_supply (every Liberty file as write_timing_model
leaves it, with its supplies as plain input pins and no related supplies), liberty_early (every
clock-to-output arc with its late table alone). The pin is the first single-bit port of PINS below."""

import pathlib
import re
import shutil
import sys

PINS = {"sf_bank": "msg_valid", "sf_tile": "mesh0_valid"}

views, level, fault, bad = sys.argv[1:5]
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
else:
    sys.exit(f"unknown fault {fault}")
print(f"{fault}: {pin if fault in ('liberty_pin', 'lef_pin') else 'every Liberty file'} in {bad}")
