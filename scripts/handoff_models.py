# Timing models of the block
"""Write the block's Liberty timing models, one for each mode and corner.

    handoff_models.py --top-netlist V --part-netlist V --top-spef SPEF \\
        --part-spef SPEF --out DIR
    handoff_models.py --rewrite RAW_LIB ARRIVALS OUT_LIB   one model's tables

For each mode and corner, flow/handoff/model.tcl links both levels' final
netlists flat in sta with each level's SPEF, writes the model with
write_timing_model and measures the latest and earliest arrival of every
output at each load of the model's clock-to-output tables. This script then
writes two models from it:

1. sorong_dmap_MODE_CORNER.lib, whose clock-to-output tables are the latest
   arrivals measured, for setup at the chip;
2. sorong_dmap_MODE_CORNER_early.lib, with the earliest arrivals, for hold at
   the chip.

write_timing_model's own tables count the output net inside the block as a
lumped load on its driver and give the output pin that net's capacitance, so
a chip-level session counted long nets twice (up to 32 ps at SS). The
measured tables are indexed by the chip's load alone, and output pins get no
capacitance. Input pins, setup and hold stay as write_timing_model wrote
them.

Exit status: 0 written; 2 a missing file, a failed session or a model whose
arcs and measurements do not match.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import flat_timing

MODEL_SCRIPT = ROOT / "flow" / "handoff" / "model.tcl"
TOP_SDC = ROOT / "constraints" / "sorong_dmap.sdc"
DESIGN = "sorong_dmap"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
STA = "sta"
SESSION_TIMEOUT_S = 3600

# Loads of the kit's output tables (fF), which write_timing_model copies:
# every index of the kit's drivers, from the smallest cell's to the largest's
# Every index that write_timing_model gives an output table: the load steps
# of the output's driver in the kit, doubling from 1.44 fF. A BUFx16f driver
# gives tables up to 1474.56 fF (apb_prdata[8] after the top's slew repair).
LOADS_FF = ["1.44", "2.88", "5.76", "11.52", "23.04", "46.08", "92.16", "184.32", "368.64", "737.28",
            "1474.56", "2949.12"]
LOAD_MATCH_FF = 1e-3

EXIT_WRITTEN = 0
EXIT_FAILED = 2


class ModelFault(Exception):
    pass


def say(text):
    print(text, flush=True)


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


# Liberty of one corner
# The kit's clock gates lose their rising clock arc in OpenSTA under the
# shift mode's case analysis, so the sequential group is read through the
# corrected copy that the flat timing check writes (Sorong-DMAP
# specification, section 8.6).
def corner_liberty(corner, flavors, macros, work_dir):
    files = []
    for path in flat_timing.liberty_files(corner, flavors, macros):
        if not Path(path).is_file():
            raise ModelFault(f"missing Liberty file {path}")
        if f"_{flat_timing.GATE_GROUP}_" in Path(path).name:
            target = Path(work_dir) / "liberty" / Path(path).name
            try:
                flat_timing.corrected_gate_liberty(path, target)
            except flat_timing.CannotJudge as error:
                raise ModelFault(str(error))
            path = target
        files.append(path)
    return files


# Measured arrivals

def read_arrivals(path):
    """(output, clock, kind, rf) -> {load: arrival_ps}."""
    arrivals = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "output":
        raise ModelFault(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ModelFault(f"{path}:{number}: unreadable line")
        output, clock, load, kind, rf, arrival = fields
        arrivals.setdefault((output, clock, kind, rf), {})[float(load)] = float(arrival)
    return arrivals


# Model rewrite

def rewrite_model(raw_path, arrivals, kind, library_name):
    """The raw model's text with measured clock-to-output tables."""
    pin = None
    direction = None
    related = None
    timing_type = None
    table_rf = None
    index = None
    replaced = set()
    output_lines = []
    for line in Path(raw_path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("library (") and not output_lines:
            line = f"library ({library_name}) {{"
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
            direction = None
        elif stripped.startswith("direction :") and pin is not None:
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("capacitance :") and pin is not None and direction == "output":
            # The measured tables already hold the output net inside the block
            line = line[:line.index(":") + 1] + " 0.0000;"
        elif stripped.startswith("timing()"):
            related = None
            timing_type = None
        elif stripped.startswith("related_pin :"):
            related = stripped.split(":")[1].strip(' ";')
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("cell_rise(") or stripped.startswith("cell_fall("):
            table_rf = "rise" if stripped.startswith("cell_rise") else "fall"
            index = None
        elif stripped.startswith("index_1(") and table_rf is not None:
            index = [float(value) for value in re.findall(r"[-\d.]+", stripped.split("(", 1)[1])]
        elif stripped.startswith("values(") and table_rf is not None:
            if direction == "output" and timing_type == "rising_edge":
                key = (pin, related, kind, table_rf)
                if key not in arrivals or index is None:
                    raise ModelFault(f"no measured {kind} arrival for {pin} {table_rf} from {related}")
                measured = arrivals[key]
                values = []
                for load in index:
                    found = [arrival for measured_load, arrival in measured.items()
                             if abs(measured_load - load) <= LOAD_MATCH_FF]
                    if len(found) != 1:
                        raise ModelFault(f"{pin} {table_rf}: no measured arrival at {load} fF")
                    values.append(f"{found[0]:.5f}")
                indent = line[:len(line) - len(line.lstrip())]
                line = f'{indent}values("{",".join(values)}");'
                replaced.add(key)
            table_rf = None
        output_lines.append(line)

    # Every measured arrival must have its arc in the model
    measured_keys = {key for key in arrivals if key[2] == kind}
    missing = sorted(measured_keys - replaced)
    if missing:
        raise ModelFault(f"{len(missing)} measured arrivals have no arc in the model, "
                         f"first {missing[0]}")
    return "\n".join(output_lines) + "\n", len(replaced)


def write_models(raw_path, arrivals_path, out_dir, base_name):
    arrivals = read_arrivals(arrivals_path)
    for kind, name in (("max", base_name), ("min", f"{base_name}_early")):
        text, count = rewrite_model(raw_path, arrivals, kind, name)
        (Path(out_dir) / f"{name}.lib").write_text(text)
        say(f"handoff_models: wrote {name}.lib, {count} clock-to-output tables from measured arrivals")


# Sessions

def run_session(name, settings, stage_dir):
    stage_dir.mkdir(parents=True, exist_ok=True)
    log = stage_dir / "session.log"
    environment = dict(os.environ, HANDOFF_STAGE_DIR=str(stage_dir), **settings)
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as stream:
        try:
            result = subprocess.run([STA, "-no_init", "-no_splash", "-exit", str(MODEL_SCRIPT)], cwd=ROOT,
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S, check=False)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    finished = "model: done" in log.read_text()
    say(f"handoff_models: session {name} took {time.monotonic() - start:.0f} s, exit {status}"
        f"{'' if finished else ', unfinished'}")
    return status == 0 and finished


def main():
    parser = argparse.ArgumentParser(description="timing models of the block")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--part-spef")
    parser.add_argument("--out", help="folder of the models")
    parser.add_argument("--work", help="folder of the sessions (default OUT/work)")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rewrite", nargs=3, metavar=("RAW_LIB", "ARRIVALS", "OUT_LIB"))
    args = parser.parse_args()

    try:
        if args.rewrite:
            raw, arrivals, out_lib = args.rewrite
            out_path = Path(out_lib)
            write_models(raw, arrivals, out_path.parent, out_path.stem)
            return EXIT_WRITTEN

        # Inputs
        inputs = [args.top_netlist, args.part_netlist, args.top_spef, args.part_spef, args.out]
        if not all(inputs):
            raise ModelFault("give both netlists, both SPEF files and --out")
        for path in inputs[:4]:
            if not Path(path).is_file():
                raise ModelFault(f"missing input {path}")
        _, top_masters, top_flavors = flat_timing.scan_netlist(args.top_netlist)
        _, part_masters, part_flavors = flat_timing.scan_netlist(args.part_netlist)
        macros = {name for name in list(top_masters) + list(part_masters) if name.startswith("fakeram")}
        flavors = top_flavors | part_flavors
        spef_reads = [("", args.top_spef)] + [(instance, args.part_spef) for instance in PARTITIONS]
        out_dir = Path(args.out)
        out_dir.mkdir(parents=True, exist_ok=True)
        work_dir = Path(args.work) if args.work else out_dir / "work"

        # One session for each mode and corner
        plans = {}
        for mode in args.modes:
            for corner in args.corners:
                libraries = corner_liberty(corner, flavors, macros, work_dir)
                name = f"{DESIGN}_{mode}_{corner}"
                plans[name] = {
                    "HANDOFF_DESIGN": DESIGN,
                    "SIGNOFF_MODE": mode,
                    "HANDOFF_CORNER": corner,
                    "HANDOFF_LIBRARY": name,
                    "HANDOFF_LIBERTY": tcl_list(libraries),
                    "HANDOFF_NETLISTS": tcl_list([args.top_netlist, args.part_netlist]),
                    "HANDOFF_SPEF": " ".join("{" + tcl_list(read) + "}" for read in spef_reads),
                    "HANDOFF_SDC": str(TOP_SDC),
                    "HANDOFF_LOADS": " ".join(LOADS_FF),
                }
        say(f"handoff_models: {len(plans)} sessions, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(run_session, name, plan, work_dir / name)
                       for name, plan in plans.items()}
            failed = sorted(name for name, future in futures.items() if not future.result())
        if failed:
            raise ModelFault(f"sessions failed: {', '.join(failed)} (logs in {work_dir})")

        # Models from each session
        for name in plans:
            stage_dir = work_dir / name
            write_models(stage_dir / f"{name}.raw.lib", stage_dir / f"{name}.arrivals.tsv", out_dir, name)
        return EXIT_WRITTEN
    except (ModelFault, OSError, ValueError) as error:
        say(f"handoff_models: FAIL, {error}")
        return EXIT_FAILED


if __name__ == "__main__":
    sys.exit(main())
