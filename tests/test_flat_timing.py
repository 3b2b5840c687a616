# Flat timing driver tests

"""Runs scripts/flat_timing.py on the crafted case in tests/cases/flat and on
variants of it made in a scratch folder, and checks that the driver passes the
good case and fails every bad one with a non-zero exit:

1. the crafted case as written: pass (exit 0);
2. a partition folder without its FF SPEF: cannot judge (exit 2);
3. a top whose clock branch to its own flops is slowed in its SPEF: the skew
   is over its 100 ps limit (exit 1);
4. a top SPEF without one net: an unannotated net (exit 2);
5. a top netlist with a cell that has no Liberty view: not linked (exit 2);
6. a session report with a line the driver cannot read: cannot judge;
7. the crafted case with an insertion limit set below its tree: the
   insertion is over its limit (exit 1);
8. a top netlist with three partition instances in place of four: cannot
   judge (exit 2);
9. input delays that count from the clock's ideal edge at its source, with no
   reference pin: cannot judge (exit 2);
10. input delays that count from one chosen register, not from the mean
    clock arrival of both levels: cannot judge (exit 2);
11. a session report in which clocked register pins have no clock arrival
    (as the kit's clock gate Liberty gives in shift mode): cannot judge;
12. the clock gate Liberty correction on crafted Liberty text: the condition
    is dropped from the GCLK timing arc only, and a library without it, or
    with it twice in one cell, is refused.

The crafted case is a small top with four instances of a two-flop partition,
hand-written netlists and SPEF, and its own SDC (tests/cases/flat/tiny.sdc).
"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "scripts"))

import flat_timing

DRIVER = REPOSITORY / "scripts" / "flat_timing.py"
CASE = REPOSITORY / "tests" / "cases" / "flat"
CASE_SDC = CASE / "tiny.sdc"
CORNERS = ["SS", "FF"]

# Slowed clock branch: the net from the top's clock root to its flops
SLOW_NET = "clk_top"
SLOW_RESISTANCE_SCALE = 400.0
SLOW_CAPACITANCE_SCALE = 10.0
DROPPED_NET = "launch"

# Below the crafted tree's 85 ps
LOW_INSERTION_LIMIT_PS = 50

# Port delays of the crafted SDC, replaced by the variants
REFERENCED_DELAYS = ("set_input_delay {*}$at_clk -max 200 [get_ports din]\n"
                     "set_input_delay {*}$at_clk -min 100 [get_ports din]\n")
IDEAL_DELAYS = ("set_input_delay -clock clk -max 200 [get_ports din]\n"
                "set_input_delay -clock clk -min 100 [get_ports din]\n")
ONE_REGISTER_DELAYS = ("set_input_delay -clock clk -reference_pin [get_pins launch_reg/CLK] "
                       "-max 200 [get_ports din]\n"
                       "set_input_delay -clock clk -reference_pin [get_pins launch_reg/CLK] "
                       "-min 100 [get_ports din]\n")

# Crafted clock gate Liberty: the condition on the GCLK timing arc, and the
# same text on an internal power group, which stays
GATE_LIBERTY = """library (crafted) {
  cell (ICGx1_ASAP7_75t_R) {
    pin (GCLK) {
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (scalar) { values ("1.0"); }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) {
      timing () {
        related_pin : "CLK";
      }
    }
  }
}
"""


class Failure(Exception):
    pass


def progress(text):
    print("test_flat_timing: " + text, flush=True)


def run_driver(top, part, out, extra=(), sdc=CASE_SDC):
    command = [sys.executable, str(DRIVER), str(top), str(part), "--sdc", str(sdc),
               "--no-signoff-figures", "--out", str(out), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("flat_timing:")]
    for line in verdicts:
        progress("  driver said: " + line)
    progress(f"  driver exit status {result.returncode}")
    return result.returncode, result.stdout + result.stderr


def expect(status, output, wanted_status, wanted_text):
    if status != wanted_status or wanted_text not in output:
        print(output[-3000:])
        raise Failure(f"expected exit {wanted_status} with {wanted_text!r}, got {status}")


def copy_level(name, scratch):
    target = scratch / name
    shutil.copytree(CASE / name, target)
    return target


def edit_net(spef, net, edit):
    """Applies edit to the lines of one D_NET section of a SPEF file."""
    lines = spef.read_text().splitlines()
    output = []
    inside = False
    section = None
    for line in lines:
        if line.startswith("*D_NET "):
            inside = line.split()[1] == net
        if inside:
            if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                section = line
            edited = edit(line, section)
            if edited is not None:
                output.append(edited)
            if line.startswith("*END"):
                inside = False
                section = None
        else:
            output.append(line)
    spef.write_text("\n".join(output) + "\n")


def slow_values(line, section):
    fields = line.split()
    if section == "*CAP" and len(fields) == 3 and fields[0].isdigit():
        return f"{fields[0]} {fields[1]} {float(fields[2]) * SLOW_CAPACITANCE_SCALE:.6f}"
    if section == "*RES" and len(fields) == 4 and fields[0].isdigit():
        return f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * SLOW_RESISTANCE_SCALE:.3f}"
    return line


def drop_line(line, section):
    return None


# Cases

def test_good(scratch):
    progress("1. crafted case as written: expect a pass")
    status, output = run_driver(CASE / "top", CASE / "part", scratch / "good")
    expect(status, output, flat_timing.EXIT_PASS, "flat_timing: PASS")
    report = (scratch / "good" / "clock_tree.rpt").read_text()
    # The tree is measured in the first mode at each corner
    sections = re.split(r"^## session ", report, flags=re.M)[1:]
    names = sorted(section.split()[0] for section in sections)
    if names != sorted(f"{flat_timing.MODES[0]}_{corner}" for corner in CORNERS):
        raise Failure(f"the good case measured the tree in sessions {names}, not in the "
                      f"first mode at each corner")
    for section in sections:
        if "clock clk: 13 register and SRAM clock pins read" not in section:
            raise Failure("the good case did not read 13 clock pins in every session")
        taps = [line for line in section.splitlines()
                if re.match(r"  u_part\d: .* at u_part", line)]
        if len(taps) != 4:
            raise Failure("the good case did not report four taps in every session")


def test_missing_spef(scratch):
    progress("2. partition folder without its FF SPEF: expect exit 2")
    part = copy_level("part", scratch / "missing")
    (part / "parasitics" / "FF.spef").unlink()
    status, output = run_driver(CASE / "top", part, scratch / "missing" / "out")
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE, "missing FF SPEF")


def test_skew_over_limit(scratch):
    progress("3. top clock branch slowed in its SPEF: expect the skew limit to fail")
    top = copy_level("top", scratch / "slow")
    for corner in CORNERS:
        edit_net(top / "parasitics" / f"{corner}.spef", SLOW_NET, slow_values)
    status, output = run_driver(top, CASE / "part", scratch / "slow" / "out")
    expect(status, output, flat_timing.EXIT_OVER_LIMIT, "clk skew")
    report = (scratch / "slow" / "out" / "clock_tree.rpt").read_text()
    if "over 100 ps" not in report:
        raise Failure("the clock report does not name the skew limit")
    if "insertion" in report.split("verdict:")[1]:
        raise Failure("the slowed branch also broke the insertion limit; the case "
                      "should isolate skew")


def test_unannotated(scratch):
    progress(f"4. top SPEF without net {DROPPED_NET}: expect an unannotated net")
    top = copy_level("top", scratch / "unannotated")
    for corner in CORNERS:
        edit_net(top / "parasitics" / f"{corner}.spef", DROPPED_NET, drop_line)
    status, output = run_driver(top, CASE / "part", scratch / "unannotated" / "out")
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE, "1 partially annotated")


def test_unlinked(scratch):
    progress("5. top netlist with a cell that has no Liberty view: expect a link failure")
    top = copy_level("top", scratch / "unlinked")
    netlist = top / "layout" / "final.v"
    netlist.write_text(netlist.read_text().replace(" DFFHQNx1_ASAP7_75t_R launch_reg ",
                                                   " DFFHQNx9_ASAP7_75t_R launch_reg "))
    status, output = run_driver(top, CASE / "part", scratch / "unlinked" / "out")
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE,
           "module DFFHQNx9_ASAP7_75t_R not found for instance launch_reg")


def test_missing_instance(scratch):
    progress("8. top netlist with three partition instances: expect a refusal before sta")
    top = copy_level("top", scratch / "three")
    netlist = top / "layout" / "final.v"
    netlist.write_text(netlist.read_text().replace(" tiny_part u_part3 ", " tiny_spare u_part3 "))
    status, output = run_driver(top, CASE / "part", scratch / "three" / "out")
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE, "3 instances of tiny_part, 4 expected")


def test_unparsed_line(scratch):
    progress("6. session report with an unreadable line: expect the parser to refuse it")
    good = "session\tdesign=x\tmode=func\tcorner=SS\nend\n"
    flat_timing.parse_report(good, "good report")
    bad_reports = {
        "unknown tag": good.replace("end\n", "Warning: something\nend\n"),
        "field without a value": good.replace("mode=func", "mode"),
        "missing field": good.replace("\tcorner=SS", ""),
        "no end line": good.replace("end\n", ""),
    }
    for name, text in bad_reports.items():
        try:
            flat_timing.parse_report(text, name)
        except flat_timing.CannotJudge as problem:
            progress(f"  {name}: refused ({problem})")
            continue
        raise Failure(f"the parser accepted a report with {name}")


def test_insertion_over_limit(scratch):
    progress(f"7. crafted case with an insertion limit of {LOW_INSERTION_LIMIT_PS} ps: "
             f"expect the insertion limit to fail")
    status, output = run_driver(CASE / "top", CASE / "part", scratch / "insertion",
                                ["--insertion-limit-ps", str(LOW_INSERTION_LIMIT_PS)])
    expect(status, output, flat_timing.EXIT_OVER_LIMIT, "clk insertion")


def sdc_variant(scratch, name, delays):
    """The crafted SDC with its din delays replaced."""
    text = CASE_SDC.read_text()
    if REFERENCED_DELAYS not in text:
        raise Failure("the crafted SDC no longer holds the din delays the variants replace")
    target = scratch / name / "variant.sdc"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(REFERENCED_DELAYS, delays))
    return target


def test_ideal_reference(scratch):
    progress("9. input delays from the clock's ideal edge: expect a refusal")
    sdc = sdc_variant(scratch, "ideal", IDEAL_DELAYS)
    status, output = run_driver(CASE / "top", CASE / "part", scratch / "ideal" / "out", sdc=sdc)
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE, "count from the clock's ideal edge")


def test_one_register_reference(scratch):
    progress("10. input delays from one chosen register: expect a refusal")
    sdc = sdc_variant(scratch, "one_register", ONE_REGISTER_DELAYS)
    status, output = run_driver(CASE / "top", CASE / "part", scratch / "one_register" / "out",
                                sdc=sdc)
    expect(status, output, flat_timing.EXIT_CANNOT_JUDGE, "not from the block-wide mean")


def test_no_arrival(scratch):
    progress("11. session report with clocked pins that have no arrival: expect a refusal")
    report = scratch / "good" / "sessions" / "func_SS.rpt"
    log = scratch / "good" / "sessions" / "func_SS.log"
    if not report.is_file():
        raise Failure("the good case left no session report to edit")
    plan = {"expected_blocks": 4, "block_cell": "tiny_part", "link_test": False}
    flat_timing.judge_session("func_SS", 0, report, log, plan)
    lines = report.read_text().splitlines()
    edited = []
    for line in lines:
        if line.startswith("registers\t"):
            fields = dict(field.split("=", 1) for field in line.split("\t")[1:])
            arrived = int(fields["arrived"]) - 2
            line = (f"registers\tclock_pins={fields['clock_pins']}\tclocked={fields['clocked']}"
                    f"\tarrived={arrived}")
            edited.append("no_arrival\tclock=clk\tpin=capture_reg0/CLK")
            edited.append("no_arrival\tclock=clk\tpin=capture_reg1/CLK")
        edited.append(line)
    bad = scratch / "no_arrival" / "func_SS.rpt"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text("\n".join(edited) + "\n")
    try:
        flat_timing.judge_session("func_SS", 0, bad, log, plan)
    except flat_timing.CannotJudge as problem:
        if "have a clock arrival" not in str(problem):
            raise Failure(f"refused for another reason: {problem}")
        progress(f"  refused ({problem})")
        return
    raise Failure("the driver accepted clocked pins without an arrival")


def test_gate_liberty(scratch):
    progress("12. clock gate Liberty correction on crafted text")
    folder = scratch / "gate"
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "crafted.lib"
    source.write_text(GATE_LIBERTY)
    target = folder / "out" / "crafted.lib"
    cells = flat_timing.corrected_gate_liberty(source, target)
    corrected = target.read_text()
    if cells != ["ICGx1_ASAP7_75t_R"] or corrected.count(flat_timing.GATE_CONDITION) != 1:
        raise Failure(f"the correction dropped the wrong lines: cells {cells}")
    if corrected.index(flat_timing.GATE_CONDITION) < corrected.index("internal_power"):
        raise Failure("the condition left on the timing arc, not the power group")
    bad_texts = {
        "no condition": GATE_LIBERTY.replace('        when : "(ENA) + (!ENA * SE)";\n        cell_fall',
                                             "        cell_fall"),
        "condition twice": GATE_LIBERTY.replace("timing_type : combinational_fall;",
                                                "timing_type : combinational_fall;\n        "
                                                + flat_timing.GATE_CONDITION),
        "no clock gate": GATE_LIBERTY.replace("ICGx1", "BUFx1"),
    }
    for name, text in bad_texts.items():
        if text == GATE_LIBERTY:
            raise Failure(f"the {name} variant is the crafted text itself")
        source.write_text(text)
        try:
            flat_timing.corrected_gate_liberty(source, target)
        except flat_timing.CannotJudge as problem:
            progress(f"  {name}: refused ({problem})")
            continue
        raise Failure(f"the correction accepted a library with {name}")


TESTS = [test_good, test_missing_spef, test_skew_over_limit, test_unannotated,
         test_unlinked, test_unparsed_line, test_insertion_over_limit, test_missing_instance,
         test_ideal_reference, test_one_register_reference, test_no_arrival, test_gate_liberty]


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--keep", help="scratch folder to keep (default: a temporary one)")
    args = parser.parse_args()
    if args.keep:
        scratch = Path(args.keep)
        shutil.rmtree(scratch, ignore_errors=True)
        scratch.mkdir(parents=True)
        context = None
    else:
        context = tempfile.TemporaryDirectory(prefix="flat_timing_", dir="/tmp")
        scratch = Path(context.name)
    failures = 0
    for test in TESTS:
        try:
            test(scratch)
            progress("  ok")
        except Failure as problem:
            failures += 1
            progress(f"  FAILED: {problem}")
    if context:
        context.cleanup()
    progress(f"{len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
