#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from sim_netlist import CLOCK_GATE_MODEL  # noqa: E402

SCRATCH = "build/sim_checks/read_latency"
WRAPPER = "tb/read_latency_tb.sv"
BAD_EDIT = "tests/cases/read_latency_bad/edit.txt"
LIMIT = 10
PERIOD_NS = 0.943


class CheckError(Exception):
    pass


def home_case():
    case = gen_cases.Case("banks_home", 12, "both pairs on the reset maps", 1212)
    for _ in range(4):
        for pair in range(2):
            gen_cases.pair_query(case, pair, 64)
    return case


def swapped_case():
    """The pairs swap banks before any start, so together with the reset maps every engine reads all sixteen."""
    case = gen_cases.Case("banks_swapped", 13, "each pair on the other pair's banks", 1313)
    case.note("the south streams keep half 0 and the north streams half 1")
    for address, value in ((0x1C, 0x0000), (0x1D, 0x0000), (0x1E, 0x00FF), (0x1F, 0x00FF)):
        case.ring(address, value)
    case.note("KN and VN onto half 1 of the south banks, then KS and VS onto half 0 of the north banks")
    for address, value in ((0x1A, 0xC840), (0x1B, 0xD951), (0x18, 0xEA62), (0x19, 0xFB73)):
        case.ring(address, value)
    for _ in range(4):
        for pair in range(2):
            gen_cases.pair_query(case, pair, 64)
    return case


def run(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("{} timed out after {} s (log {})".format(os.path.basename(command[0]), timeout, log_path))
    if result.returncode != 0:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log][-4:]
        raise CheckError("{} failed with code {} (log {}): {}".format(
            os.path.basename(command[0]), result.returncode, log_path, " | ".join(tail)))


def sources(rtl_root):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl_root, path) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise CheckError("missing sources: " + ", ".join(missing))
    return files


def measure(out, rtl_root, threads):
    cases = os.path.join(out, "cases")
    names = []
    for case in (home_case(), swapped_case()):
        gen_cases.write_case(case, os.path.join(cases, case.name))
        names.append(case.name)

    # the RTL instantiates the kit's clock gate
    clock_gate = os.path.join(out, "clock_gate_cell.v")
    with open(clock_gate, "w") as handle:
        handle.write(CLOCK_GATE_MODEL.format("ICGx1_ASAP7_75t_R"))

    build = os.path.join(out, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
         "--top-module", "read_latency_tb", "--Mdir", build, "-o", "read_latency"]
        + [clock_gate] + sources(rtl_root) + [os.path.join(ROOT, WRAPPER)], os.path.join(out, "verilator.log"), 1800)

    failures = []
    pairs = {}
    unmatched = 0
    for name in names:
        log_path = os.path.join(out, name + ".log")
        run([os.path.join(build, "read_latency"), "+test=workload", "+case=" + name, "+cases=" + cases,
             "+period_ns={}".format(PERIOD_NS)], log_path, 600)
        with open(log_path) as log:
            lines = [line.rstrip() for line in log]
        if "BENCH PASS" not in lines:
            failures.append("the bench did not pass case {} (log {})".format(name, log_path))
        summary = None
        for line in lines:
            match = re.match(r"read_latency engine (\d) bank (\d+) port (\d): (\d+) reads, minimum (\d+), maximum (\d+)",
                             line)
            if match:
                engine, bank, port, reads, minimum, maximum = (int(value) for value in match.groups())
                pairs.setdefault((engine, bank), []).append((port, reads, minimum, maximum))
            match = re.match(r"read_latency: (\d+) figures, .*, (\d+) loads without a request", line)
            if match:
                summary = [int(value) for value in match.groups()]
        if summary is None:
            failures.append("case {} printed no summary (log {})".format(name, log_path))
        else:
            unmatched += summary[1]

    print("read_latency: minimum cycles from the request register to the lane operand register")
    print("engine " + " ".join("{:>3}".format(bank) for bank in range(16)))
    for engine in range(4):
        cells = []
        for bank in range(16):
            entries = pairs.get((engine, bank), [])
            cells.append("{:>3}".format(min(entry[2] for entry in entries)) if entries else "  -")
        print("{:>6} {}".format(engine, " ".join(cells)))
    reads = sum(entry[1] for entries in pairs.values() for entry in entries)
    slowest = max((entry[3] for entries in pairs.values() for entry in entries), default=0)
    print("read_latency: {} reads measured, slowest {} cycles (with contention or a busy lane)".format(reads, slowest))

    if unmatched:
        failures.append("{} lane loads without a request".format(unmatched))
    unread = [(engine, bank) for engine in range(4) for bank in range(16) if (engine, bank) not in pairs]
    if unread:
        failures.append("{} engine and bank pairs never read, first engine {} bank {}".format(len(unread), *unread[0]))
    minima = sorted({entry[2] for entries in pairs.values() for entry in entries})
    if len(minima) > 1:
        failures.append("latencies differ between banks: {}".format(", ".join(str(value) for value in minima)))
    over = [value for value in minima if value > LIMIT]
    if over:
        failures.append("latency {} exceeds {} cycles".format(max(over), LIMIT))
    figure = minima[0] if len(minima) == 1 else None
    if figure is not None:
        print("FIGURE read_latency {}".format(figure))
    return failures, figure


def damaged_rtl(out):
    """A copy of the RTL with the edit of the bad case applied."""
    with open(os.path.join(ROOT, BAD_EDIT)) as handle:
        fields = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if len(fields) < 3 or len(fields) % 2 == 0:
        raise CheckError("{} must give a file, then pairs of lines to find and to put in their place".format(BAD_EDIT))
    rtl_root = os.path.join(out, "rtl_root")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(rtl_root, "rtl"))
    path = os.path.join(rtl_root, fields[0])
    with open(path) as handle:
        text = handle.read()
    for find, replace in zip(fields[1::2], fields[2::2]):
        if text.count(find) != 1:
            raise CheckError("the edit of {} finds {} copies of '{}'".format(fields[0], text.count(find), find.strip()))
        text = text.replace(find, replace.replace("\\n", "\n"))
    with open(path, "w") as handle:
        handle.write(text)
    return rtl_root


def main():
    parser = argparse.ArgumentParser(description="read latency of every engine from every bank, in RTL simulation")
    parser.add_argument("--out", default=SCRATCH)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = args.out if os.path.isabs(args.out) else os.path.join(ROOT, args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    name = "read_latency_self_test" if args.self_test else "read_latency"
    try:
        if args.self_test:
            failures, _ = measure(out, damaged_rtl(out), args.threads)
            print("read_latency: self-test on the damaged RTL: {}".format("; ".join(failures) or "no failure"))
            caught = any("exceeds {}".format(LIMIT) in failure for failure in failures)
            failures = [] if caught else ["the damaged RTL was not reported as over the limit"]
        else:
            failures, figure = measure(out, ROOT, args.threads)
    except (CheckError, gen_cases.GeneratorError, gen_cases.model.CaseError) as error:
        failures = [str(error)]
    if failures:
        print("FAIL {}: {}".format(name, "; ".join(failures)))
        return 1
    print("PASS " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
