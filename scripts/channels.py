#!/usr/bin/env python3

import argparse
import os
import shutil
import sys

NAME = "channels"
ODB = "build/flow/attn_tile/results/asap7/attn_tile/eco2/6_final.odb"
BAD_CASE = "tests/cases/channels_bad"
CHANNEL_UM = 12.0
PARTITIONS = ("u_part_sw", "u_part_nw", "u_part_se", "u_part_ne")


class CannotRun(Exception):
    pass


def load_odb(path):
    import odb

    if not os.path.isfile(path):
        raise CannotRun("missing database " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun("no block in " + path)
    return db.getChip().getBlock()


def load_def(folder):
    import odb

    tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
    if not os.path.isfile(tech):
        raise CannotRun("the ASAP7 technology LEF is not under $FLOW_HOME/platforms/asap7/lef")
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech)
    odb.read_lef(db, os.path.join(folder, "attn_part.lef"))
    chip = odb.read_def(db.getTech(), os.path.join(folder, "attn_tile.def"))
    if chip is None:
        raise CannotRun("the DEF of " + folder + " was not read")
    return chip.getBlock()


def measure(block):
    """Prints the gaps and returns the list of missed targets."""
    scale = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "attn_part":
            continue
        if not inst.isPlaced():
            raise CannotRun(inst.getName() + " is not placed")
        box = inst.getBBox()
        boxes[inst.getName()] = [value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    if sorted(boxes) != sorted(PARTITIONS):
        raise CannotRun("expected the partitions {}, found {}".format(", ".join(PARTITIONS), ", ".join(sorted(boxes)) or "none"))
    die = block.getDieArea()
    die = [value / scale for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]

    for name in PARTITIONS:
        print("{} at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(name, *boxes[name]))
    channels = {
        "west channel, u_part_sw to u_part_nw": boxes["u_part_nw"][1] - boxes["u_part_sw"][3],
        "east channel, u_part_se to u_part_ne": boxes["u_part_ne"][1] - boxes["u_part_se"][3],
    }
    spine = {
        "spine, south row": boxes["u_part_se"][0] - boxes["u_part_sw"][2],
        "spine, north row": boxes["u_part_ne"][0] - boxes["u_part_nw"][2],
    }
    margins = {
        "west margin": min(boxes["u_part_sw"][0], boxes["u_part_nw"][0]) - die[0],
        "south margin": min(boxes["u_part_sw"][1], boxes["u_part_se"][1]) - die[1],
        "east margin": die[2] - max(boxes["u_part_se"][2], boxes["u_part_ne"][2]),
        "north margin": die[3] - max(boxes["u_part_nw"][3], boxes["u_part_ne"][3]),
    }
    for name, width in channels.items():
        print("{}: {:.3f} um (at most {:.0f})".format(name, width, CHANNEL_UM))
    for name, width in list(spine.items()) + list(margins.items()):
        print("{}: {:.3f} um".format(name, width))

    # a negative gap is an overlap, which no channel may have either
    missed = ["{} {:.3f} um".format(name, width) for name, width in channels.items() if not 0.0 <= width <= CHANNEL_UM + 1e-6]
    missed += ["{} {:.3f} um".format(name, width) for name, width in spine.items() if width < 0.0]
    return missed


def self_test():
    # the bad tile leaves 20 um between the west partitions, so only the west channel may fail
    try:
        missed = measure(load_def(BAD_CASE))
    except CannotRun as error:
        print("FAIL {} --self-test: the bad case did not run ({})".format(NAME, error))
        return 1
    if len(missed) != 1 or not missed[0].startswith("west channel"):
        print("FAIL {} --self-test: expected the west channel alone, got {}".format(NAME, ", ".join(missed) or "none"))
        return 1
    print("PASS {} --self-test: the bad case failed on {}".format(NAME, missed[0]))
    return 0


def main():
    # plain python has no database reader, so run again inside openroad
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL {}: no openroad to read the database".format(NAME))
            return 1
        os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=ODB, help="routed tile database")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        print("database " + args.odb)
        missed = measure(load_odb(args.odb))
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
