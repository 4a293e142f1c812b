#!/usr/bin/env python3
# ============================================================================
# untouched_compare.py : untouched paths of the ECO against the release
# ============================================================================
"""Usage: untouched_compare.py [--test] RELEASE_LOG ECO_LOG

Both logs come from untouched.tcl. The ECO's worst untouched setup slack at SS
and hold slack at FF must each be at least the release's worst, compared to
0.1 ps, and its worst touched paths must not be negative. With --test, copies
of the ECO's figures made 0.2 ps worse than the release's, and with a line
missing, must each fail.
"""

import re
import sys

LINE = re.compile(r"^(UNTOUCHED|TOUCHED)\s+(setup|hold)\s+(SS|FF)\s+(-?[\d.]+) ps\s+(\S+)$")
NONE = re.compile(r"^TOUCHED\s+(setup|hold)\s+(SS|FF)\s+none worse")
CHECKS = (("setup", "SS"), ("hold", "FF"))


def read_figures(text, source):
    figures = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            figures[(match.group(1), match.group(2))] = (float(match.group(4)), match.group(5))
        elif NONE.match(line):
            figures[("TOUCHED", NONE.match(line).group(1))] = None
    for check, _ in CHECKS:
        if ("UNTOUCHED", check) not in figures:
            raise ValueError(f"{source}: no UNTOUCHED {check} line")
    return figures


def compare(release, eco):
    failures = []
    lines = []
    for check, corner in CHECKS:
        before, before_pin = release[("UNTOUCHED", check)]
        after, after_pin = eco[("UNTOUCHED", check)]
        ok = round(after, 1) >= round(before, 1)
        lines.append(f"{check:5} {corner}  release worst {before:+7.2f} ps ({before_pin})  "
                     f"ECO untouched worst {after:+7.2f} ps ({after_pin})  {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(check)
        touched = eco.get(("TOUCHED", check))
        if touched is not None:
            ok = touched[0] >= 0.0
            lines.append(f"{check:5} {corner}  ECO touched worst {touched[0]:+7.2f} ps ({touched[1]})  "
                         f"{'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"touched {check}")
    return failures, lines


def main():
    args = sys.argv[1:]
    test = args[:1] == ["--test"]
    if test:
        args = args[1:]
    release_log, eco_log = args
    release_text = open(release_log).read()
    eco_text = open(eco_log).read()
    try:
        release = read_figures(release_text, release_log)
        eco = read_figures(eco_text, eco_log)
    except ValueError as error:
        print(f"untouched_compare: {error}  FAIL")
        sys.exit(1)
    if not test:
        failures, lines = compare(release, eco)
        print("\n".join(lines))
        print("UNTOUCHED COMPARE " + ("FAIL (" + ", ".join(failures) + ")" if failures else "PASS"))
        sys.exit(1 if failures else 0)

    # Failure tests on damaged copies of the ECO's figures
    caught = 0
    for check, _ in CHECKS:
        worse = dict(eco)
        before, _ = release[("UNTOUCHED", check)]
        worse[("UNTOUCHED", check)] = (before - 0.2, "damaged")
        failures, _ = compare(release, worse)
        print(f"test: untouched {check} 0.2 ps below the release's: " + ("fails as it must" if failures else "PASSED"))
        caught += bool(failures)
    missing = "\n".join(line for line in eco_text.splitlines() if not line.startswith("UNTOUCHED hold"))
    try:
        read_figures(missing, "copy without the hold line")
        print("test: a copy without the hold line: PASSED")
    except ValueError:
        print("test: a copy without the hold line: fails as it must")
        caught += 1
    if caught != len(CHECKS) + 1:
        print("TEST UNTOUCHED COMPARE FAIL")
        sys.exit(1)
    print("TEST UNTOUCHED COMPARE PASS")


if __name__ == "__main__":
    main()
