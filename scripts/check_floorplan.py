#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

RESULTS = "build/flow/{0}/results/asap7/{0}/base/3_place.odb"
# The outline is fixed so that the routed partition fills 53% of its core.
# The placed design stands below that by what the tree, the hold buffers and
# the route add: 3.6 points on the earlier outline (part-cts-1: 51.1% placed,
# 54.74% routed) and 3.8 on the fixed one (49.5% after global placement,
# 53.31% routed, part-route-1). The placed partition is therefore held
# between 48% and 53%, which keeps the routed figure near 52 to 57%.
UTILIZATION_PCT = (48.0, 53.0)
ASPECT = (1.5, 1.7)
PART_LAYER = "M6"
TILE_LAYER = "M7"
BANK_CHANNEL_UM = (6.0, 10.0)
NON_SCAN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
ASYNC_PORTS = {"rst_n", "ring_rst_n"}

PART_SETTINGS = {
    "PART_UTILIZATION": lambda value: float(value) == 53.0,
    "PART_ASPECT": lambda value: ASPECT[0] <= float(value) <= ASPECT[1],
    # the outline fixed at RTL freeze; the core's aspect is checked on the
    # database
    "PART_CORE_WIDTH": lambda value: float(value) > 0.0,
    "PART_CORE_HEIGHT": lambda value: float(value) > 0.0,
    "MAX_ROUTING_LAYER": lambda value: value == PART_LAYER,
    "SCAN_CHAIN_DOMAINS": lambda value: len(value.split()) >= 4 and "-" not in value.split(),
}
TILE_SETTINGS = {
    "MAX_ROUTING_LAYER": lambda value: value == TILE_LAYER,
    "TILE_CHANNEL": lambda value: float(value) <= 12.0,
    # the plan's 40 um, widened after the design review (DR-20) to carry the
    # spine's vertical wiring
    "TILE_SPINE": lambda value: 50.0 <= float(value) <= 70.0,
    "TILE_MARGIN": lambda value: float(value) >= 5.0,
    "SCAN_CHAIN_DOMAINS": lambda value: value.split() == ["-", "-", "-", "-", "clk", "ring_clk"],
}


class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def check(self, name, passed, detail=""):
        if not passed:
            self.failures.append(name)
        if not self.quiet:
            print("{:4} {}{}".format("ok" if passed else "FAIL", name, ": " + detail if detail else ""))
        return passed


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, level, path, rules):
    settings = read_settings(path)
    for key, rule in rules.items():
        value = settings.get(key)
        try:
            passed = value is not None and rule(value)
        except ValueError:
            passed = False
        report.check("{}: setting {}".format(level, key), passed, "{} in {}".format(value, path))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def load(path):
    import odb

    if not path or not os.path.exists(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def core_um(block):
    return box_um(block, block.getCoreArea())


def die_um(block):
    return box_um(block, block.getDieArea())


def check_utilization(report, level, block):
    x0, y0, x1, y1 = core_um(block)
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    aspect = (y1 - y0) / (x1 - x0)
    report.check("{}: utilization".format(level),
                 UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                 "{:.1f}% of the core".format(utilization))
    report.check("{}: aspect".format(level), ASPECT[0] <= aspect <= ASPECT[1],
                 "{:.3f} x {:.3f} um, aspect {:.3f}".format(x1 - x0, y1 - y0, aspect))
    # a polygon repeats its first point at the end
    corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
    report.check("{}: rectangular outline".format(level), len(corners) == 4, "{} corners".format(len(corners)))


def check_part_macros(report, block):
    x0, y0, x1, y1 = core_um(block)
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x64":
            continue
        match = re.search(r"bank[^0-9/]*([0-3])", inst.getName())
        if not report.check("part: bank index of " + inst.getName(), match is not None):
            continue
        banks.setdefault(int(match.group(1)), []).append(inst)
    report.check("part: four banks of two macros", sorted(banks) == [0, 1, 2, 3]
                 and all(len(macros) == 2 for macros in banks.values()),
                 ", ".join("B{} {}".format(b, len(m)) for b, m in sorted(banks.items())))

    corners = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}
    for bank, macros in sorted(banks.items()):
        if len(macros) != 2:
            continue
        west, east = sorted(macros, key=lambda inst: inst.getBBox().xMin())
        west_box = box_um(block, west.getBBox())
        east_box = box_um(block, east.getBBox())
        side, row = corners[bank]
        centre_x = (west_box[0] + east_box[2]) / 2
        centre_y = (west_box[1] + west_box[3]) / 2
        in_corner = (centre_x < middle_x) == (side == "west") and (centre_y > middle_y) == (row == "north")
        report.check("part: B{} in the {}-{} corner".format(bank, row, side), in_corner,
                     "centre {:.1f}, {:.1f}".format(centre_x, centre_y))
        flush = abs(west_box[3] - y1) < 1.0 if row == "north" else abs(west_box[1] - y0) < 1.0
        if side == "west":
            flush = flush and abs(west_box[0] - x0) < 1.0
        report.check("part: B{} against the core edge".format(bank), flush)
        report.check("part: B{} orientations MY and R0".format(bank),
                     west.getOrient() == "MY" and east.getOrient() == "R0",
                     "{} {}, {} {}".format(west.getName(), west.getOrient(), east.getName(), east.getOrient()))
        channel = east_box[0] - west_box[2]
        report.check("part: B{} pin channel".format(bank),
                     BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1] and abs(west_box[1] - east_box[1]) < 0.01,
                     "{:.2f} um".format(channel))
        track = all(abs(round(b[1] / 0.048) * 0.048 - b[1]) < 0.0005 for b in (west_box, east_box))
        report.check("part: B{} pins on M4 tracks".format(bank), track)
        fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros)
        report.check("part: B{} macros fixed".format(bank), fixed)
        report.check("part: B{} halos".format(bank), all(inst.getHalo() is not None for inst in macros))
        blocked = False
        for blockage in block.getBlockages():
            bx0, by0, bx1, by1 = box_um(block, blockage.getBBox())
            if bx0 < east_box[0] and bx1 > west_box[2] and by0 < west_box[3] and by1 > west_box[1]:
                blocked = True
        report.check("part: B{} channel blockage".format(bank), blocked)


def check_part_pins(report, block):
    die = die_um(block)
    x0, y0, x1, y1 = core_um(block)
    middle = (y0 + y1) / 2
    misplaced = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(bterm.getName() + " (unplaced)")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                if abs(microns(block, box.xMax()) - die[2]) > 0.001:
                    misplaced.append(bterm.getName())
    report.check("part: every pin on the east edge", not misplaced, ", ".join(misplaced[:5]))
    report.check("part: pin layers M4 and M6", layers <= {"M4", "M6"}, " ".join(sorted(layers)))
    for name in ("clk", "rst_n"):
        bterm = block.findBTerm(name)
        if not report.check("part: {} present".format(name), bterm is not None and bterm.getBPins()):
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        report.check("part: {} in the middle of the edge".format(name), abs(y - middle) < 2.0,
                     "{:.2f} um against {:.2f}".format(y, middle))


def check_supply(report, level, block, top_layer):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    highest = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in order:
                    highest = max(highest, order.index(layer.getName()))
    report.check("{}: power grid up to {}".format(level, top_layer), order[highest] == top_layer,
                 "top supply layer " + order[highest])
    if level == "part":
        pin_layers = set()
        for name in ("VDD", "VSS"):
            bterm = block.findBTerm(name)
            if bterm is None:
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pin_layers.add(box.getTechLayer().getName())
        report.check("part: supply pins on M6", pin_layers == {"M6"}, " ".join(sorted(pin_layers)))


def check_routing_layer(report, level, block, layer):
    tech_layer = block.getTech().findLayer(layer)
    value = block.getMaxRoutingLayer()
    if value > 0:
        report.check("{}: maximum routing layer".format(level), value == tech_layer.getRoutingLevel(),
                     "level {} against {} ({})".format(value, tech_layer.getRoutingLevel(), layer))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, seen):
    """Loads of a net behind any buffers or inverters that repair added."""
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()]
                pending.extend(t.getNet() for t in output)
            else:
                loads.append(iterm)
        loads.extend(current.getBTerms())
    return loads


def trace_chain(block, index):
    """Follows scan_in[index] through SI pins and hardened blocks to scan_out[index]."""
    import odb

    start = block.findBTerm("scan_in[{}]".format(index))
    if start is None or start.getNet() is None:
        return None, "no scan_in[{}]".format(index)
    net = start.getNet()
    flops = []
    seen = set()
    while True:
        loads = through_buffers(net, seen)
        chain_loads = [load for load in loads if isinstance(load, odb.dbITerm)
                       and (load.getMTerm().getName() == "SI"
                            or (load.getInst().getMaster().isBlock()
                                and load.getMTerm().getName() == "scan_in[{}]".format(index)))]
        ends = [load for load in loads if isinstance(load, odb.dbBTerm)
                and load.getName() == "scan_out[{}]".format(index)]
        if ends and not chain_loads:
            return flops, ""
        if len(chain_loads) != 1:
            return None, "{} scan loads after {} flops".format(len(chain_loads), len(flops))
        load = chain_loads[0]
        inst = load.getInst()
        flops.append(inst)
        if inst.getMaster().isBlock():
            net = inst.findITerm("scan_out[{}]".format(index)).getNet()
        else:
            net = inst.findITerm("QN").getNet()
        if net is None:
            return None, "chain breaks at " + inst.getName()


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
            continue
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        if len(inputs) != 1:
            return ""
        iterm = inputs[0]
    return ""


def crossing_capture(inst, domain):
    """True for a flop whose D comes from an asynchronous reset pin or another clock."""
    iterm = inst.findITerm("D")
    for _ in range(8):
        net = iterm.getNet()
        if net is None:
            return False
        if net.getBTerms():
            return net.getBTerms()[0].getName() in ASYNC_PORTS
        source = driver(net)
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if master.startswith("SDF"):
            return clock_port(source.getInst().findITerm("CLK")) != domain
        inputs = [t for t in source.getInst().getITerms() if t.isInputSignal()]
        if len(inputs) != 1:
            return False
        iterm = inputs[0]
    return False


def check_scan(report, level, block, domains, allowed):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if NON_SCAN_FLOP.match(inst.getMaster().getName())
             and not any(re.fullmatch(pattern, inst.getName()) for pattern in allowed)]
    report.check("{}: every flop a scan flop".format(level), not plain and flops,
                 "{} scan flops, {} others{}".format(len(flops), len(plain), ": " + ", ".join(plain[:3]) if plain else ""))
    covered = 0
    for index, domain in enumerate(domains):
        members, problem = trace_chain(block, index)
        if not report.check("{}: chain {}".format(level, index), members is not None, problem
                            or "{} elements".format(len(members))):
            continue
        cells = [inst for inst in members if not inst.getMaster().isBlock()]
        covered += len(cells)
        if domain != "-":
            wrong = [inst.getName() for inst in cells if clock_port(inst.findITerm("CLK")) != domain]
            report.check("{}: chain {} on {}".format(level, index, domain), cells and not wrong,
                         "{} flops, {} on another clock".format(len(cells), len(wrong)))
            if cells:
                report.check("{}: chain {} not ending on a synchronizer".format(level, index),
                             not crossing_capture(cells[-1], domain), cells[-1].getName())
        else:
            blocks = [inst for inst in members if inst.getMaster().isBlock()]
            report.check("{}: chain {} through the partitions".format(level, index), len(blocks) == 4,
                         "{} partitions".format(len(blocks)))
    report.check("{}: every scan flop on a chain".format(level), covered == len(flops),
                 "{} of {}".format(covered, len(flops)))


def check_tile(report, block, settings):
    margin = float(settings.get("TILE_MARGIN", "5"))
    die = die_um(block)
    parts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "attn_part"}
    report.check("tile: four partitions", sorted(parts) == ["u_part_ne", "u_part_nw", "u_part_se", "u_part_sw"],
                 " ".join(sorted(parts)))
    if len(parts) != 4:
        return
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in parts.items()}
    plan = {"u_part_sw": ("R0", "west", "south"), "u_part_nw": ("R0", "west", "north"),
            "u_part_se": ("MY", "east", "south"), "u_part_ne": ("MY", "east", "north")}
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    for name, (orient, side, row) in plan.items():
        x0, y0, x1, y1 = boxes[name]
        placed = ((x1 < middle_x) == (side == "west")) and ((y0 > middle_y) == (row == "north"))
        report.check("tile: {} {}-{} in {}".format(name, row, side, orient),
                     placed and parts[name].getOrient() == orient,
                     "{} at {:.1f}, {:.1f}".format(parts[name].getOrient(), x0, y0))
        report.check("tile: {} halo".format(name), parts[name].getHalo() is not None)
    spine = boxes["u_part_se"][0] - boxes["u_part_sw"][2]
    channel = boxes["u_part_nw"][1] - boxes["u_part_sw"][3]
    # the plan's 40 um, widened after the design review (DR-20), as the
    # TILE_SPINE setting above
    report.check("tile: spine width", 50.0 <= spine <= 70.0, "{:.2f} um".format(spine))
    report.check("tile: channel", channel <= 12.0 + 0.01, "{:.2f} um".format(channel))
    edges = [boxes["u_part_sw"][0] - die[0], boxes["u_part_sw"][1] - die[1],
             die[2] - boxes["u_part_ne"][2], die[3] - boxes["u_part_ne"][3]]
    report.check("tile: margins", all(margin - 0.5 <= edge <= margin + 1.5 for edge in edges),
                 " ".join("{:.2f}".format(edge) for edge in edges))

    spine_x0 = boxes["u_part_sw"][2]
    spine_x1 = boxes["u_part_se"][0]
    south = re.compile(r"^(rst_n|cmd_|ring_|scan_)")
    north = re.compile(r"^(kv_|res_)")
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            misplaced.append(name + " (unplaced)")
            continue
        box = box_um(block, bterm.getBPins()[0].getBoxes()[0])
        centre_x = (box[0] + box[2]) / 2
        if name == "clk":
            good = box[1] <= die[1] + 0.001 and centre_x < die[0] + margin
        elif south.match(name):
            good = box[1] <= die[1] + 0.001 and spine_x0 <= centre_x <= spine_x1
        elif north.match(name):
            good = box[3] >= die[3] - 0.001 and spine_x0 <= centre_x <= spine_x1
        else:
            good = False
        if not good:
            misplaced.append(name)
    report.check("tile: every pin on its planned edge", not misplaced, ", ".join(misplaced[:5]))


def run_checks(report, part, tile, part_config, tile_config, allowed):
    check_settings(report, "part", part_config, PART_SETTINGS)
    part_settings = read_settings(part_config)
    if report.check("part: placed database", part is not None, "run make part-place first" if part is None else ""):
        check_utilization(report, "part", part)
        check_part_macros(report, part)
        check_part_pins(report, part)
        check_supply(report, "part", part, PART_LAYER)
        check_routing_layer(report, "part", part, PART_LAYER)
        check_scan(report, "part", part, part_settings.get("SCAN_CHAIN_DOMAINS", "").split(), allowed)
    if tile is not None:
        run_tile_checks(report, tile, tile_config, allowed)


def run_tile_checks(report, tile, tile_config, allowed):
    check_settings(report, "tile", tile_config, TILE_SETTINGS)
    tile_settings = read_settings(tile_config)
    check_tile(report, tile, tile_settings)
    check_supply(report, "tile", tile, "M9")
    check_routing_layer(report, "tile", tile, TILE_LAYER)
    check_scan(report, "tile", tile, tile_settings.get("SCAN_CHAIN_DOMAINS", "").split(), allowed)


def self_test(args):
    bad_settings = "tests/cases/floorplan_bad/attn_part.mk"
    faults = {
        "settings": lambda block: None,
        "macro orientation": lambda block: turn_macro(block),
        "pin side": lambda block: move_pin_west(block),
        "halo": lambda block: [clear_halo(inst) for inst in block.getInsts()
                               if inst.getMaster().getName() == "fakeram_256x64"],
        "plain flop": lambda block: unswap_one(block),
    }
    # a fault counts as found only by a failure that the database itself does not have
    block = load(args.part)
    if block is None:
        print("FAIL self-test: no placed partition at " + args.part)
        return False
    baseline = Report(quiet=True)
    run_checks(baseline, block, None, args.part_config, args.tile_config, args.allow)
    outcome = True
    for fault, apply in faults.items():
        block = load(args.part)
        apply(block)
        config = bad_settings if fault == "settings" else args.part_config
        report = Report(quiet=True)
        run_checks(report, block, None, config, args.tile_config, args.allow)
        found = [name for name in report.failures if name not in baseline.failures]
        print("{:4} self-test {}: {}".format("ok" if found else "FAIL", fault,
                                             ", ".join(found[:3]) if found else "not caught"))
        outcome = outcome and bool(found)
    return outcome


def move_pin_west(block):
    import odb

    bterm = block.findBTerm("eng_cmd_valid")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    bottom, top = box.yMin(), box.yMax()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, 0, bottom, width, top)
    pin.setPlacementStatus("FIRM")


def turn_macro(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")


def clear_halo(inst):
    import odb
    halo = inst.getHalo()
    if halo is not None:
        odb.dbBox.destroy(halo)


def unswap_one(block):
    import odb
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain = block.getDb().findMaster(inst.getMaster().getName().replace("SDFH", "DFFHQN"))
    new = odb.dbInst.create(block, plain, inst.getName() + "_plain")
    new.setLocation(*inst.getLocation())
    new.setPlacementStatus("PLACED")


def main():
    # plain python has no database reader, so run again inside openroad
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL no openroad to read the databases")
            return 1
        os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default=RESULTS.format("attn_part"))
    parser.add_argument("--tile", default=RESULTS.format("attn_tile"))
    parser.add_argument("--level", choices=["attn_part", "attn_tile"],
                        help="check this level alone, from --odb")
    parser.add_argument("--odb", help="placed database of --level")
    parser.add_argument("--part-config", default="flow/attn_part/config.mk")
    parser.add_argument("--tile-config", default="flow/attn_tile/config.mk")
    parser.add_argument("--allow", action="append", default=[],
                        help="regular expression of an instance that may stay a plain flop or latch")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        passed = self_test(args)
        print("SELF-TEST " + ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    if args.level == "attn_part":
        args.part = args.odb or args.part
        args.tile = ""
    elif args.level == "attn_tile":
        args.tile = args.odb or args.tile

    report = Report()
    if args.level == "attn_tile":
        tile = load(args.tile)
        if report.check("tile: placed database", tile is not None, args.tile):
            run_tile_checks(report, tile, args.tile_config, args.allow)
    else:
        run_checks(report, load(args.part), load(args.tile) if args.tile else None,
                   args.part_config, args.tile_config, args.allow)
    print("FLOORPLAN " + ("FAIL ({} failed)".format(len(report.failures)) if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
