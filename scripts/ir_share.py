#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

NAME = "ir_share"
BAD_CASE = "tests/cases/ir_share_bad"
RAILS = ("VDD", "VSS")
TOTAL_PCT = 2.5
# the tile's own grid down to the partition pins, and the partition's grid below them
SHARES = {"attn_tile": 2.0, "attn_part": 0.5}
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


class CannotRun(Exception):
    pass


def read_drops(folder, level):
    """{rail: drop in percent} from the ir check of a sign-off report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CannotRun("missing report " + path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise CannotRun("{} is not JSON ({})".format(path, error))
    if report.get("name") != level:
        raise CannotRun("{} is the report of {}, not {}".format(path, report.get("name"), level))
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CannotRun("{} holds no ir check, so it did not run".format(path))
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        if item.get("status") == "error":
            raise CannotRun("{} could not measure {}: {}".format(level, match.group(1), item.get("text")))
        figure = DROP.match(item.get("text", ""))
        if not figure:
            raise CannotRun("unparsed ir item of {}: {}".format(level, item.get("text")))
        drops[match.group(1)] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun("{} has no drop for {}".format(path, ", ".join(missing)))
    return drops


def measure(part_folder, tile_folder):
    """Prints the drops and returns the list of missed targets."""
    drops = {"attn_part": read_drops(part_folder, "attn_part"), "attn_tile": read_drops(tile_folder, "attn_tile")}
    missed = []
    for level, share in SHARES.items():
        for rail in RAILS:
            value = drops[level][rail]
            print("{} {}: {:.3f}% (share {:.1f}%)".format(level, rail, value, share))
            if value > share:
                missed.append("{} {} {:.3f}% over {:.1f}%".format(level, rail, value, share))
    for rail in RAILS:
        total = drops["attn_tile"][rail] + drops["attn_part"][rail]
        print("{} through both levels: {:.3f}% (at most {:.1f}%)".format(rail, total, TOTAL_PCT))
        if total > TOTAL_PCT:
            missed.append("{} total {:.3f}% over {:.1f}%".format(rail, total, TOTAL_PCT))
    return missed


def self_test():
    # the bad partition drops 0.8% on VSS, over its share, while the tile and the sums stay within theirs
    try:
        missed = measure(os.path.join(BAD_CASE, "attn_part"), os.path.join(BAD_CASE, "attn_tile"))
    except CannotRun as error:
        print("FAIL {} --self-test: the bad case did not run ({})".format(NAME, error))
        return 1
    if missed != ["attn_part VSS 0.800% over 0.5%"]:
        print("FAIL {} --self-test: expected the partition's VSS alone, got {}".format(NAME, ", ".join(missed) or "none"))
        return 1
    print("PASS {} --self-test: the bad case failed on {}".format(NAME, missed[0]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/attn_part", help="sign-off folder of the partition")
    parser.add_argument("--tile", default="build/signoff/attn_tile", help="sign-off folder of the tile")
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
