#!/usr/bin/env python3
"""Compare the files of two build folders line by line.

Usage: compare_builds.py FIRST_DIR SECOND_DIR FILE...

Each FILE is a path below both folders. Its size and sha256 are printed
for both builds, and every difference fails the comparison: a missing
file, or any line that is not the same. The first differing lines are
printed. No line is left out of the comparison.
"""

import hashlib
import itertools
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def differing_lines(first, second, shown):
    count = 0
    samples = []
    with open(first, "rb") as a, open(second, "rb") as b:
        for number, (left, right) in enumerate(itertools.zip_longest(a, b), 1):
            if left == right:
                continue
            count += 1
            if len(samples) < shown:
                samples.append((number, left, right))
    return count, samples


def show(line):
    if line is None:
        return "(end of file)"
    text = line.decode(errors="replace").rstrip("\n")
    return text if len(text) <= 150 else text[:150] + " ..."


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    first_dir, second_dir = sys.argv[1:3]
    names = sys.argv[3:]
    failures = 0

    for name in names:
        paths = [os.path.join(first_dir, name), os.path.join(second_dir, name)]
        missing = [p for p in paths if not os.path.isfile(p)]
        if missing:
            for path in missing:
                print("compare: %s is missing" % path)
            failures += 1
            continue
        sums = []
        for path in paths:
            sums.append(digest(path))
            print("compare: %-60s %12d bytes  sha256 %s" % (path, os.path.getsize(path), sums[-1]))
        if sums[0] == sums[1]:
            print("compare: %s is the same in both builds" % name)
            continue
        count, samples = differing_lines(paths[0], paths[1], 5)
        print("compare: %s differs on %d lines" % (name, count))
        for number, left, right in samples:
            print("compare:   line %d: %s" % (number, show(left)))
            print("compare:   line %d: %s" % (number, show(right)))
        failures += 1

    print("BUILDS %s: %d of %d files differ" % ("DIFFER" if failures else "SAME", failures, len(names)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
