#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as netlist  # noqa: E402
from sim_netlist import CheckError  # noqa: E402

RESULTS = "build/flow/{0}/results/asap7/{0}/base/1_2_yosys.v"
SCRATCH = "build/sim_checks/reset_xcheck"
TESTBENCH = "tb/reset_xcheck_tb.v"
BAD_CASE = "tests/cases/reset_xcheck_bad/fault.txt"
TIMEOUT = 1800

def simulate(files, out, idle_cycles):
    models = netlist.cell_models(os.path.join(out, "models"))
    ports = netlist.model_ports(models + [netlist.SRAM_MODEL])
    modules = {}
    for path in files:
        modules.update(netlist.read_netlist(path))
    for top in ("attn_tile", "attn_part"):
        if top not in modules:
            raise CheckError("no module {} in {}".format(top, ", ".join(files)))
    netlist.check_models(modules, ports)

    vvp = os.path.join(out, "reset_xcheck.vvp")
    netlist.run(["iverilog", "-g2012", "-o", vvp, "-s", "reset_xcheck_tb", os.path.join(netlist.ROOT, TESTBENCH)] + files + models + [netlist.SRAM_MODEL],
                os.path.join(out, "iverilog.log"), TIMEOUT)
    log_path = os.path.join(out, "simulation.log")
    netlist.run(["vvp", "-n", vvp, "+idle_cycles={}".format(idle_cycles)], log_path, TIMEOUT)

    unknown = []
    summary = None
    with open(log_path) as log:
        for line in log:
            line = line.rstrip()
            print("reset_xcheck: " + line)
            if line.startswith("unknown "):
                unknown.append(line[len("unknown "):])
            match = re.match(r"checked (\d+) clk edges and (\d+) ring_clk edges after the reset, (\d+) unknown values", line)
            if match:
                summary = [int(value) for value in match.groups()]
    if summary is None:
        return ["the simulation printed no summary (log {})".format(log_path)]
    failures = []
    if summary[0] < idle_cycles or summary[1] < idle_cycles // 6:
        failures.append("only {} clk and {} ring_clk edges checked".format(summary[0], summary[1]))
    if summary[2]:
        names = sorted({entry.split(" = ")[0] for entry in unknown})
        failures.append("{} unknown values after the reset: {}".format(summary[2], ", ".join(names[:6])))
    return failures


def unreset(source, target, top, port):
    """Copies a netlist with the flop behind a port fed from its own output, so that nothing ever sets it."""
    modules = netlist.read_netlist(source[0])
    for path in source[1:]:
        modules.update(netlist.read_netlist(path))
    ports = netlist.model_ports(netlist.cell_models(os.path.join(os.path.dirname(target), "models")) + [netlist.SRAM_MODEL])
    module_name, flop = netlist.driving_flop(modules, ports, top, port)
    output = flop.pins.get("QN") or flop.pins.get("Q")
    if "QN" not in flop.pins:
        raise CheckError("the flop behind {} has no QN".format(port))
    with open(source[0]) as handle:
        text = handle.read()
    start, end = netlist.module_spans(text)[module_name]
    body = text[start:end]
    match = re.search(r"\s" + re.escape(flop.name) + r"\s*\(", body)
    if match is None:
        raise CheckError("no instance {} in {}".format(flop.name, module_name))
    close = body.index(";", match.end())
    statement, count = re.subn(r"\.D\((?:\\\S+ |[^()]*)\)", ".D({})".format(output), body[match.start():close])
    if count != 1:
        raise CheckError("no D pin on " + flop.name)
    body = body[:match.start()] + statement + body[close:]
    with open(target, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    return "{} {}".format(module_name, flop.name)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the tile netlist with its partitions")
    parser.add_argument("--tile", default=RESULTS.format("attn_tile"), help="tile netlist")
    parser.add_argument("--part", default=RESULTS.format("attn_part"), help="partition netlist")
    parser.add_argument("--idle-cycles", type=int, default=200)
    parser.add_argument("--out", default=SCRATCH)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    out = netlist.root_path(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    files = [netlist.root_path(args.tile), netlist.root_path(args.part)]
    name = "reset_xcheck_self_test" if args.self_test else "reset_xcheck"
    for path in files:
        print("reset_xcheck: netlist {}".format(path))
    try:
        for path in files:
            if not os.path.exists(path):
                raise CheckError("no netlist " + path)
        if args.self_test:
            with open(os.path.join(netlist.ROOT, BAD_CASE)) as handle:
                port, expected = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")][0]
            expected = expected.strip()
            bad = os.path.join(out, "bad_tile.v")
            flop = unreset(files, bad, "attn_tile", port)
            print("reset_xcheck: self-test, {} takes its own output ({})".format(flop, port))
            failures = simulate([bad, files[1]], out, args.idle_cycles)
            caught = any(re.search(expected, failure) for failure in failures)
            print("reset_xcheck: self-test {} ({})".format("caught" if caught else "NOT CAUGHT",
                                                           "; ".join(failures) or "no failure"))
            failures = [] if caught else ["the unreset {} was not reported".format(port)]
        else:
            failures = simulate(files, out, args.idle_cycles)
    except CheckError as error:
        failures = [str(error)]
    if failures:
        print("FAIL {}: {}".format(name, "; ".join(failures)))
        return 1
    print("PASS " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
