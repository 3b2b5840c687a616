# Flat timing of the whole block
"""Times the block flat in OpenSTA from the levels' sign-off outputs.

The top's final netlist and the partition's final netlist are linked flat,
the top's SPEF is read for the top and the partition's SPEF once for each
instance (read_spef -path). scripts/flat_timing.tcl runs one sta session for
each mode and corner, at most --jobs at a time, and this driver parses what
each session writes, checks the link and the annotation, checks that every
register clock pin has a clock arrival and that every port delay counts from
the mean clock arrival over the registers of both levels (Sorong-DMAP
specification, section 8.5), reports setup and hold with the worst paths
across and inside the partitions, and measures clock insertion delay and
skew at each corner of the first mode. The kit's sequential Liberty is read
through a corrected copy written under the output folder (section 8.6).

    flat_timing.py TOP_OUT BLOCK_OUT            the whole block
    flat_timing.py --alone BLOCK_OUT            a partition by itself
    flat_timing.py --link-test NETLIST BLOCK_OUT  link a top netlist only

TOP_OUT and BLOCK_OUT are sign-off output folders (build/signoff/NAME) with
layout/final.v and parasitics/CORNER.spef. A link test reports no figures.

Exit status: 0 pass; 1 a slack, insertion or skew over its limit; 2 the run
could not be judged (a missing file, a link or annotation fault, a session
that failed, or a report line that could not be parsed).
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
TOP_SDC = ROOT / "constraints" / "sorong_dmap.sdc"
BLOCK_SDC = ROOT / "constraints" / "dmap_part.sdc"

# Kit Liberty
# The standard-cell groups and file dates of flow/sorong_dmap/load.tcl
# (corner_libraries); the SRAMs have a typical view only, which serves every
# corner with the SDC's extra derate.
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
LIBERTY_DIR = PLATFORM_DIR / "lib" / "NLDM"
CELL_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)\b")
MACRO_PREFIX = "fakeram"

# Modes, corners and limits
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
SLOW_CORNER = "SS"
MAIN_CLOCK = "clk"
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
BLOCK_INSTANCES = 4
SESSION_TIMEOUT_S = 3 * 3600
STA = "sta"

# Exit codes
EXIT_PASS = 0
EXIT_OVER_LIMIT = 1
EXIT_CANNOT_JUDGE = 2

# Report lines: tag and the keys it must carry
REPORT_FIELDS = {
    "session": ["design", "mode", "corner"],
    "no_liberty": ["instance", "cell"],
    "link": ["design", "leaf_instances", "hierarchical_instances", "no_liberty", "blocks"],
    "block": ["instance", "cell", "leaf_instances"],
    "spef": ["path", "file"],
    "unannotated_pin": ["kind", "pin"],
    "annotation": ["unannotated", "floating", "partial", "listed"],
    "clock_defined": ["name", "period_ps"],
    "derate": ["cell", "early", "late"],
    "registers": ["clock_pins", "clocked", "arrived"],
    "no_arrival": ["clock", "pin"],
    "reference": ["clock", "pins"],
    "port_reference": ["kind", "clock", "pin", "delays", "pin_mean_ps"],
    "check": ["type", "worst_slack_ps", "tns_ps", "violations"],
    "path": ["type", "class", "found"],
    "sink_unclocked": ["clock", "pin"],
    "sink": ["clock", "pin", "cell", "region", "insertion_ps", "late_ps"],
    "clock_tree": ["clock", "sinks"],
    "tap": ["instance", "pin", "insertion_ps", "late_ps"],
    "end": [],
}
PATH_FOUND_FIELDS = ["start", "end", "slack_ps"]
REFERENCE_FIELDS = ["block_mean_ps", "top_mean_ps", "top_pins", "partition_mean_ps",
                    "partition_pins", "helper_mean_ps", "nearest_pin", "nearest_ps"]
CLOCK_TREE_FIELDS = ["max_ps", "max_pin", "min_ps", "min_pin", "skew_ps", "mean_ps",
                     "late_max_ps", "late_max_pin"]
PATH_CLASSES = ["worst", "top_to_partition", "partition_to_top", "inside_partition"]
FLOATING_LISTED = 40

# Port reference
# A port delay's reference pin may stand this far from the block-wide mean
# beyond the nearest pin's own distance (rounding of the report).
REFERENCE_TOLERANCE_PS = 0.01

# Clock gate Liberty
# OpenSTA drops the arcs without a condition between two pins when another
# arc between them has a condition that the case analysis makes true. The
# kit's clock gates carry "(ENA) + (!ENA * SE)" on their CLK to GCLK fall
# arc, which scan_en = 1 makes true in shift mode: the rising CLK to GCLK arc
# is then dropped, and every register behind a clock gate loses its clock.
# The sessions read a copy of the group without that condition, as the
# sign-off command's own copy of the Liberty has it.
GATE_GROUP = "SEQ"
GATE_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'

# sta log lines that fail a session
LOG_ERROR = re.compile(r"^(Error|\[ERROR)")
LOG_SPEF_MISS = re.compile(r"^Warning \d+: .*\.spef.* not found")
LOG_LINK_MISS = re.compile(r"^Warning \d+: .* not found for instance")


class CannotJudge(Exception):
    """An input or a session that leaves the result undecided."""


def say(text):
    print(text, flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotJudge(f"missing {what}: {path}")
    return path


# Netlist scan

def scan_netlist(path):
    """Modules defined, instances by master, and cell flavors used."""
    defined = []
    masters = {}
    flavors = set()
    instance_line = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                defined.append(line.split()[1].split("(")[0])
                continue
            match = instance_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                masters.setdefault(match.group(1), []).append(match.group(2))
            for flavor in CELL_FLAVOR.findall(line):
                flavors.add(flavor)
    return defined, masters, flavors


def sdc_flavors(path):
    return set(CELL_FLAVOR.findall(Path(path).read_text()))


def liberty_files(corner, flavors, macros):
    files = []
    for flavor in sorted(flavors):
        vt = FLAVOR_NAMES[flavor]
        for group, date, suffix in CELL_GROUPS:
            files.append(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}")
    for macro in sorted(macros):
        files.append(LIBERTY_DIR / f"{macro}.lib")
    return files


def corrected_gate_liberty(source, target):
    """Writes source without the clock gates' conditional clock arc guard.

    Drops GATE_CONDITION where it stands in a timing group of the GCLK pin of
    an ICG cell, once in each such cell; returns the cells corrected. Any
    other count means the kit differs from what the correction was made for.
    """
    kept = []
    groups = []
    dropped = {}
    gate_cells = []
    with open(source) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped == GATE_CONDITION and len(groups) >= 3:
                cell, pin, group = groups[-3], groups[-2], groups[-1]
                if (cell[0] == "cell" and cell[1].startswith("ICG") and pin == ("pin", "GCLK")
                        and group[0] == "timing"):
                    dropped[cell[1]] = dropped.get(cell[1], 0) + 1
                    continue
            kept.append(line)
            opened = line.count("{")
            closed = line.count("}")
            if opened:
                header = stripped.split("{")[0]
                keyword, _, rest = header.partition("(")
                name = rest.split(")")[0].strip().strip('"')
                groups.append((keyword.strip(), name))
                match = GATE_CELL.match(line)
                if match:
                    gate_cells.append(match.group(1))
                for _ in range(opened - 1):
                    groups.append(("", ""))
            for _ in range(closed):
                if not groups:
                    raise CannotJudge(f"{source}: unbalanced braces")
                groups.pop()
    if not gate_cells:
        raise CannotJudge(f"{source}: no ICG cell found")
    wrong = [cell for cell in gate_cells if dropped.get(cell) != 1]
    if wrong:
        raise CannotJudge(f"{source}: the clock arc condition {GATE_CONDITION!r} was not "
                          f"found exactly once in {', '.join(wrong)}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(kept))
    return sorted(dropped)


def correct_gate_libraries(plan, out_dir):
    """Swaps the plan's sequential Liberty files for corrected copies."""
    copies = {}
    for corner, files in plan["liberty"].items():
        swapped = []
        for path in files:
            if f"_{GATE_GROUP}_" in Path(path).name:
                target = out_dir / "liberty" / Path(path).name
                if path not in copies:
                    cells = corrected_gate_liberty(path, target)
                    copies[path] = (target, cells)
                    say(f"clock gate Liberty: {len(cells)} cells corrected in {target}")
                swapped.append(target)
            else:
                swapped.append(path)
        plan["liberty"][corner] = swapped
    plan["gate_copies"] = copies


# Report parsing

def parse_report(text, source):
    """Parses a session report; any line it cannot read is an error."""
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        tag = fields[0]
        if tag not in REPORT_FIELDS:
            raise CannotJudge(f"{source}:{number}: unparsed report line: {line!r}")
        values = {}
        for field in fields[1:]:
            key, separator, value = field.partition("=")
            if not separator or not key:
                raise CannotJudge(f"{source}:{number}: unparsed field {field!r}")
            values[key] = value
        needed = list(REPORT_FIELDS[tag])
        if tag == "path" and values.get("found") == "1":
            needed += PATH_FOUND_FIELDS
        if tag == "clock_tree" and values.get("sinks", "0") != "0":
            needed += CLOCK_TREE_FIELDS
        if tag == "reference" and values.get("pins", "0") != "0":
            needed += REFERENCE_FIELDS
        missing = [key for key in needed if key not in values]
        if missing:
            raise CannotJudge(f"{source}:{number}: {tag} line lacks {', '.join(missing)}")
        records.append((tag, values))
    if not records or records[-1][0] != "end":
        raise CannotJudge(f"{source}: report ends early (no end line)")
    return records


def number(values, key, source):
    try:
        return float(values[key])
    except ValueError:
        raise CannotJudge(f"{source}: {key}={values[key]!r} is not a number")


# Inputs

def level_files(out_dir, corners):
    """Netlist and SPEF of one level's sign-off output."""
    out_dir = Path(out_dir)
    netlist = require(out_dir / "layout" / "final.v", "netlist")
    spefs = {}
    for corner in corners:
        spefs[corner] = require(out_dir / "parasitics" / f"{corner}.spef", f"{corner} SPEF")
    return netlist, spefs


def signoff_figures(out_dir):
    path = require(Path(out_dir) / "report.json", "sign-off report")
    report = json.loads(path.read_text())
    return path, report.get("verdict", "?"), report.get("figures", {})


def build_plan(args):
    """Decides the design, files and sessions from the arguments."""
    plan = {"modes": args.modes, "corners": args.corners, "link_test": bool(args.link_test)}
    block_out = Path(args.block_out)

    if args.alone:
        block_netlist, block_spefs = level_files(block_out, args.corners)
        defined, masters, flavors = scan_netlist(block_netlist)
        if len(defined) != 1:
            raise CannotJudge(f"{block_netlist}: expected one module, found {defined}")
        plan.update(design=defined[0], block_cell="", netlists=[block_netlist],
                    sdc=Path(args.sdc or BLOCK_SDC), expected_blocks=0)
        plan["spef"] = {corner: [("", block_spefs[corner])] for corner in args.corners}
        plan["levels"] = {"partition": block_out}
    else:
        block_netlist, block_spefs = level_files(block_out, args.corners)
        block_defined, block_masters, block_flavors = scan_netlist(block_netlist)
        if len(block_defined) != 1:
            raise CannotJudge(f"{block_netlist}: expected one module, found {block_defined}")
        block_cell = block_defined[0]
        if args.link_test:
            top_netlist = require(args.link_test, "top netlist")
            top_spefs = {}
            if args.link_spef:
                top_spefs = {corner: require(args.link_spef, "top SPEF") for corner in args.corners}
        else:
            top_netlist, top_spefs = level_files(args.top_out, args.corners)
        top_defined, top_masters, top_flavors = scan_netlist(top_netlist)
        if block_cell in top_defined:
            raise CannotJudge(f"{top_netlist} defines {block_cell} itself; the partition's "
                              f"netlist must be the only definition")
        if block_cell not in top_masters:
            raise CannotJudge(f"{top_netlist} has no instance of {block_cell}")
        tops = [name for name in top_defined if name not in top_masters]
        if len(tops) != 1:
            raise CannotJudge(f"{top_netlist}: no single top module among {top_defined}")
        instances = sorted(top_masters[block_cell])
        if len(instances) != args.instances:
            raise CannotJudge(f"{top_netlist} has {len(instances)} instances of {block_cell}, "
                              f"{args.instances} expected: {' '.join(instances)}")
        masters = set(top_masters) | set(block_masters)
        flavors = top_flavors | block_flavors
        plan.update(design=tops[0], block_cell=block_cell,
                    netlists=[block_netlist, top_netlist], sdc=Path(args.sdc or TOP_SDC),
                    expected_blocks=args.instances)
        plan["spef"] = {}
        for corner in args.corners:
            reads = []
            if corner in top_spefs:
                reads.append(("", top_spefs[corner]))
            reads += [(instance, block_spefs[corner]) for instance in instances]
            plan["spef"][corner] = reads
        plan["levels"] = {"partition": block_out}
        if not args.link_test:
            plan["levels"]["top"] = Path(args.top_out)

    require(plan["sdc"], "SDC")
    flavors |= sdc_flavors(plan["sdc"])
    unknown = flavors - set(FLAVOR_NAMES)
    if unknown:
        raise CannotJudge(f"unknown cell flavors {sorted(unknown)}")
    macros = sorted(name for name in masters if name.startswith(MACRO_PREFIX))
    plan["liberty"] = {}
    for corner in args.corners:
        files = liberty_files(corner, flavors, macros)
        for path in files:
            require(path, "Liberty file")
        plan["liberty"][corner] = files
    plan["flavors"] = sorted(flavors)
    plan["macros"] = macros
    return plan


# Sessions

def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(plan, mode, corner, out_dir, measure, timeout):
    name = f"{mode}_{corner}"
    report_path = out_dir / "sessions" / f"{name}.rpt"
    log_path = out_dir / "sessions" / f"{name}.log"
    env = dict(os.environ)
    env.update({
        "FLAT_DESIGN": plan["design"],
        "FLAT_NETLISTS": tcl_list(plan["netlists"]),
        "FLAT_LIBERTY": tcl_list(plan["liberty"][corner]),
        "FLAT_SPEF": " ".join("{" + tcl_list([path, file]) + "}"
                              for path, file in plan["spef"][corner]),
        "FLAT_SDC": str(plan["sdc"]),
        "FLAT_BLOCK": plan["block_cell"],
        "FLAT_MEASURE_CLOCKS": "1" if measure else "0",
        "FLAT_TYPICAL_ONLY": " ".join(plan["macros"]),
        "FLAT_REPORT": str(report_path),
        "FLAT_CORNER": corner,
        "SIGNOFF_MODE": mode,
        "TMPDIR": "/tmp",
    })
    command = [STA, "-no_init", "-no_splash", "-exit", str(SESSION_SCRIPT)]
    say(f"session {name}: started")
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - started
    say(f"session {name}: finished in {seconds:.0f} s, status {status}")
    return name, status, report_path, log_path


def judge_session(name, status, report_path, log_path, plan):
    """Reads one session's log and report into a result dictionary."""
    problems = []
    if status != 0:
        problems.append(f"sta exited with {status} (log {log_path})")
    log_lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in log_lines if LOG_ERROR.match(line)]
    spef_misses = [line for line in log_lines if LOG_SPEF_MISS.match(line)]
    link_misses = [line for line in log_lines if LOG_LINK_MISS.match(line)]
    for line in (link_misses + errors)[:5]:
        problems.append(f"sta: {line}")
    if spef_misses:
        problems.append(f"{len(spef_misses)} SPEF names not found in the netlist, "
                        f"first: {spef_misses[0]}")
    if not report_path.is_file():
        problems.append(f"no report {report_path}")
        raise CannotJudge(f"session {name}: " + "; ".join(problems))
    try:
        records = parse_report(report_path.read_text(), str(report_path))
    except CannotJudge as problem:
        raise CannotJudge(f"session {name}: " + "; ".join(problems + [str(problem)]))

    result = {"name": name, "blocks": [], "checks": {}, "paths": {}, "clocks": {},
              "taps": [], "sinks": {}, "unannotated_pins": [], "no_liberty": [],
              "spef": [], "clocks_defined": [], "no_arrival": [], "references": {},
              "port_references": []}
    for tag, values in records:
        source = f"{report_path} ({tag})"
        if tag == "link":
            result["link"] = values
        elif tag == "no_liberty":
            result["no_liberty"].append(values)
        elif tag == "block":
            result["blocks"].append(values)
        elif tag == "spef":
            result["spef"].append(values)
        elif tag == "unannotated_pin":
            result["unannotated_pins"].append(values)
        elif tag == "annotation":
            result["annotation"] = {key: int(values[key]) for key in REPORT_FIELDS[tag]}
        elif tag == "registers":
            result["registers"] = {key: int(values[key]) for key in REPORT_FIELDS[tag]}
            if result["registers"]["clocked"] < result["registers"]["clock_pins"]:
                problems.append(f"only {values['clocked']} of {values['clock_pins']} register "
                                f"and SRAM clock pins are reached by a clock")
            if result["registers"]["arrived"] < result["registers"]["clocked"]:
                problems.append(f"only {values['arrived']} of {values['clocked']} clocked "
                                f"register and SRAM clock pins have a clock arrival")
        elif tag == "no_arrival":
            result["no_arrival"].append(values["pin"])
        elif tag == "reference":
            if values["pins"] == "0":
                continue
            reference = {"pins": int(values["pins"]), "nearest_pin": values["nearest_pin"]}
            for key in ("block_mean_ps", "nearest_ps"):
                reference[key] = number(values, key, source)
            for key in ("top_mean_ps", "partition_mean_ps", "helper_mean_ps"):
                reference[key] = None if values[key] == "none" else number(values, key, source)
            reference["top_pins"] = int(values["top_pins"])
            reference["partition_pins"] = int(values["partition_pins"])
            result["references"][values["clock"]] = reference
        elif tag == "port_reference":
            entry = dict(values)
            entry["delays"] = int(values["delays"])
            entry["pin_mean"] = None if values["pin_mean_ps"] == "none" else \
                number(values, "pin_mean_ps", source)
            result["port_references"].append(entry)
        elif tag == "derate":
            result.setdefault("derates", []).append(values)
        elif tag == "clock_defined":
            result["clocks_defined"].append(values["name"])
        elif tag == "check":
            worst = values["worst_slack_ps"]
            result["checks"][values["type"]] = {
                "worst": None if worst == "none" else number(values, "worst_slack_ps", source),
                "tns": number(values, "tns_ps", source),
                "violations": int(values["violations"]),
            }
        elif tag == "path":
            key = (values["type"], values["class"])
            if values["found"] == "1":
                result["paths"][key] = {"start": values["start"], "end": values["end"],
                                        "slack": number(values, "slack_ps", source)}
            else:
                result["paths"][key] = None
        elif tag == "sink":
            region = values["region"]
            insertion = number(values, "insertion_ps", source)
            stats = result["sinks"].setdefault((values["clock"], region), [])
            stats.append((insertion, values["pin"]))
        elif tag == "sink_unclocked":
            problems.append(f"clock sink without an arrival: {values['pin']}")
        elif tag == "clock_tree":
            if values["sinks"] == "0":
                result["clocks"][values["clock"]] = {"sinks": 0}
            else:
                tree = {"sinks": int(values["sinks"])}
                for key in ("max_ps", "min_ps", "skew_ps", "mean_ps", "late_max_ps"):
                    tree[key] = number(values, key, source)
                for key in ("max_pin", "min_pin", "late_max_pin"):
                    tree[key] = values[key]
                result["clocks"][values["clock"]] = tree
        elif tag == "tap":
            result["taps"].append({"instance": values["instance"], "pin": values["pin"],
                                   "insertion": number(values, "insertion_ps", source),
                                   "late": number(values, "late_ps", source)})

    # Link and annotation
    link = result.get("link")
    if link is None:
        problems.append("no link line")
    else:
        if int(link["no_liberty"]) > 0:
            problems.append(f"{link['no_liberty']} instances without a Liberty cell")
        if int(link["blocks"]) != plan["expected_blocks"]:
            problems.append(f"{link['blocks']} instances of {plan['block_cell'] or 'a block'} "
                            f"linked, {plan['expected_blocks']} expected")
        leaf_counts = {int(block["leaf_instances"]) for block in result["blocks"]}
        if 0 in leaf_counts or len(leaf_counts) > 1:
            problems.append(f"partition instances linked unequally: {result['blocks']}")
    annotation = result.get("annotation")
    if annotation is None:
        problems.append("no annotation line")
    elif annotation["unannotated"] + annotation["floating"] != annotation["listed"]:
        problems.append(f"{annotation['listed']} unannotated drivers reported, "
                        f"{annotation['unannotated'] + annotation['floating']} read")
    elif not plan["link_test"]:
        if annotation["unannotated"] > 0 or annotation["partial"] > 0:
            problems.append(f"{annotation['unannotated']} unannotated and "
                            f"{annotation['partial']} partially annotated nets")
    if "registers" not in result:
        problems.append("no registers line")
    elif result["no_arrival"]:
        problems.append(f"clock pins without an arrival, first: {' '.join(result['no_arrival'][:3])}")
    problems += reference_problems(result)
    for check in ("setup", "hold"):
        if check not in result["checks"]:
            problems.append(f"no {check} line")
        for path_class in PATH_CLASSES:
            if (check, path_class) not in result["paths"]:
                problems.append(f"no {check} path line for {path_class}")
    if problems:
        raise CannotJudge(f"session {name}: " + "; ".join(problems))
    return result


def reference_problems(result):
    """Port delays that do not count from the block-wide mean clock arrival."""
    problems = []
    if not result["port_references"]:
        problems.append("no port delay read back from the applied constraints")
    for clock, reference in result["references"].items():
        helper = reference["helper_mean_ps"]
        if helper is not None and abs(helper - reference["block_mean_ps"]) > REFERENCE_TOLERANCE_PS:
            problems.append(f"{clock}: the constraints' mean clock arrival {helper:.3f} ps is not "
                            f"the block-wide mean {reference['block_mean_ps']:.3f} ps")
    for entry in result["port_references"]:
        label = f"{entry['delays']} {entry['kind']} delays on clock {entry['clock']}"
        reference = result["references"].get(entry["clock"])
        if reference is None:
            problems.append(f"{label}: no register of that clock to count from")
            continue
        if entry["pin"] == "none" or entry["pin_mean"] is None:
            problems.append(f"{label} count from the clock's ideal edge at its source, not from "
                            f"the mean clock arrival at the registers")
            continue
        allowed = abs(reference["nearest_ps"] - reference["block_mean_ps"]) + REFERENCE_TOLERANCE_PS
        if abs(entry["pin_mean"] - reference["block_mean_ps"]) > allowed:
            problems.append(f"{label} count from {entry['pin']} at {entry['pin_mean']:.3f} ps, "
                            f"not from the block-wide mean {reference['block_mean_ps']:.3f} ps")
    return problems


# Reports

def fmt(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def figure(figures, key, scale=1000.0):
    value = figures.get(key)
    return None if value is None else value * scale


def clock_tree_lines(result, args, clock_failures):
    """Lines of the clock tree report for one measured session; appends the
    session's limit failures to clock_failures."""
    lines = []
    lines.append(f"## session {result['name']}")
    lines.append(f"insertion of a sink is the mean of its early and late rising arrival from "
                 f"the clock pin, driving cell of the SDC included; skew is the spread of that "
                 f"figure over the sinks.")
    if MAIN_CLOCK not in result["clocks"] or result["clocks"][MAIN_CLOCK]["sinks"] == 0:
        raise CannotJudge(f"{result['name']}: no sinks of {MAIN_CLOCK} were read")
    for clock, tree in sorted(result["clocks"].items()):
        lines.append(f"clock {clock}: {tree['sinks']} register and SRAM clock pins read")
        if tree["sinks"] == 0:
            continue
        lines.append(f"  max insertion {tree['max_ps']:.1f} ps at {tree['max_pin']}")
        lines.append(f"  min insertion {tree['min_ps']:.1f} ps at {tree['min_pin']}")
        lines.append(f"  skew {tree['skew_ps']:.1f} ps, mean {tree['mean_ps']:.1f} ps")
        lines.append(f"  largest late arrival (5% derate) {tree['late_max_ps']:.1f} ps "
                     f"at {tree['late_max_pin']}")
        regions = sorted(region for sink_clock, region in result["sinks"] if sink_clock == clock)
        for region in regions:
            sinks = result["sinks"][(clock, region)]
            high = max(sinks)
            low = min(sinks)
            lines.append(f"  {region:<9} {len(sinks):>6} pins, max {high[0]:.1f} ps "
                         f"({high[1]}), min {low[0]:.1f} ps ({low[1]})")
        if clock == MAIN_CLOCK:
            if tree["max_ps"] > args.insertion_limit_ps:
                clock_failures.append(f"{result['name']} {clock} insertion {tree['max_ps']:.1f} ps "
                                      f"over {args.insertion_limit_ps:.0f} ps")
            if tree["skew_ps"] > args.skew_limit_ps:
                clock_failures.append(f"{result['name']} {clock} skew {tree['skew_ps']:.1f} ps "
                                      f"over {args.skew_limit_ps:.0f} ps")
        else:
            lines.append(f"  not on {MAIN_CLOCK}: reported apart, no limit applied")
    lines.append("")
    if result["taps"]:
        lines.append("taps: the first leaf pins behind each partition's clk pin, and the "
                     "partition's tree below its tap (latest sink less the tap)")
        for tap in result["taps"]:
            sinks = result["sinks"].get((MAIN_CLOCK, tap["instance"]), [])
            tree = f"{max(sinks)[0] - tap['insertion']:.1f} ps" if sinks else "no sinks"
            lines.append(f"  {tap['instance']}: {tap['insertion']:.1f} ps "
                         f"(late {tap['late']:.1f} ps) at {tap['pin']}; tree {tree}")
    else:
        lines.append("taps: none (no partition instances)")
    lines.append("")
    return lines



def write_reports(plan, results, files_read, out_dir, args):
    """Writes flat_timing.rpt and clock_tree.rpt; returns the limit failures."""
    failures = []
    lines = []
    lines.append("# Flat timing report, written by scripts/flat_timing.py")
    lines.append("")
    lines.append(f"design {plan['design']}, "
                 f"modes {' '.join(plan['modes'])}, corners {' '.join(plan['corners'])}")
    lines.append(f"cell flavors {' '.join(plan['flavors'])}; macros {' '.join(plan['macros']) or 'none'}")
    lines.append("")
    lines.append("## Files read (SHA-256)")
    for path, digest in files_read:
        lines.append(f"{digest}  {path}")
    lines.append("")

    first = results[0]
    link = first["link"]
    lines.append("## Link and annotation")
    lines.append(f"leaf instances {link['leaf_instances']}, hierarchical instances "
                 f"{link['hierarchical_instances']}, without Liberty {link['no_liberty']}")
    for block in first["blocks"]:
        lines.append(f"  {block['instance']} ({block['cell']}): {block['leaf_instances']} leaf instances")
    lines.append(f"register and SRAM clock pins {first['registers']['clock_pins']}, reached by a "
                 f"clock {first['registers']['clocked']}")
    for derate in first.get("derates", []):
        lines.append(f"derate on {derate['cell']} (typical view only): early {derate['early']}, "
                     f"late {derate['late']}, set by the session beside the SDC's own")
    for result in results:
        annotation = result["annotation"]
        floating = [pin["pin"] for pin in result["unannotated_pins"] if pin["kind"] == "floating"]
        listed = " ".join(floating[:FLOATING_LISTED])
        if len(floating) > FLOATING_LISTED:
            listed += f" and {len(floating) - FLOATING_LISTED} more (session report)"
        lines.append(f"{result['name']}: unannotated {annotation['unannotated']}, partial "
                     f"{annotation['partial']}, floating drivers (no load, nothing to extract) "
                     f"{annotation['floating']}: {listed}")
        for read in result["spef"]:
            lines.append(f"  read_spef path {read['path']}: {read['file']}")
    lines.append("")

    lines.append("## Clock gate Liberty")
    for source, (target, cells) in plan.get("gate_copies", {}).items():
        lines.append(f"{target}: copy of {source} without the condition {GATE_CONDITION} "
                     f"on the CLK to GCLK arc of {len(cells)} cells")
    lines.append("")

    # Port reference per session
    lines.append("## Port reference (ps)")
    lines.append("Port delays count from the mean clock arrival (mean of early and late) over "
                 "every register and SRAM clock pin of both levels. 'own' is the mean of the "
                 "top's own pins, which is all that the top's sign-off sees; 'gap' is own less "
                 "block, by which the top's sign-off overstates input hold and output setup "
                 "slack at that corner.")
    for result in results:
        for clock, reference in sorted(result["references"].items()):
            own = reference["top_mean_ps"]
            parts = reference["partition_mean_ps"]
            gap = "-" if own is None else f"{own - reference['block_mean_ps']:+.2f}"
            lines.append(f"{result['name']:<12} {clock:<5} block {reference['block_mean_ps']:.2f} "
                         f"({reference['pins']} pins), own {fmt(own, 2)} ({reference['top_pins']}), "
                         f"partitions {fmt(parts, 2)} ({reference['partition_pins']}), gap {gap}; "
                         f"nearest pin {reference['nearest_pin']} at {reference['nearest_ps']:.2f}")
        for entry in result["port_references"]:
            lines.append(f"{'':<12} {entry['kind']} delays {entry['delays']} on {entry['clock']} "
                         f"from {entry['pin']} (mean {entry['pin_mean_ps']})")
    lines.append("")

    if plan["link_test"]:
        lines.append("LINK TEST: the top is timed without its parasitics, so that every step of")
        lines.append("the session runs. No figure below is a result; none is judged.")
        lines.append("")

    # Slack per session
    lines.append("## Setup and hold (ps)")
    lines.append(f"{'session':<12} {'check':<6} {'worst':>9} {'TNS':>11} {'violating':>10}")
    for result in results:
        for check in ("setup", "hold"):
            entry = result["checks"][check]
            lines.append(f"{result['name']:<12} {check:<6} {fmt(entry['worst']):>9} "
                         f"{entry['tns']:>11.1f} {entry['violations']:>10}")
            if entry["worst"] is not None and entry["worst"] < 0:
                failures.append(f"{result['name']} {check} slack {entry['worst']:+.1f} ps")
    lines.append("")

    lines.append("## Worst paths by class (ps)")
    if plan["expected_blocks"] == 0:
        lines.append("A partition alone: its ports stand for the top (the SDC's budgets).")
    for result in results:
        for check in ("setup", "hold"):
            for path_class in PATH_CLASSES:
                path = result["paths"][(check, path_class)]
                if path is None:
                    lines.append(f"{result['name']:<12} {check:<6} {path_class:<17} no path")
                else:
                    lines.append(f"{result['name']:<12} {check:<6} {path_class:<17} "
                                 f"{path['slack']:+9.1f}  {path['start']} -> {path['end']}")
    lines.append("")

    # Sign-off figures of the levels
    lines.append("## Against the levels' sign-off figures (ps)")
    for level, out in plan["levels"].items():
        if args.no_signoff_figures or plan["link_test"]:
            lines.append(f"{level}: sign-off figures not read")
            continue
        path, verdict, figures = signoff_figures(out)
        lines.append(f"{level}: {path} (verdict {verdict})")
        for result in results:
            mode, corner = result["name"].split("_")
            for check in ("setup", "hold"):
                level_value = figure(figures, f"{check}_slack_{mode}_{corner}_ns")
                flat_value = result["checks"][check]["worst"]
                lines.append(f"  {result['name']:<12} {check:<6} level {fmt(level_value):>9} "
                             f"flat {fmt(flat_value):>9}")
        lines.append(f"  clock_latency_ns {fmt(figure(figures, 'clock_latency_ns'))}, "
                     f"clock_skew_ns {fmt(figure(figures, 'clock_skew_ns'))} "
                     f"(mean and spread of the level's own register arrivals)")
    lines.append("")

    text = "\n".join(lines) + "\n"
    (out_dir / "flat_timing.rpt").write_text(text)
    say(text)

    # Clock tree
    clock_lines = ["# Flat clock tree report, written by scripts/flat_timing.py", ""]
    if plan["link_test"]:
        clock_lines += ["LINK TEST: no figure below is a result; none is judged.", ""]
    measured = [result for result in results if result["clocks"]]
    if not measured:
        raise CannotJudge("no session measured the clock tree")
    clock_lines.append(f"limits on {MAIN_CLOCK}: insertion {args.insertion_limit_ps:.0f} ps, "
                       f"skew {args.skew_limit_ps:.0f} ps, at every corner measured")
    clock_lines.append("")
    clock_failures = []
    for result in measured:
        clock_lines += clock_tree_lines(result, args, clock_failures)
    if plan["link_test"]:
        clock_lines.append("verdict: none (link test)")
    else:
        clock_lines.append("verdict: " + ("FAIL: " + "; ".join(clock_failures)
                                          if clock_failures else "PASS"))
    clock_text = "\n".join(clock_lines) + "\n"
    (out_dir / "clock_tree.rpt").write_text(clock_text)
    say(clock_text)
    if plan["link_test"]:
        return []
    return failures + clock_failures


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", help="TOP_OUT BLOCK_OUT, or BLOCK_OUT with "
                        "--alone or --link-test")
    parser.add_argument("--alone", action="store_true", help="time a partition by itself")
    parser.add_argument("--link-test", metavar="NETLIST",
                        help="link this top netlist with the partition and run the sessions "
                        "without judging: no figures")
    parser.add_argument("--link-spef", metavar="SPEF", help="top SPEF for --link-test")
    parser.add_argument("--sdc", help="SDC (default: the level's own)")
    parser.add_argument("--out", default=str(ROOT / "build" / "flat"))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--instances", type=int, default=BLOCK_INSTANCES)
    parser.add_argument("--insertion-limit-ps", type=float, default=INSERTION_LIMIT_PS)
    parser.add_argument("--skew-limit-ps", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--timeout", type=float, default=SESSION_TIMEOUT_S)
    parser.add_argument("--no-signoff-figures", action="store_true",
                        help="do not compare with the levels' report.json")
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")

    single = args.alone or args.link_test
    if single and len(args.folders) != 1:
        parser.error("--alone and --link-test take one folder, the partition's")
    if not single and len(args.folders) != 2:
        parser.error("give TOP_OUT and BLOCK_OUT")
    args.top_out = None if single else args.folders[0]
    args.block_out = args.folders[-1]

    out_dir = Path(args.out)
    (out_dir / "sessions").mkdir(parents=True, exist_ok=True)
    for stale in ("flat_timing.rpt", "clock_tree.rpt"):
        (out_dir / stale).unlink(missing_ok=True)

    try:
        plan = build_plan(args)
        correct_gate_libraries(plan, out_dir)

        # Files read
        files = [SESSION_SCRIPT, plan["sdc"]] + list(plan["netlists"]) + list(plan["gate_copies"])
        for corner in args.corners:
            files += [file for _, file in plan["spef"][corner]]
            files += plan["liberty"][corner]
        if not args.no_signoff_figures and not plan["link_test"]:
            files += [require(Path(out) / "report.json", "sign-off report")
                      for out in plan["levels"].values()]
        unique = list(dict.fromkeys(Path(file).resolve() for file in files))
        files_read = [(str(path), sha256(path)) for path in unique]
        say("files read:")
        for path, digest in files_read:
            say(f"  {digest}  {path}")

        # Sessions, the clock tree in the first mode at every corner; the
        # slow corner must be among them
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        if (args.modes[0], SLOW_CORNER) not in sessions:
            raise CannotJudge(f"the clock tree is measured at {SLOW_CORNER}; add it to --corners")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, plan, mode, corner, out_dir,
                                   mode == args.modes[0],
                                   args.timeout)
                       for mode, corner in sessions]
            outcomes = [future.result() for future in futures]
        results = [judge_session(*outcome, plan) for outcome in outcomes]
        failures = write_reports(plan, results, files_read, out_dir, args)
    except CannotJudge as problem:
        say(f"flat_timing: CANNOT JUDGE: {problem}")
        return EXIT_CANNOT_JUDGE

    if failures:
        for failure in failures:
            say(f"flat_timing: FAIL: {failure}")
        return EXIT_OVER_LIMIT
    say("flat_timing: " + ("LINK TEST PASSED (no figures)" if plan["link_test"] else "PASS"))
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
