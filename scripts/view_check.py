#!/usr/bin/env python3
"""Reads back a level's hand-off views: its LEF and its Liberty at the slow,
typical and fast corners.

Each Liberty must name the same signal pins, with the same directions, as
the LEF, and every corner must have its own delays: for each arc from the
clock to an output (rising_edge) and for the clock tree latency, the first
table entry grows from fast to typical to slow. A view written with several
corners loaded carries the slow corner's clock-to-output at the fast corner,
which this finds.

    view_check.py --level attn_part --dir RESULTS_DIR
    view_check.py --self-test
"""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CORNERS = ("fast", "typ", "slow")


class ViewError(Exception):
    pass


def lef_pins(path):
    """Signal pins of the level's macro with their directions, and its
    supply pins."""
    pins = {}
    supplies = set()
    name = direction = use = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
            if direction is None:
                raise ViewError(f"{path}: pin {name} has no direction")
            if use in ("POWER", "GROUND"):
                supplies.add(name)
            else:
                pins[name] = direction
            name = None
    if not pins:
        raise ViewError(f"{path}: no signal pin found")
    return pins, supplies


GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTR = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')


def liberty_view(path):
    """Pins with directions, the first entry of each rising_edge cell_rise
    table by output pin, and the clock tree latencies."""
    pins = {}
    arcs = {}
    tree = {}
    stack = []          # (group, name)
    timing = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
            if group.group(1) == "timing":
                timing = {}
            continue
        if re.match(r"^\s*\}", line):
            if not stack:
                raise ViewError(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        kinds = [kind for kind, _ in stack]
        pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
        attr = ATTR.match(line)
        if attr and pin and kinds[-1] == "pin" and attr.group(1) == "direction":
            pins[pin] = attr.group(2).strip()
        if attr and kinds and kinds[-1] == "timing":
            timing[attr.group(1)] = attr.group(2).strip()
        values = VALUES.search(line)
        if values and pin and len(kinds) >= 2 and kinds[-2] == "timing":
            first = float(values.group(1).split(",")[0])
            table = kinds[-1]
            kind = timing.get("timing_type")
            if kind == "rising_edge" and table == "cell_rise":
                arcs[pin] = first
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table == "cell_rise":
                tree[(pin, kind)] = first
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    if not pins:
        raise ViewError(f"{path}: no pin found")
    return pins, arcs, tree


def check(level, folder):
    folder = Path(folder)
    lef, supplies = lef_pins(folder / f"{level}.lef")
    views = {corner: liberty_view(folder / f"{level}_{corner}.lib") for corner in CORNERS}
    faults = []
    notes = set()
    for corner, (pins, arcs, tree) in views.items():
        missing = sorted(set(lef) - set(pins))
        # write_timing_model keeps the netlist's supply ports as inputs
        listed = sorted(set(pins) & supplies)
        if listed:
            notes.add(f"the LEF's supply pins {', '.join(listed)} stand in the Liberty as {pins[listed[0]]} pins")
        extra = sorted(set(pins) - set(lef) - supplies)
        if missing:
            faults.append(f"{corner}: {len(missing)} LEF pins missing, first {missing[0]}")
        if extra:
            faults.append(f"{corner}: {len(extra)} pins not in the LEF, first {extra[0]}")
        turned = sorted(name for name in set(pins) & set(lef) if pins[name] != lef[name])
        if turned:
            faults.append(f"{corner}: {len(turned)} pins with another direction than in the LEF, first {turned[0]}")
        if not arcs:
            faults.append(f"{corner}: no clock-to-output arc")
        if not tree:
            faults.append(f"{corner}: no clock tree latency")
    fast, typ, slow = (views[corner] for corner in CORNERS)
    unordered = []
    for name in sorted(set(fast[1]) | set(typ[1]) | set(slow[1])):
        values = [view[1].get(name) for view in (fast, typ, slow)]
        if None in values:
            faults.append(f"clock-to-output of {name} missing at a corner")
        elif not values[0] < values[1] < values[2]:
            unordered.append((name, values))
    for key in sorted(set(fast[2]) | set(typ[2]) | set(slow[2])):
        values = [view[2].get(key) for view in (fast, typ, slow)]
        if None in values:
            faults.append(f"{key[1]} of {key[0]} missing at a corner")
        elif not values[0] < values[1] < values[2]:
            unordered.append((f"{key[0]} {key[1]}", values))
    if unordered:
        name, values = unordered[0]
        faults.append(f"{len(unordered)} arcs not ordered fast < typical < slow, first {name}: "
                      + ", ".join(f"{value:.1f}" for value in values) + " ps")
    arcs = len(slow[1])
    ratio = sorted(fast[1][name] / slow[1][name] for name in slow[1] if name in fast[1] and slow[1][name] > 0)
    median = ratio[len(ratio) // 2] if ratio else float("nan")
    summary = (f"{level}: {len(lef)} signal pins, {arcs} clock-to-output arcs; "
               f"fast/slow clock-to-output median {median:.2f}")
    if notes:
        summary += "; note: " + "; ".join(sorted(notes))
    return faults, summary


def self_test(level, folder):
    """A fast view that is a copy of the slow one, and a view with a pin
    dropped, must both fail."""
    good, _ = check(level, folder)
    if good:
        raise ViewError("self-test needs views that pass: " + good[0])
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
            shutil.copy(Path(folder) / name, scratch / name)
        shutil.copy(scratch / f"{level}_slow.lib", scratch / f"{level}_fast.lib")
        faults, _ = check(level, scratch)
        if not any("not ordered" in fault for fault in faults):
            raise ViewError("self-test: a slow view copied as the fast one was not found")
        shutil.copy(Path(folder) / f"{level}_fast.lib", scratch / f"{level}_fast.lib")
        text = (scratch / f"{level}_typ.lib").read_text()
        first = re.search(r'pin\s*\(\s*"?[^")]*"?\s*\)\s*\{', text)
        depth, end = 0, first.end() - 1
        for index in range(first.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                end = index + 1
                break
        (scratch / f"{level}_typ.lib").write_text(text[:first.start()] + text[end:])
        faults, _ = check(level, scratch)
        if not any("LEF pins missing" in fault for fault in faults):
            raise ViewError("self-test: a pin dropped from the typical view was not found")
    print(f"VIEWS SELF-TEST PASS {level}: a slow view as the fast one and a dropped pin both fail")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder with LEVEL.lef and LEVEL_{fast,typ,slow}.lib")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test(args.level, args.dir)
            return 0
        faults, summary = check(args.level, args.dir)
    except (OSError, ViewError, ValueError) as error:
        print(f"VIEWS FAIL {args.level}: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    print(f"VIEWS {'FAIL' if faults else 'PASS'} {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
