# Clock budget check by branch
"""Hold the top level's trunk report to the clock budget of each branch.

    check_clock_budget.py TRUNK_REPORT

TRUNK_REPORT is the trunk report that the top's final stage writes
(build/sorong_dmap/final/trunk.rpt), on extracted parasitics at SS. The
budgets are those of the Sorong-DMAP specification, section 9.5:

1. each partition's clk pin is reached in at most 360 ps;
2. the top region's tree root is reached in at most 250 ps;
3. the top region's tree takes at most 310 ps;
4. a partition's tree, read from its slow timing view, takes at most 200 ps.

The check fails on a figure over its budget, on a missing tap or figure,
on an unparsed line, and on a missing report.
"""

import re
import sys

# Budgets in ps (specification, section 9.5)
PARTITION_TAP_LIMIT_PS = 360.0
TOP_ROOT_LIMIT_PS = 250.0
TOP_TREE_LIMIT_PS = 310.0
PARTITION_TREE_LIMIT_PS = 200.0
PARTITION_TAPS = ("part0", "part1", "part2", "part3")

# Report lines
HEADER = re.compile(r"^tap arrival from the clk pin")
TAP = re.compile(r"^tap (\S+)\s+(\S+)\s+slow\s+([0-9.]+) fast\s+([0-9.]+)(\s+OVER [0-9.]+)?$")
TOP_TREE = re.compile(r"^top_tree_latency_slow_ps min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+) skew ([0-9.]+)(\s+OVER [0-9.]+)?$")
PARTITION_VIEW = re.compile(r"^partition_view_latency_slow_ps min ([0-9.]+) max ([0-9.]+)$")
KNOWN = re.compile(r"^(tap_spread_slow_ps|top_root_input|top_tree_sinks|top_insertion_slow_ps|flat_estimate_slow_ps) ")


def main():
    if len(sys.argv) != 2:
        print("usage: check_clock_budget.py TRUNK_REPORT")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL: cannot read the trunk report: {error}")
        return 1

    taps = {}
    top_tree = None
    partition_tree = None
    faults = []
    for line in lines:
        match = TAP.match(line)
        if match:
            taps[match.group(1)] = float(match.group(3))
            continue
        match = TOP_TREE.match(line)
        if match:
            top_tree = (float(match.group(1)), float(match.group(3)))
            continue
        match = PARTITION_VIEW.match(line)
        if match:
            partition_tree = (float(match.group(1)), float(match.group(2)))
            continue
        if HEADER.match(line) or KNOWN.match(line):
            continue
        faults.append(f"unparsed line: {line}")

    # Taps
    for name in PARTITION_TAPS:
        if name not in taps:
            faults.append(f"no tap {name}")
            continue
        state = "over" if taps[name] > PARTITION_TAP_LIMIT_PS else "within"
        print(f"tap {name}: {taps[name]:.1f} ps, {state} {PARTITION_TAP_LIMIT_PS:.0f} ps")
        if taps[name] > PARTITION_TAP_LIMIT_PS:
            faults.append(f"tap {name} at {taps[name]:.1f} ps over {PARTITION_TAP_LIMIT_PS:.0f} ps")
    if "top" not in taps:
        faults.append("no tap top")
    else:
        print(f"top region root: {taps['top']:.1f} ps, limit {TOP_ROOT_LIMIT_PS:.0f} ps")
        if taps["top"] > TOP_ROOT_LIMIT_PS:
            faults.append(f"top region root at {taps['top']:.1f} ps over {TOP_ROOT_LIMIT_PS:.0f} ps")

    # Trees
    if top_tree is None:
        faults.append("no top_tree_latency_slow_ps line")
    else:
        print(f"top region tree: {top_tree[0]:.1f} to {top_tree[1]:.1f} ps, limit {TOP_TREE_LIMIT_PS:.0f} ps")
        if top_tree[1] > TOP_TREE_LIMIT_PS:
            faults.append(f"top region tree at {top_tree[1]:.1f} ps over {TOP_TREE_LIMIT_PS:.0f} ps")
    if partition_tree is None:
        faults.append("no partition_view_latency_slow_ps line")
    else:
        print(f"partition tree (slow view): {partition_tree[0]:.1f} to {partition_tree[1]:.1f} ps, "
              f"limit {PARTITION_TREE_LIMIT_PS:.0f} ps")
        if partition_tree[1] > PARTITION_TREE_LIMIT_PS:
            faults.append(f"partition tree at {partition_tree[1]:.1f} ps over {PARTITION_TREE_LIMIT_PS:.0f} ps")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults")
        return 1
    print("PASS: every branch within its clock budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
