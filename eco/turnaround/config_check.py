#!/usr/bin/env python3
# ============================================================================
# config_check.py : ECO sign-off configuration against the release's
# ============================================================================
"""Usage: config_check.py [--test] RELEASE_TOML ECO_TOML

The ECO's configuration must include the release's limits file and hold the
release's settings unchanged; only design, vars, files, frozen and goal may
differ. With --test, copies with another include, a changed clock entry and
a dropped crossing must each fail.
"""

import copy
import sys
import tomllib

LIMITS = "signoff/rxeq.limits.toml"
ECO_KEYS = {"design", "vars", "files", "frozen", "goal"}


def problems(release, eco):
    found = []
    if eco.get("include") != LIMITS or release.get("include") != LIMITS:
        found.append(f"include is {eco.get('include')!r}, not {LIMITS!r}")
    for key in sorted(set(release) | set(eco)):
        if key in ECO_KEYS or key == "include":
            continue
        if release.get(key) != eco.get(key):
            found.append(f"setting {key} differs from the release's")
    return found


def main():
    args = sys.argv[1:]
    test = args[:1] == ["--test"]
    if test:
        args = args[1:]
    with open(args[0], "rb") as handle:
        release = tomllib.load(handle)
    with open(args[1], "rb") as handle:
        eco = tomllib.load(handle)
    found = problems(release, eco)
    if not test:
        for line in found:
            print(f"config_check: {line}")
        print("CONFIG CHECK " + ("FAIL" if found else "PASS: the ECO's configuration includes "
                                 f"{LIMITS} and keeps every release setting"))
        sys.exit(1 if found else 0)

    damaged = []
    other = copy.deepcopy(eco)
    other["include"] = "signoff/other.limits.toml"
    damaged.append(("another include", other))
    clock = copy.deepcopy(eco)
    clock.setdefault("timing", {})["max_slew_ns"] = 0.5
    damaged.append(("a timing setting added", clock))
    crossing = copy.deepcopy(eco)
    crossing["crossing"] = crossing.get("crossing", [])[1:]
    damaged.append(("a crossing dropped", crossing))
    caught = 0
    for label, copy_ in damaged:
        result = problems(release, copy_)
        print(f"test: {label}: " + ("fails as it must" if result else "PASSED"))
        caught += bool(result)
    if caught != len(damaged):
        print("TEST CONFIG CHECK FAIL")
        sys.exit(1)
    print("TEST CONFIG CHECK PASS")


if __name__ == "__main__":
    main()
