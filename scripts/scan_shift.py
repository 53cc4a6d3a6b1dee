#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as netlist  # noqa: E402
from sim_netlist import CheckError  # noqa: E402

RESULTS = "build/flow/{0}/results/asap7/{0}/base/{1}"
SCRATCH = "build/sim_checks/scan_shift"
TESTBENCH = "tb/scan_shift_tb.v"
CHAINS = {"attn_part": 4, "attn_tile": 6}
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUILD_TIMEOUT = {"attn_part": 1800, "attn_tile": 3600}
SIM_TIMEOUT = {"attn_part": 600, "attn_tile": 1800}
THREADS = 3


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.own_flops = 0
        self.inverters = 0
        self.blocks = []
        self.members = []

    @property
    def inversions(self):
        return self.flops + self.inverters


class Tracer:
    """Follows each chain through SI pins, buffers, inverters and hardened blocks."""

    def __init__(self, modules, ports):
        self.modules = modules
        self.ports = dict(ports)
        for module in modules.values():
            self.ports[module.name] = module.ports
        self.loads = {}
        self.drivers = {}
        self.traced = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        drivers = {}
        for instance in module.instances:
            directions = self.ports.get(instance.cell, {})
            for pin, net in instance.pins.items():
                if net is None or net.startswith(("1'b", "1'h")):
                    continue
                net = module.find(net)
                if directions.get(pin) == "output":
                    drivers[net] = (instance, pin)
                elif directions.get(pin) == "input":
                    loads.setdefault(net, []).append((instance, pin))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def output_net(self, module, instance, pins):
        for pin in pins:
            net = instance.pins.get(pin)
            if net is not None:
                return module.find(net)
        return None

    def terminals(self, module, net, index):
        """Chain loads behind net, each with the number of inverters on its way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        out_port = module.find("scan_out[{}]".format(index))
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == out_port:
                found.append(("out", None, parity))
            for instance, pin in self.loads[module.name].get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif instance.cell in self.modules and pin == "scan_in[{}]".format(index):
                    found.append(("block", instance, parity))
                elif PASS_THROUGH.match(instance.cell) or INVERTER.match(instance.cell):
                    output = self.output_net(module, instance, ("Y",))
                    if output is not None:
                        pending.append((output, parity + (1 if INVERTER.match(instance.cell) else 0)))
        return found

    def trace(self, module_name, index):
        key = (module_name, index)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        self.index(module)
        chain = Chain(index)
        port = "scan_in[{}]".format(index)
        if port not in module.ports:
            raise CheckError("{} has no port {}".format(module_name, port))
        net = module.find(port)
        visited = set()
        while True:
            found = self.terminals(module, net, index)
            if not found:
                raise CheckError("{} chain {} is broken after {} flops: net {} reaches no SI pin and no scan_out".format(
                    module_name, index, chain.flops, net))
            if len(found) > 1:
                names = ", ".join(kind if item is None else item.name for kind, item, _ in found[:3])
                raise CheckError("{} chain {} forks after {} flops at net {}: {}".format(
                    module_name, index, chain.flops, net, names))
            kind, instance, parity = found[0]
            chain.inverters += parity
            if kind == "out":
                break
            if instance.name in visited:
                raise CheckError("{} chain {} loops at {}".format(module_name, index, instance.name))
            visited.add(instance.name)
            if kind == "flop":
                chain.flops += 1
                chain.own_flops += 1
                chain.members.append(instance.name)
                net = self.output_net(module, instance, ("QN",))
            else:
                inner = self.trace(instance.cell, index)
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                chain.blocks.append(instance.name)
                net = self.output_net(module, instance, ("scan_out[{}]".format(index),))
            if net is None:
                raise CheckError("{} chain {} ends open at {}".format(module_name, index, instance.name))
        self.traced[key] = chain
        return chain


def flop_counts(module):
    scan = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
    plain = sum(1 for instance in module.instances if PLAIN_FLOP.match(instance.cell))
    return scan, plain


def prepare(args, out):
    """Netlists of the level, written from the databases unless given."""
    level_netlist = args.netlist
    part_netlist = args.part_netlist
    if args.level == "attn_tile" and part_netlist is None:
        part_netlist = os.path.join(out, "attn_part.v")
        netlist.write_netlist(netlist.root_path(args.part_odb), part_netlist, os.path.join(out, "write_attn_part.log"))
    if level_netlist is None:
        level_netlist = os.path.join(out, args.level + ".v")
        netlist.write_netlist(netlist.root_path(args.odb), level_netlist, os.path.join(out, "write_{}.log".format(args.level)))
    files = [level_netlist] + ([part_netlist] if args.level == "attn_tile" else [])
    return [netlist.root_path(path) for path in files]


def check(args, files, out, label):
    """Traces and shifts every chain of the level; returns the failures."""
    models = netlist.liberty_models(os.path.join(out, "models"))
    ports = netlist.model_ports(models + [netlist.SRAM_MODEL])
    modules = {}
    for path in files:
        modules.update(netlist.read_netlist(path))
    if args.level not in modules:
        raise CheckError("no module {} in {}".format(args.level, ", ".join(files)))
    netlist.check_models(modules, ports)

    tracer = Tracer(modules, ports)
    chains = [tracer.trace(args.level, index) for index in range(CHAINS[args.level])]
    failures = []
    for name, module in sorted(modules.items()):
        scan, plain = flop_counts(module)
        on_chains = sum(chain.own_flops for (owner, _), chain in tracer.traced.items() if owner == name)
        print("{}: {} {} scan flops, {} on its chains, {} plain flops or latches".format(
            label, name, scan, on_chains, plain))
        if on_chains != scan:
            failures.append("{} has {} scan flops off its chains".format(name, scan - on_chains))
        if plain:
            failures.append("{} has {} flops or latches without scan".format(name, plain))
    for chain in chains:
        print("{}: chain {} {} flops, {} inverters, {} inversions, through {}".format(
            label, chain.index, chain.flops, chain.inverters, chain.inversions,
            " ".join(chain.blocks) if chain.blocks else "no block"))

    longest = max(chain.flops for chain in chains)
    cycles = 2 * longest + 64
    build = os.path.join(out, "obj")
    defines = ["+define+SCAN_TOP=" + args.level, "+define+CHAINS={}".format(len(chains))]
    if args.level == "attn_tile":
        defines.append("+define+RING_CLK")
    netlist.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                 "--x-assign", "fast", "--x-initial", "fast", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                 "--Mdir", build, "-o", "scan_shift"] + defines
                + [os.path.join(netlist.ROOT, TESTBENCH)] + files + models + [netlist.SRAM_MODEL],
                os.path.join(out, "verilator.log"), BUILD_TIMEOUT[args.level])
    plusargs = ["+cycles={}".format(cycles)]
    for chain in chains:
        plusargs += ["+length{}={}".format(chain.index, chain.flops),
                     "+invert{}={}".format(chain.index, chain.inversions % 2)]
    log_path = os.path.join(out, "simulation.log")
    netlist.run([os.path.join(build, "scan_shift")] + plusargs, log_path, SIM_TIMEOUT[args.level])

    results = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"chain (\d+): (\d+) bits compared, (\d+) wrong(?:, first at bit (\d+))?", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    for chain in chains:
        if chain.index not in results:
            failures.append("chain {}: no result from the simulation (log {})".format(chain.index, log_path))
            continue
        compared, wrong, first = results[chain.index]
        print("{}: chain {} shifted {} bits, {} compared, {} wrong".format(label, chain.index, cycles, compared, wrong))
        if compared < chain.flops + 32:
            failures.append("chain {}: only {} bits compared".format(chain.index, compared))
        if wrong:
            failures.append("chain {}: {} of {} bits wrong, first at bit {}".format(chain.index, wrong, compared, first))
    return failures


def edit_netlist(source, target, chain, pin, replacement, tracer_level, ports_files):
    """Copies a netlist with one pin of the middle flop of a chain reconnected."""
    modules = netlist.read_netlist(source)
    ports = netlist.model_ports(ports_files + [netlist.SRAM_MODEL])
    tracer = Tracer(modules, ports)
    members = tracer.trace(tracer_level, chain).members
    victim = members[len(members) // 2]
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    if match is None:
        raise CheckError("self-test edit found no instance " + victim)
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    edited, count = re.subn(r"\.{}\((?:\\\S+ |[^()]*)\)".format(pin), ".{}({})".format(pin, replacement), statement)
    if count != 1:
        raise CheckError("self-test edit found no pin {} on {}".format(pin, victim))
    with open(target, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    return victim


def self_test(args, out):
    """Runs the check on two damaged copies of the partition netlist and expects each to fail for its own reason."""
    with open(os.path.join(netlist.ROOT, "tests/cases/scan_shift_bad/faults.txt")) as handle:
        faults = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    good = prepare(args, out)[0]
    models = netlist.liberty_models(os.path.join(out, "models"))
    passed = True
    for name, chain, pin, replacement, expected in faults:
        case_out = os.path.join(out, "bad_" + name)
        os.makedirs(case_out, exist_ok=True)
        bad = os.path.join(case_out, os.path.basename(good))
        victim = edit_netlist(good, bad, int(chain), pin, replacement, args.level, models)
        print("self-test {}: {} of {} set to {}".format(name, pin, victim, replacement))
        try:
            failures = check(args, [bad], case_out, "bad " + name)
        except CheckError as error:
            failures = [str(error)]
        reason = "; ".join(failures) if failures else "no failure"
        caught = any(re.search(expected.replace("_", " "), failure) for failure in failures)
        print("self-test {}: {} ({})".format(name, "caught" if caught else "NOT CAUGHT", reason))
        passed = passed and caught
    return passed


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), default="attn_part")
    parser.add_argument("--odb", help="database of the level, default its 6_final.odb")
    parser.add_argument("--part-odb", default=RESULTS.format("attn_part", "6_final.odb"),
                        help="partition database linked into the tile")
    parser.add_argument("--netlist", help="netlist of the level, in place of --odb")
    parser.add_argument("--part-netlist", help="partition netlist, in place of --part-odb")
    parser.add_argument("--out", default=SCRATCH)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.odb is None:
        args.odb = RESULTS.format(args.level, "6_final.odb")

    out = os.path.join(netlist.root_path(args.out), args.level)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    name = "scan_shift_self_test" if args.self_test else "scan_shift " + args.level
    try:
        if args.self_test:
            if args.level != "attn_part":
                raise CheckError("the self-test runs on the partition")
            failures = [] if self_test(args, out) else ["a damaged netlist passed or failed for another reason"]
        else:
            failures = check(args, prepare(args, out), out, args.level)
    except CheckError as error:
        failures = [str(error)]
    if failures:
        print("FAIL {}: {}".format(name, "; ".join(failures)))
        return 1
    print("PASS " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
