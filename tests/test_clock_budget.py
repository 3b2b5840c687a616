# Clock budget check tests
"""Run scripts/check_clock_budget.py on written trunk reports, good and bad.

The cases in tests/cases/clock_budget are trunk reports written for this
test: good.rpt keeps every budget (figures of a trial of the top's tree
stage), over.rpt has one partition tap and the top region's tree over their
budgets, missing_tap.rpt lacks a partition's tap, and unparsed.rpt has a
line that the check does not know.
"""

import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "check_clock_budget.py")
CASES = os.path.join(REPOSITORY, "tests", "cases", "clock_budget")

# Case, expected exit code, lines the output must hold
TESTS = [
    ("good.rpt", 0, ["PASS: every branch within its clock budget"]),
    ("over.rpt", 1, ["fault: tap part2 at 371.2 ps over 360 ps",
                     "fault: top region tree at 329.7 ps over 310 ps", "FAIL: 2 faults"]),
    ("missing_tap.rpt", 1, ["fault: no tap part3", "FAIL: 1 faults"]),
    ("unparsed.rpt", 1, ["fault: unparsed line: top tree spread unknown"]),
    ("absent.rpt", 1, ["FAIL: cannot read the trunk report"]),
]


def main():
    failed = 0
    for case, expected_code, expected_lines in TESTS:
        result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, case)],
                                capture_output=True, text=True)
        missing = [line for line in expected_lines if line not in result.stdout]
        ok = result.returncode == expected_code and not missing
        print(f"test_clock_budget: {case}: {'ok' if ok else 'FAIL'}")
        if not ok:
            failed += 1
            print(result.stdout)
            for line in missing:
                print(f"test_clock_budget:   missing: {line}")
    print(f"test_clock_budget: {len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
