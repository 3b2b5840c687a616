# Build comparison test

import os
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPOSITORY, "scripts", "compare_runs.py")
CASES = os.path.join("tests", "cases", "compare_runs")

# Cases
# run_same differs from run_a only in dates, run times and memory figures;
# run_bad has one setup slack figure changed in its place stage's report.
REFERENCE = os.path.join(CASES, "run_a")
SAME = os.path.join(CASES, "run_same")
BAD = os.path.join(CASES, "run_bad")
BAD_SIGN = "differs  place: slack.rpt line 1/1"


def run(arguments):
    command = [sys.executable, CHECK] + arguments
    print(f"test_compare_runs: running {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    print(result.stdout + result.stderr, flush=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []

    # Dates and run times alone compare equal
    code, output = run([REFERENCE, SAME])
    if code != 0 or "equal    place" not in output or "equal    cts" not in output:
        failures.append(f"the same run compared unequal (exit {code})")

    # A changed figure fails, and names its stage and line
    code, output = run([REFERENCE, BAD])
    if code != 1:
        failures.append(f"the bad run did not fail (exit {code})")
    if BAD_SIGN not in output:
        failures.append(f"the bad run has no line '{BAD_SIGN}'")
    if "equal    cts" not in output:
        failures.append("the bad run's unchanged stage was not equal")

    # A missing build fails
    code, output = run([REFERENCE, os.path.join(CASES, "missing")])
    if code != 2 or "compare_runs: FAIL" not in output:
        failures.append(f"a missing build did not fail (exit {code})")

    # A manifest of one run: the same run compares equal with it, the bad
    # run differs in its place stage, and a manifest line that can't be
    # parsed stops the comparison
    with tempfile.TemporaryDirectory(prefix="test_compare_runs_") as work:
        manifest = os.path.join(work, "run_a.tsv")
        code, output = run(["--write-manifest", manifest, REFERENCE])
        if code != 0 or not os.path.isfile(manifest):
            failures.append(f"the manifest was not written (exit {code})")
        code, output = run(["--manifest", manifest, SAME])
        if code != 0 or "equal    place" not in output:
            failures.append(f"the same run differed from the manifest (exit {code})")
        code, output = run(["--manifest", manifest, BAD])
        if code != 1 or "differs  place: slack.rpt differs" not in output:
            failures.append(f"the bad run did not differ from the manifest (exit {code})")
        # --under limits the manifest's side too: the bad run's cts stage
        # alone compares equal with the whole run's manifest
        code, output = run(["--manifest", manifest, BAD, "--under", "cts"])
        if code != 0 or "equal    cts" not in output or "place" in output:
            failures.append(f"--under cts against the whole manifest did not compare cts alone (exit {code})")
        # A manifest of the place stage alone holds no other stage
        place_only = os.path.join(work, "place_only.tsv")
        code, output = run(["--write-manifest", place_only, REFERENCE, "--under", "place"])
        with open(place_only, encoding="utf-8") as handle:
            stages = {line.split("\t")[0] for line in handle if not line.startswith("#")}
        if code != 0 or stages != {"place"}:
            failures.append(f"--under place wrote the stages {sorted(stages)} (exit {code})")
        broken = os.path.join(work, "broken.tsv")
        with open(manifest, encoding="utf-8") as handle:
            text = handle.read()
        with open(broken, "w", encoding="utf-8") as handle:
            handle.write(text + "place\tslack.rpt\tnot a digest\n")
        code, output = run(["--manifest", broken, REFERENCE])
        if code != 2 or "not parsed" not in output:
            failures.append(f"a broken manifest did not stop the comparison (exit {code})")

    for failure in failures:
        print(f"test_compare_runs: FAIL, {failure}")
    if failures:
        return 1
    print("test_compare_runs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
