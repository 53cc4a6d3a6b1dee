#!/usr/bin/env python3
"""Sets the modification time of every tracked file to the time of the last
commit that changed it.

The flow's stage rules compare dates. A new checkout gives every file the
time of the checkout, so make would redo every stage whose results a build
folder already holds. After this script a stage is redone only where a
commit changed one of its inputs after the stage was run, or where a file
differs from the last commit (such a file keeps its own time).
"""

import os
import subprocess
import sys


def git(*args):
    return subprocess.run(("git",) + args, check=True, capture_output=True, text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    times = {}
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in times:
            times[line] = stamp
    count = 0
    for path in sorted(tracked - changed):
        if path not in times:
            print("restamp: no commit found for " + path, file=sys.stderr)
            return 1
        if os.path.isfile(path) and not os.path.islink(path):
            os.utime(path, (times[path], times[path]))
            count += 1
    print("restamp: {} tracked files set to their last commit's time, {} changed files left as they are".format(
        count, len(changed & tracked)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
