#!/usr/bin/env python3
"""Compares the setup slack of a flow stage's own timer with sign-off's on the endpoints that
sign-off finds worst, one mode and corner at a time."""

import argparse
import re
import sys

GROUP = re.compile(r"^(\S+) group (.+)$")
ROW = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+\((MET|VIOLATED)\))?$")


def fail(message):
    print(f"timing correlation: cannot compare: {message}")
    sys.exit(2)


def read_stage(path):
    """Worst slack by endpoint pin of a report_checks -format end report of max paths."""
    slacks = {}
    group = None
    with open(path) as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        header = GROUP.match(text)
        if header:
            group = header.group(1)
            if group.startswith("min_delay") or group.startswith("removal"):
                fail(f"{path}:{number}: {group} paths, a report of max paths is needed")
            continue
        # the timer writes its warnings into a redirected report
        if (not text or text.startswith("---") or text.startswith("Endpoint") or text.startswith("Required")
                or text.startswith("Warning") or text == "No paths found."):
            continue
        found = ROW.match(text)
        if not found or group is None:
            fail(f"{path}:{number}: cannot read '{text[:80]}'")
        pin, slack = found.group(1), float(found.group(4))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def read_signoff(path, kinds):
    """Worst slack by endpoint pin of sign-off's timing table, for the given max checks."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"] or fields[2] not in kinds:
                continue
            if len(fields) < 6:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            try:
                slack = float(fields[-3])
            except ValueError:
                fail(f"{path}:{number}: no slack in '{line.strip()[:80]}'")
            pin = fields[-2]
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path}: no {' or '.join(sorted(kinds))} endpoints")
    return slacks


def endpoint_name(pin):
    return pin[:-2] if pin.endswith("/D") else pin


def figure(value):
    return "missing" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True,
                        help="endpoint report of the stage's timer (report_checks -path_delay max -format end)")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table (sta.tsv) of the same mode and corner")
    parser.add_argument("--count", type=int, default=10, help="worst sign-off endpoints compared")
    parser.add_argument("--explain-above", type=float, default=0.030,
                        help="difference in ns beyond which an endpoint is flagged for explanation")
    parser.add_argument("--checks", nargs="+", default=["setup", "output setup"],
                        help="sign-off's check kinds that are ranked")
    parser.add_argument("--format", choices=("rst", "text"), default="rst")
    parser.add_argument("--output", help="file for the table, standard output without it")
    arguments = parser.parse_args()

    stage = read_stage(arguments.stage)
    signoff = read_signoff(arguments.signoff, set(arguments.checks))
    worst = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:arguments.count]

    rows = []
    for pin in worst:
        theirs = signoff[pin]
        ours = stage.get(pin)
        difference = None if ours is None else ours - theirs
        rows.append((endpoint_name(pin), theirs, ours, difference))
    missing = [row[0] for row in rows if row[2] is None]
    flagged = [row for row in rows if row[3] is not None and abs(row[3]) > arguments.explain_above]

    lines = []
    header = ("Endpoint", "Sign-off slack (ns)", "Stage slack (ns)", "Stage minus sign-off (ns)")
    if arguments.format == "rst":
        lines += [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + [(name, figure(theirs), figure(ours), "" if difference is None else f"{difference:+.3f}")
                                for name, theirs, ours, difference in rows]:
            lines.append(f"   * - ``{row[0]}``" if row is not header else f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
    else:
        width = max(len(header[0]), max(len(row[0]) for row in rows))
        lines.append(f"{header[0]:<{width}}  {'sign-off':>9}  {'stage':>9}  {'difference':>10}")
        for name, theirs, ours, difference in rows:
            change = "" if difference is None else f"{difference:+.3f}"
            lines.append(f"{name:<{width}}  {figure(theirs):>9}  {figure(ours):>9}  {change:>10}")
    lines.append("")
    if flagged:
        listed = ", ".join(f"{name} ({difference:+.3f} ns)" for name, _, _, difference in flagged)
        lines.append(f"Above {arguments.explain_above:.3f} ns: {listed}")
    if missing:
        lines.append(f"Missing in the stage's report: {', '.join(missing)}")
    lines.append(f"timing correlation: {len(rows)} endpoints, {len(missing)} missing in the stage's report, "
                 f"{len(flagged)} differ by more than {arguments.explain_above:.3f} ns")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
