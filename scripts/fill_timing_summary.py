#!/usr/bin/env python3
# ============================================================================
# fill_timing_summary.py   Slack with the fill extracted, by corner and mode
# ============================================================================
"""Reads the FILL_TIMING lines of the fill timing sessions' logs and exits 1
when a log has none, or when setup or hold slack is negative."""

import argparse
import re
import sys

LINE = re.compile(r"^FILL_TIMING (\S+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$")


def read(path):
    found = []
    try:
        with open(path) as stream:
            for line in stream:
                match = LINE.match(line.strip())
                if match:
                    found.append((match.group(1), float(match.group(2)), float(match.group(3))))
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if len(found) != 1:
        return None, f"{path}: {len(found)} FILL_TIMING lines, expected one"
    return found[0], None


def main():
    parser = argparse.ArgumentParser(description="Judge slack with the metal fill extracted.")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = False
    print(f"{'session':<20} {'setup ns':>9} {'hold ns':>9}")
    for path in args.logs:
        result, problem = read(path)
        if problem:
            print(f"FAIL input {problem}")
            failed = True
            continue
        name, setup, hold = result
        verdict = "" if setup >= 0 and hold >= 0 else "  FAIL"
        failed |= bool(verdict)
        print(f"{name:<20} {setup:>9.3f} {hold:>9.3f}{verdict}")
    print("FAIL fill timing" if failed else "PASS fill timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
