#!/usr/bin/env python3
"""Holds the figures that the testbench's runs print to the specification's limits."""

import argparse
import re
import sys

# figure: (bound, kind, worst of several runs)
LIMITS = {
    "verdict_latency_cycles": (12, "max", max),
    "scrub_pass_ns": (100000, "max", max),
    "channel_words_per_kcycle": (1000, "min", min),
}
TARGETS = {
    "scrub_pass_ns": (50000, "max"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="run logs of the testbench")
    arguments = parser.parse_args()

    values = {}
    problems = []
    for path in arguments.logs:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            sys.exit(f"cannot read {path}: {error}")

        # a figure counts only from a run that passed
        if "BENCH PASS" not in (line.strip() for line in lines):
            problems.append(f"{path}: no BENCH PASS line")
            continue
        for line in lines:
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if not match:
                problems.append(f"{path}: cannot read '{line.strip()}'")
                continue
            name, value = match.group(1), int(match.group(2))
            if name in LIMITS:
                values.setdefault(name, []).append((value, path))

    for name, (bound, kind, worst) in LIMITS.items():
        if name not in values:
            problems.append(f"{name}: missing from every run")
            continue
        value, path = worst(values[name])
        met = value <= bound if kind == "max" else value >= bound
        print(f"{name} {value} ({kind} {bound}, worst of {len(values[name])} in {path}): {'met' if met else 'MISSED'}")
        if not met:
            problems.append(f"{name} {value} misses the limit of {bound}")
        if name in TARGETS:
            target, target_kind = TARGETS[name]
            reached = value <= target if target_kind == "max" else value >= target
            print(f"{name} {value} against the target of {target}: {'met' if reached else 'MISSED'}")
            if not reached:
                problems.append(f"{name} {value} misses the target of {target}")

    if problems:
        print("\n".join(problems))
        print("BENCH FIGURES FAIL")
        sys.exit(1)
    print("BENCH FIGURES PASS")


if __name__ == "__main__":
    main()
