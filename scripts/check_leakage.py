#!/usr/bin/env python3
# ============================================================================
# check_leakage.py  Standard-cell leakage at SS against its limit
# ============================================================================
"""Reads the leakage line of the final stage's log. Usage:

    check_leakage.py FINAL_LOG LIMIT_MW
"""

import re
import sys


def main():
    log, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = open(log).read()
    except OSError as error:
        print(f"FAIL  {log}: {error}")
        return 1
    lines = re.findall(r"^Leakage at SS, 100 C: standard cells (\S+) mW, SRAM views (\S+) mW$", text, re.M)
    if len(lines) != 1:
        print(f"FAIL  {log} has {len(lines)} leakage lines, expected one")
        return 1
    try:
        leakage = float(lines[0][0])
    except ValueError:
        print(f"FAIL  {log}: leakage '{lines[0][0]}' is not a number")
        return 1
    if leakage > limit:
        print(f"FAIL  standard-cell leakage {leakage:.3f} mW at SS, 100 C exceeds {limit:.3f} mW")
        return 1
    print(f"PASS  standard-cell leakage {leakage:.3f} mW at SS, 100 C, limit {limit:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
