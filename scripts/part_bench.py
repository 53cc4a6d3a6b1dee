#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import attn_model as model  # noqa: E402
import gen_cases  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from sim_netlist import CLOCK_GATE_MODEL  # noqa: E402

BENCH = "tb/part_stall_tb.sv"
FAKERAM = "tb/fakeram_256x64.sv"
TOP = "part_stall_tb"
TAG_BASE = 0x2A00
QUERIES = 16


class BenchError(Exception):
    pass


def write_case(directory, tokens, seed, thr, ratio):
    """Writes the queries, the two streams and the model's results for engine 0 as files for $readmemh."""
    if not 0 < len(tokens) <= QUERIES:
        raise BenchError("the bench takes 1 to {} queries, not {}".format(QUERIES, len(tokens)))
    if not 0 <= thr < 256 or not 0 <= ratio < 32:
        raise BenchError("THR {} or RATIO {} out of range".format(thr, ratio))
    os.makedirs(directory, exist_ok=True)
    case = gen_cases.Case("part_stall", 0, "queries of one engine", seed)
    queries, query_beats, keys, values, results = [], [], [], [], []
    for index, count in enumerate(tokens):
        if not 0 < count < 1 << 16:
            raise BenchError("token count {} out of range".format(count))
        tag = TAG_BASE + index
        query = case.gauss_row(1.0)
        key_rows = case.attention_keys(query, count)
        value_rows = case.gauss_rows(count, 1.0)
        result = model.attend(query, key_rows, value_rows, thr, ratio)
        queries.append(ratio << 40 | thr << 32 | tag << 16 | count)
        query_beats += model.load_beats(0, tag, query)[1:]
        keys += [word for row in key_rows for word in model.row_words(row)]
        values += [word for row in value_rows for word in model.row_words(row)]
        results += model.result_beats(0, tag, count, result)
        print("query {} tag {:04x} N {}: m {} l {} with {} rescales".format(
            index, tag, count, result.maximum, result.total, result.rescales))

    files = {
        "queries.hex": ["%016x" % value for value in queries],
        "query_beats.hex": [model.hex64(value) for value in query_beats],
        "keys.hex": ["%016x" % value for value in keys],
        "values.hex": ["%016x" % value for value in values],
        "results.hex": [model.hex64(value) for value in results],
    }
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise BenchError("{} timed out after {} s (log {})".format(os.path.basename(command[0]), timeout, log_path))
        except OSError as error:
            raise BenchError("{} did not start: {}".format(command[0], error))
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    return result.returncode, lines


def sources(root):
    design_path = os.path.join(root, "designs", "attn_part.json")
    if not os.path.exists(design_path):
        raise BenchError("missing " + design_path)
    with open(design_path) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    files += [os.path.join(ROOT, FAKERAM), os.path.join(ROOT, BENCH)]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise BenchError("missing sources: " + ", ".join(missing))
    return files


def build(out, root, lanes, stall_width, threads):
    clock_gate = os.path.join(out, "clock_gate_cell.v")
    with open(clock_gate, "w") as handle:
        handle.write(CLOCK_GATE_MODEL.format("ICGx1_ASAP7_75t_R"))

    obj = os.path.join(out, "obj")
    binary = os.path.join(obj, TOP)
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--top-module", TOP, "--Mdir", obj, "-o", TOP, "-GLANES={}".format(lanes),
               "+define+STALL_WIDTH={}".format(stall_width), clock_gate] + sources(root)
    print(" ".join(command))
    code, lines = run(command, os.path.join(out, "verilator.log"), 1800)
    if code != 0 or not os.path.exists(binary):
        raise BenchError("verilator failed with code {} (log {}): {}".format(
            code, os.path.join(out, "verilator.log"), " | ".join(lines[-4:])))
    return binary


def simulate(out, binary, case, name, plusargs):
    command = [binary, "+verilator+quiet", "+case=" + case] + plusargs
    print("run {}: {}".format(name, " ".join(command)))
    code, lines = run(command, os.path.join(out, name + ".log"), 300)
    for line in lines:
        print(line)
    # Verilator's own report after $finish starts with "- "
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    if code != 0:
        print("BENCH FAIL run {} ended with code {}".format(name, code))
        return False
    return bool(bench_lines) and bench_lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="partition testbench of attn_part with a model of the spine")
    parser.add_argument("out", help="build folder")
    parser.add_argument("--root", default=ROOT, help="tree that holds designs/attn_part.json and the RTL")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--stall-width", type=int, default=2, choices=(1, 2))
    parser.add_argument("--value-delay", type=int, default=30, help="extra cycles on every value read")
    parser.add_argument("--jitter", type=int, default=60, help="up to this many cycles more on each value read in the seeded runs")
    parser.add_argument("--seeds", type=int, default=16, help="seeded runs after the run with the fixed delay")
    parser.add_argument("--key-delay", type=int, default=0, help="extra cycles on every key read")
    parser.add_argument("--tokens", default="31,1,1,1,100")
    parser.add_argument("--thr", type=int, default=model.THR_RESET)
    parser.add_argument("--ratio", type=int, default=model.RATIO_RESET)
    parser.add_argument("--data-seed", type=int, default=7)
    parser.add_argument("--result-stall", type=int, default=0, help="percent of cycles in which the spine takes no beat")
    parser.add_argument("--max-cycles", type=int, default=20000)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        tokens = [int(field) for field in args.tokens.split(",")]
        case = os.path.join(out, "case")
        write_case(case, tokens, args.data_seed, args.thr, args.ratio)
        binary = build(out, os.path.abspath(args.root), args.lanes, args.stall_width, args.threads)
        common = ["+value_delay={}".format(args.value_delay), "+key_delay={}".format(args.key_delay),
                  "+result_stall={}".format(args.result_stall), "+max_cycles={}".format(args.max_cycles)]
        runs = [("fixed", common)]
        for seed in range(1, args.seeds + 1):
            runs.append(("seed{}".format(seed), common + ["+value_jitter={}".format(args.jitter), "+seed={}".format(seed)]))
        failed = [name for name, plusargs in runs if not simulate(out, binary, case, name, plusargs)]
    except (BenchError, gen_cases.GeneratorError, model.CaseError, ValueError) as error:
        print("BENCH FAIL " + str(error))
        return 1

    print("part_bench: {} of {} runs passed{}".format(len(runs) - len(failed), len(runs),
                                                     ", failed: " + " ".join(failed) if failed else ""))
    if failed:
        print("BENCH FAIL")
        return 1
    print("BENCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
