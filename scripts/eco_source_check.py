#!/usr/bin/env python3
"""Checks that an ECO's source copy differs from the frozen sources by its patches alone."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile


def files_below(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the patched copy under the build tree")
    parser.add_argument("--frozen", nargs="+", required=True, help="frozen files and folders, from the project root")
    parser.add_argument("--patch", nargs="+", required=True)
    args = parser.parse_args()

    # The frozen sources patched afresh, in a scratch folder
    with tempfile.TemporaryDirectory() as scratch:
        for path in args.frozen:
            target = os.path.join(scratch, path)
            if os.path.isdir(path):
                shutil.copytree(path, target)
            else:
                os.makedirs(os.path.dirname(target) or scratch, exist_ok=True)
                shutil.copy2(path, target)
        for patch in args.patch:
            result = subprocess.run(["patch", "-p1", "-s", "-F0", "--no-backup-if-mismatch", "-d", scratch, "-i",
                                     os.path.abspath(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                print(f"{patch} does not apply to the frozen sources:\n{result.stdout}{result.stderr}")
                return 1

        expected = files_below(scratch)
        present = files_below(args.copy)
        faults = [f"missing from the copy: {name}" for name in sorted(expected - present)]
        faults += [f"not in the frozen sources or the patches: {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            if not filecmp.cmp(os.path.join(scratch, name), os.path.join(args.copy, name), shallow=False):
                faults.append(f"differs from the frozen source with the patches: {name}")

    for fault in faults:
        print(fault)
    changed = sum(1 for patch in args.patch for line in open(patch) if line.startswith("+++ "))
    if faults:
        print(f"ECO source copy {args.copy}: {len(faults)} differences beyond the patches")
        return 1
    print(f"ECO source copy {args.copy}: {len(present)} files, {changed} changed by {len(args.patch)} patches, "
          f"the rest equal to the frozen sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
