#!/usr/bin/env python3
# ============================================================================
# clock_compare.py : clock report of release and ECO, by domain
# ============================================================================
"""Usage: clock_compare.py RELEASE_LOG_DIR ECO_LOG_DIR

Reads clock_report_final_SS.log and clock_report_final_FF.log of both folders
and prints insertion and skew of every domain before and after the ECO. Fails
when a log, a domain or a corner is missing, a line does not parse, the two
reports list different domains, or a domain of the ECO's database is over 350 ps
of insertion or 80 ps of skew.
"""

import re
import sys
from pathlib import Path

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
CORNERS = ("SS", "FF")
ROW = re.compile(r"^(\S+)\s+(SS|FF)\s+(\d+)\s+(\d+)\s+([\d.]+) ps\s+([\d.]+) ps\s+([\d.]+) ps\s+"
                 r"([\d.]+) ps\s+([\d.]+) ps\s+(PASS|FAIL)$")
OTHER = re.compile(r"^(clock\s+corner|limits:|insertion, mean|mean arrival:|database |CLOCK REPORT )")


def read_report(folder, corner):
    path = Path(folder) / f"clock_report_final_{corner}.log"
    if not path.is_file():
        sys.exit(f"clock_compare: {path} is missing  FAIL")
    rows = {}
    verdict = None
    lines = path.read_text().splitlines()
    # The session's banner and messages come before the table
    header = [index for index, line in enumerate(lines) if line.startswith("clock ")]
    if not header:
        sys.exit(f"clock_compare: {path} has no table header  FAIL")
    for line in lines[header[0]:]:
        match = ROW.match(line)
        if match:
            domain = match.group(1)
            rows[domain] = {
                "flops": int(match.group(3)),
                "insertion": float(match.group(5)),
                "skew": float(match.group(8)),
            }
        elif line.startswith("CLOCK REPORT"):
            verdict = line
        elif line.strip() and not OTHER.match(line) and not line.startswith("["):
            sys.exit(f"clock_compare: unparsed line in {path}: {line}  FAIL")
    if verdict is None or not rows:
        sys.exit(f"clock_compare: {path} has no verdict or no domain  FAIL")
    return rows


def main():
    release_dir, eco_dir = sys.argv[1:3]
    failures = 0
    print(f"{'clock':9} {'corner':6} {'flops':>12} {'insertion, ps':>22} {'skew, ps':>20}  verdict")
    print(f"{'':9} {'':6} {'before  after':>12} {'before  after  change':>22} {'before after change':>20}")
    for corner in CORNERS:
        before = read_report(release_dir, corner)
        after = read_report(eco_dir, corner)
        if sorted(before) != sorted(after):
            sys.exit(f"clock_compare: domains differ at {corner}: {sorted(before)} against {sorted(after)}  FAIL")
        for domain in before:
            b = before[domain]
            a = after[domain]
            ok = a["insertion"] <= INSERTION_MAX_PS and a["skew"] <= SKEW_MAX_PS
            failures += not ok
            print(f"{domain:9} {corner:6} {b['flops']:6d} {a['flops']:5d} "
                  f"{b['insertion']:7.1f} {a['insertion']:6.1f} {a['insertion'] - b['insertion']:+7.1f} "
                  f"{b['skew']:6.1f} {a['skew']:6.1f} {a['skew'] - b['skew']:+6.1f}  {'PASS' if ok else 'FAIL'}")
    print(f"limits: insertion at most {INSERTION_MAX_PS:.0f} ps, skew at most {SKEW_MAX_PS:.0f} ps, on the ECO's database")
    if failures:
        print(f"CLOCK COMPARE FAIL ({failures} failures)")
        sys.exit(1)
    print("CLOCK COMPARE PASS")


if __name__ == "__main__":
    main()
