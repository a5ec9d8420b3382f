#!/usr/bin/env python3
# ==============================================================================
# signoff_verdict.py
# One line from a sign-off run's report: its verdict and its count of checks
# ==============================================================================
"""Prints 'SIGNOFF <VERDICT>' and the checks by status from the report.json
that a sign-off run writes, and exits 0 only for the verdict PASS. A missing
or unreadable report, a report without a verdict or without checks, exits 2
and prints nothing, so that the caller writes no verdict it did not read."""

import json
import sys
from collections import Counter


def main(argv):
    if len(argv) != 2:
        print("usage: signoff_verdict.py REPORT_JSON", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        statuses = Counter(check["status"] for check in checks.values())
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"signoff_verdict: {argv[1]}: {error!r}", file=sys.stderr)
        return 2
    if not isinstance(verdict, str) or not checks:
        print(f"signoff_verdict: {argv[1]}: no verdict or no checks", file=sys.stderr)
        return 2
    counts = ", ".join(f"{statuses[name]} {name}" for name in sorted(statuses))
    print(f"SIGNOFF {verdict} ({report.get('name', '?')}: {counts})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
