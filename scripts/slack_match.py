#!/usr/bin/env python3
"""The record's worst paths against sign-off's slack at the same end points.

usage: slack_match.py PATHS.txt STA.tsv CHECK [TOLERANCE_PS]

PATHS.txt is a table of make path-tables (setup or hold, one corner and
mode), STA.tsv the timing table that sign-off wrote for the same mode and
corner, CHECK 'setup' or 'hold'. For each path of the record, sign-off's
slack at its end point is looked up (the worst of its rows there) and the
two are compared. Every end point must be found, and every difference must
be within the tolerance (1 ps unless given). Prints an RST table; exits 1
with a FAIL line otherwise.
"""

import sys


def fail(text):
    print("FAIL: " + text)
    sys.exit(1)


def record_paths(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    rules = [i for i, line in enumerate(lines) if line.startswith("=====")]
    if len(rules) < 3:
        fail("%s holds no table" % path)
    header = lines[rules[0] + 1].split()
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        try:
            slack = float(fields[0])
        except (ValueError, IndexError):
            fail("line %r of %s can't be read" % (line, path))
        if len(fields) < 5:
            fail("line %r of %s can't be read" % (line, path))
        rows.append((slack, fields[4]))
    if not rows:
        fail("%s lists no path" % path)
    if header[:2] != ["Slack", "(ps)"]:
        fail("%s does not start with a slack column" % path)
    return rows


def signoff_slacks(path, check):
    kind = {"setup": ("max", "setup"), "hold": ("min", "hold")}[check]
    slacks = {}
    try:
        table = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    with table:
        for line in table:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail("line %r of %s can't be read" % (line.strip(), path))
            if (fields[1], fields[2]) != kind:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail("line %r of %s can't be read" % (line.strip(), path))
            end = fields[5]
            slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail("%s holds no %s slack" % (path, check))
    return slacks


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[3] not in ("setup", "hold"):
        fail("usage: slack_match.py PATHS.txt STA.tsv setup|hold [TOLERANCE_PS]")
    tolerance = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    paths = record_paths(sys.argv[1])
    slacks = signoff_slacks(sys.argv[2], sys.argv[3])
    rows = []
    misses = []
    for slack, end in paths:
        if end not in slacks:
            misses.append("%s is not an end point in sign-off's table" % end)
            rows.append((end, "%+.1f" % slack, "none", ""))
            continue
        difference = slack - slacks[end]
        # The record rounds to 0.1 ps.
        if abs(difference) > tolerance + 0.05:
            misses.append("%s: %+.1f ps in the record, %+.2f ps at sign-off" % (end, slack, slacks[end]))
        rows.append((end, "%+.1f" % slack, "%+.2f" % slacks[end], "%+.2f" % difference))
    header = ("End point", "Record (ps)", "Sign-off (ps)", "Difference")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(x.ljust(w) for x, w in zip(row, widths)))
    print(rule)
    for miss in misses:
        print("FAIL: " + miss)
    if misses:
        sys.exit(1)
    print("slack match: %d %s paths within %.1f ps of sign-off's slack" % (len(rows), sys.argv[3], tolerance))


main()
