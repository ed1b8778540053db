#!/usr/bin/env python3
"""Writes the design files of an ECO's patched copy, with every source path in the copy."""

import argparse
import json
import os
import re
import shutil
import sys

SOURCE_KEYS = ("files", "inc")
BENCH_KEYS = ("files", "inc", "data")


def place(path, prefix, bench_prefix):
    """A source path in the copy; the testbench's own files in its relocated copy."""
    if path.startswith("tb/"):
        return os.path.join(bench_prefix, path)
    return os.path.join(prefix, path)


def relocate(design, prefix, bench_prefix):
    for key in SOURCE_KEYS:
        design[key] = [place(path, prefix, bench_prefix) for path in design.get(key) or []]
    bench = design.get("bench")
    if bench:
        for key in BENCH_KEYS:
            bench[key] = [place(path, prefix, bench_prefix) for path in bench.get(key) or []]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = {"design.json": "design.json", os.path.join("designs", "pfb_beam.json"): "pfb_beam.json"}
    for source, target in outputs.items():
        path = os.path.join(args.src, source)
        if not os.path.isfile(path):
            print("eco_design: missing " + path)
            return 1
        design = relocate(json.load(open(path)), args.src, args.out)
        for name in design["files"]:
            if not os.path.isfile(name):
                print("eco_design: %s names %s, which the copy lacks" % (source, name))
                return 1
        with open(os.path.join(args.out, target), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

    # source lists of the testbench and of the four-state reset check, in the copy
    lists = {os.path.join("tb", "files.f"): "files.f", os.path.join("tests", "xcheck", "rtl.f"): "xcheck_rtl.f"}
    for source, target in lists.items():
        path = os.path.join(args.src, source)
        if not os.path.isfile(path):
            print("eco_design: missing " + path)
            return 1
        lines = []
        for line in open(path).read().splitlines():
            if re.match(r'(rtl|tb|tests)/', line):
                line = place(line, args.src, args.out)
            lines.append(line)
        with open(os.path.join(args.out, target), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # The testbench opens its case files from the project's root. Sign-off runs it from
    # there, so it takes a copy of the testbench that names the patched copy's case files,
    # and the copy's own testbench stays for its unit testbenches, which run in the copy.
    cases = 0
    bench_root = os.path.join(args.out, "tb")
    if os.path.isdir(bench_root):
        shutil.rmtree(bench_root)
    for folder, _, names in os.walk(os.path.join(args.src, "tb")):
        target_folder = os.path.join(bench_root, os.path.relpath(folder, os.path.join(args.src, "tb")))
        os.makedirs(target_folder, exist_ok=True)
        for name in names:
            text = open(os.path.join(folder, name)).read()
            if name.endswith(".sv"):
                text, count = re.subn(r'"tests/cases/', '"%s/tests/cases/' % args.src, text)
                cases += count
            with open(os.path.join(target_folder, name), "w") as handle:
                handle.write(text)
    if cases == 0:
        print("eco_design: the testbench opens no case file")
        return 1
    print("eco_design: %s written, %d case file paths moved into the copy" % (", ".join(outputs.values()), cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
