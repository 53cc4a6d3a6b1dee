#!/usr/bin/env python3
"""Gives each tracked file the modification time that the build folder knows
for its content.

The flow's stage rules compare dates. A new checkout gives every file the
time of the checkout, so make would redo every stage whose results a kept
build folder already holds. build/restamp.json records, for each tracked
file, a hash of its content and the modification time it had. A file whose
content matches the record gets that time back; a file whose content
differs keeps its own time, so that the stages that read it are redone, and
its new hash and time are recorded. A stage is thus redone when the content
of an input changes, not its date.
"""

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "restamp.json")


def git(*args):
    return subprocess.run(("git",) + args, check=True, capture_output=True, text=True).stdout


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    if not os.path.isdir("build"):
        print("restamp: no build folder, nothing to do")
        return 0
    record = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            record = json.load(handle)
    restored = kept = 0
    for path in sorted(set(git("ls-files", "-z").split("\0")) - {""}):
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        known = record.get(path)
        if known and known["sha256"] == sha:
            os.utime(path, (known["mtime"], known["mtime"]))
            restored += 1
        else:
            record[path] = {"sha256": sha, "mtime": os.stat(path).st_mtime}
            kept += 1
    with open(RECORD + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(RECORD + ".tmp", RECORD)
    print("restamp: {} files given their recorded time, {} new or changed files recorded with their own".format(
        restored, kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
