#!/usr/bin/env python3

import argparse
import glob
import os
import shutil
import sys

NAME = "part_outline_check"
ODB = "build/flow/attn_part/results/asap7/attn_part/base/6_final.odb"
BAD_CASE = "tests/cases/part_outline_check_bad"
# the target is 53%, and the routed partition passes within this band
UTILIZATION_PCT = (50.0, 56.0)
ASPECT = (1.5, 1.7)
FILL_PREFIXES = ("FILLER", "DECAP")


class CannotRun(Exception):
    pass


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def size_um(block, box):
    return microns(block, box.xMax() - box.xMin()), microns(block, box.yMax() - box.yMin())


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

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_R_1x_*.lef")))
    if not all(os.path.isfile(lef) for lef in lefs) or len(lefs) != 2:
        raise CannotRun("the ASAP7 LEF files are not under $FLOW_HOME/platforms/asap7/lef")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), os.path.join(folder, "attn_part.def"))
    if chip is None:
        raise CannotRun("the DEF of " + folder + " was not read")
    return chip.getBlock()


def measure(block):
    """Prints the figures and returns the list of missed targets."""
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = size_um(block, core)
    die_width, die_height = size_um(block, die)
    if core_width <= 0 or core_height <= 0:
        raise CannotRun("the block has no core area (no rows)")

    cell_area = macro_area = 0.0
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    core_aspect = core_height / core_width
    die_aspect = die_height / die_width
    corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}

    print("core {:.2f} x {:.2f} um, die {:.2f} x {:.2f} um".format(core_width, core_height, die_width, die_height))
    print("cells {} ({:.1f} um2), macros {} ({:.1f} um2), fill and decap left out".format(cells, cell_area, macros, macro_area))
    print("utilization {:.2f}% (target 53%, pass {:.0f} to {:.0f}%)".format(utilization, *UTILIZATION_PCT))
    print("aspect {:.3f} core, {:.3f} die (pass {} to {})".format(core_aspect, die_aspect, *ASPECT))
    print("outline {} corners (rectangle 4)".format(len(corners)))

    missed = []
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        missed.append("utilization {:.2f}%".format(utilization))
    for name, aspect in (("core", core_aspect), ("die", die_aspect)):
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            missed.append("{} aspect {:.3f}".format(name, aspect))
    if len(corners) != 4:
        missed.append("outline with {} corners".format(len(corners)))
    return missed


def run(block):
    try:
        missed = measure(block)
    except CannotRun as error:
        print("FAIL {}: {}".format(NAME, error))
        return 1
    if missed:
        print("FAIL {}: {}".format(NAME, ", ".join(missed)))
        return 1
    print("PASS " + NAME)
    return 0


def self_test():
    # the bad partition is square and nearly empty, so the utilization and both aspects must fail
    expected = ["utilization", "core aspect", "die aspect"]
    try:
        missed = measure(load_def(BAD_CASE))
    except CannotRun as error:
        print("FAIL {} --self-test: the bad case did not run ({})".format(NAME, error))
        return 1
    found = [word for word in expected if any(item.startswith(word) for item in missed)]
    if found != expected:
        print("FAIL {} --self-test: expected misses {}, got {}".format(NAME, ", ".join(expected), ", ".join(missed) or "none"))
        return 1
    print("PASS {} --self-test: the bad case failed on {}".format(NAME, ", ".join(missed)))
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
    parser.add_argument("--odb", default=ODB, help="routed partition database")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        block = load_odb(args.odb)
    except CannotRun as error:
        print("FAIL {}: {}".format(NAME, error))
        return 1
    print("database " + args.odb)
    return run(block)


if __name__ == "__main__":
    sys.exit(main())
