#!/usr/bin/env python3
"""Rewrite the file lists of design.json and designs/attn_part.json from rtl/*.sv and tb/*.sv.

Files are ordered so that every package and module comes before the files that use it.
The partition's own list holds attn_part and what it instantiates; its bench takes the
rest of the RTL and then the testbench, because the partition is tested inside the tile.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "attn_part"


def code_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(?:\\.|[^"\\])*"', '""', text)


def scan(paths):
    """{path: (defined names, words used)} for each source file."""
    found = {}
    for path in paths:
        code = code_of(path.read_text(errors="replace"))
        defined = set(re.findall(r"\b(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", code))
        found[path] = (defined, set(re.findall(r"[A-Za-z_]\w*", code)) - defined)
    return found


def ordered(found):
    """The files with each one's dependencies ahead of it; ties keep name order."""
    owner = {name: path for path, (defined, _) in found.items() for name in defined}
    needs = {path: sorted({owner[word] for word in words if word in owner} - {path}) for path, (_, words) in found.items()}
    result, done, active = [], set(), set()

    def visit(path):
        if path in done:
            return
        if path in active:
            sys.exit(f"design_files: {path.relative_to(ROOT)} is part of a dependency cycle")
        active.add(path)
        for other in needs[path]:
            visit(other)
        active.discard(path)
        done.add(path)
        result.append(path)

    for path in sorted(found):
        visit(path)
    return result, needs


def closure(start, needs):
    seen, pending = set(), [start]
    while pending:
        path = pending.pop()
        if path not in seen:
            seen.add(path)
            pending.extend(needs[path])
    return seen


def relative(paths):
    return [path.relative_to(ROOT).as_posix() for path in paths]


def update(path, change, check):
    data = json.loads(path.read_text())
    before = json.dumps(data, indent=2) + "\n"
    change(data)
    after = json.dumps(data, indent=2) + "\n"
    if check:
        return before == after
    if before != after:
        path.write_text(after)
        print(f"design_files: rewrote {path.relative_to(ROOT)}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="change nothing, and fail if a list is out of date")
    arguments = parser.parse_args()

    rtl, rtl_needs = ordered(scan(sorted((ROOT / "rtl").glob("*.sv"))))
    bench, _ = ordered(scan(sorted((ROOT / "tb").glob("*.sv"))))
    every, every_needs = ordered(scan(sorted((ROOT / "rtl").glob("*.sv")) + bench))
    if not rtl:
        sys.exit("design_files: rtl/ holds no .sv file")
    owners = [path for path in rtl if re.search(rf"\bmodule\s+{PARTITION}\b", code_of(path.read_text(errors="replace")))]
    if len(owners) != 1:
        sys.exit(f"design_files: module {PARTITION} is defined in {len(owners)} files")
    inside = closure(owners[0], rtl_needs)

    # the bench holds the testbench files that its top reaches, so the
    # wrappers of the project's own checks stay out of it
    top = json.loads((ROOT / "design.json").read_text())["bench"]["top"]
    tops = [path for path in every if re.search(rf"\bmodule\s+{top}\b", code_of(path.read_text(errors="replace")))]
    if len(tops) != 1:
        sys.exit(f"design_files: bench top {top} is defined in {len(tops)} files")
    reached = closure(tops[0], every_needs)
    bench = [path for path in bench if path in reached]
    partition = [path for path in rtl if path in inside]
    rest = [path for path in rtl if path not in inside]

    def tile(data):
        data["files"] = relative(rtl)
        data["bench"]["files"] = relative(bench)

    def part(data):
        data["files"] = relative(partition)
        data["bench"]["files"] = relative(rest + bench)

    same = [update(ROOT / "design.json", tile, arguments.check),
            update(ROOT / "designs" / f"{PARTITION}.json", part, arguments.check)]
    if not all(same):
        sys.exit("design_files: a file list is out of date; run scripts/design_files.py")


if __name__ == "__main__":
    main()
