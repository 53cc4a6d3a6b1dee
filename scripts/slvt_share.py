#!/usr/bin/env python3

import argparse
import os
import re
import sys

NAME = "slvt_share"
PART_NETLIST = "build/signoff/attn_part/layout/final.v"
TILE_NETLIST = "build/signoff/attn_tile/layout/final.v"
BAD_CASE = "tests/cases/slvt_share_bad"
LIMIT_PCT = 35.0
COPIES = 4
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
MACROS = ("fakeram_256x64", "attn_part")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class CannotRun(Exception):
    pass


def count_cells(path):
    """{flavor or macro: count} of the instances in a netlist written by write_verilog."""
    if not os.path.isfile(path):
        raise CannotRun("missing netlist " + path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    counts = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun("unparsed statement in {}: {}".format(path, statement[:80]))
        master = match.group(1)
        kind = KIT_CELL.search(master)
        if kind:
            key = FLAVORS[kind.group(1)]
        elif master in MACROS:
            key = master
        else:
            raise CannotRun("{} has an instance of {}, which is neither an ASAP7 cell nor a known macro".format(path, master))
        counts[key] = counts.get(key, 0) + 1
    if modules != 1:
        raise CannotRun("{} holds {} modules, where a flat netlist holds one".format(path, modules))
    return counts


def share(counts):
    cells = sum(counts.get(flavor, 0) for flavor in FLAVORS.values())
    if cells == 0:
        raise CannotRun("no ASAP7 cells were counted")
    return cells, 100.0 * counts.get("SLVT", 0) / cells


def report(level, counts):
    cells, slvt = share(counts)
    flavors = ", ".join("{} {}".format(flavor, counts.get(flavor, 0)) for flavor in FLAVORS.values())
    print("{}: {} cells ({}), SLVT {:.1f}% (at most {:.0f}%)".format(level, cells, flavors, slvt, LIMIT_PCT))
    return [] if slvt <= LIMIT_PCT else ["{} SLVT {:.1f}%".format(level, slvt)]


def measure(part_path, tile_path):
    """Prints the counts and returns the list of missed targets."""
    part = count_cells(part_path)
    tile = count_cells(tile_path)
    if tile.get("attn_part", 0) != COPIES:
        raise CannotRun("{} places {} partitions, not {}".format(tile_path, tile.get("attn_part", 0), COPIES))
    missed = report("attn_part", part)
    missed += report("attn_tile alone", tile)
    overall = {flavor: tile.get(flavor, 0) + COPIES * part.get(flavor, 0) for flavor in FLAVORS.values()}
    missed += report("attn_tile with {} partitions".format(COPIES), overall)
    return missed


def self_test():
    # half of the bad partition is SLVT, so the partition and the whole tile must fail and the spine pass
    expected = ["attn_part", "attn_tile with"]
    try:
        missed = measure(os.path.join(BAD_CASE, "attn_part.v"), os.path.join(BAD_CASE, "attn_tile.v"))
    except CannotRun as error:
        print("FAIL {} --self-test: the bad case did not run ({})".format(NAME, error))
        return 1
    if len(missed) != len(expected) or not all(item.startswith(word) for item, word in zip(missed, expected)):
        print("FAIL {} --self-test: expected misses of the partition and the whole tile, got {}".format(NAME, ", ".join(missed) or "none"))
        return 1
    print("PASS {} --self-test: the bad case failed on {}".format(NAME, ", ".join(missed)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default=PART_NETLIST, help="final netlist of the partition")
    parser.add_argument("--tile", default=TILE_NETLIST, help="final netlist of the tile")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        missed = measure(args.part, args.tile)
    except CannotRun as error:
        print("FAIL {}: {}".format(NAME, error))
        return 1
    if missed:
        print("FAIL {}: {}".format(NAME, ", ".join(missed)))
        return 1
    print("PASS " + NAME)
    return 0


if __name__ == "__main__":
    sys.exit(main())
