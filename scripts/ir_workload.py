#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import read_netlist  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACROS = ("1024x64", "1024x32", "512x64", "256x32")
RECORD = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")


def run(command, log, **options):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options).returncode


def top_level_nets(text):
    """Activity of the nets at the top of the design instance, by name."""
    depth, nets = 0, {}
    for line in text[text.index("(INSTANCE dut"):].splitlines():
        if depth == 2:
            found = RECORD.search(line)
            if found:
                nets[found.group(1).replace("\\", "")] = tuple(int(value) for value in found.group(2, 3, 4, 5))
        depth += line.count("(") - line.count(")")
        if depth <= 0:
            break
    return nets


def activity(program, test, from_ns, to_ns, instances, stem, netlist, held_high=None):
    """Writes STEM.saif with the activity of each cell pin over the window of one bench run."""
    raw = stem.parent / f"{stem.name}_raw.saif"
    run([program, f"+test={test}", "+period_ns=10", f"+from_ns={from_ns}", f"+to_ns={to_ns}", f"+saif={raw}"],
        stem.parent / f"{stem.name}_window.log", cwd=ROOT)
    if not raw.exists():
        print(f"IR WORKLOAD FAIL: no activity file, see {stem.parent / (stem.name + '_window.log')}")
        return 2

    # Verilator keeps most activity on the nets of the flat netlist, so each cell pin takes its net's. The time
    # before the window counts as low in the raw file and is taken off.
    nets = top_level_nets(raw.read_text())
    start_ps, duration_ps = from_ns * 1000, (to_ns - from_ns) * 1000
    if held_high:
        held = {pins.get(held_high) for cell, pins in instances.values() if held_high in pins}
        low = [net for net in held if not isinstance(net, str) or net not in nets or nets[net][1] < duration_ps]
        if not held or low:
            print(f"IR WORKLOAD FAIL: {held_high} is not high over the whole {test} window {from_ns} to {to_ns} ns "
                  f"({len(low)} of {len(held)} nets)")
            return 1
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration_ps})", "(INSTANCE dut"]
    annotated = 0
    for name, (cell, pins) in instances.items():
        entries = []
        for pin, net in pins.items():
            if isinstance(net, str) and net in nets:
                low, high, unknown, toggles = nets[net]
                low = max(0, low - start_ps)
                entries.append(f"   ({pin} (T0 {low}) (T1 {high}) (TZ 0) (TX {unknown}) (TB 0) (TC {toggles}))")
        if entries:
            annotated += len(entries)
            lines += [f" (INSTANCE {name}", "  (NET", *entries, "  )", " )"]
    lines += [")", ")"]
    saif = stem.parent / f"{stem.name}.saif"
    saif.write_text("\n".join(lines) + "\n")
    print(f"IR WORKLOAD PASS: {len(nets)} nets, {annotated} cell pins, window {from_ns} to {to_ns} ns of the "
          f"{test} run on {netlist}, written to {saif}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/netlist/workload")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(arguments.netlist).resolve()

    # MODELS
    # Cells from the kit's Liberty, with the clock gate and the pads written out, and the kit's SRAM models.
    cells = work / "sg13g2_stdcell_liberty.v"
    liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
           work / "models.log") != 0:
        print(f"IR WORKLOAD FAIL: no cell models, see {work / 'models.log'}")
        return 2
    sram = [str(KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{macro}_c2_bm_bist.v") for macro in MACROS]
    sram.append(str(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    # BUILD
    # The bench's main initial block compiles to one very large function, which took over half an hour at -Os, so
    # the output is split and the model is built without optimization: it runs slower but builds in minutes.
    design = json.loads((ROOT / "design.json").read_text())
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", os.environ.get("THREADS", "4"), "--top-module", "ir_workload_top", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", str(cells), str(ROOT / "tests/netlist/verilator_cells.v"), *sram, *bench,
               str(ROOT / "tests/netlist/ir_workload_top.sv"), str(netlist), "--Mdir", str(work / "obj"),
               "-o", "workload", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
    if run(command, work / "build.log") != 0:
        print(f"IR WORKLOAD FAIL: the netlist bench did not build, see {work / 'build.log'}")
        return 2
    program = str(work / "obj/workload")

    # RECOUNT WINDOW
    # The bench's workload run on the netlist gives the span of its allocation steps.
    first = work / "workload.log"
    run([program, "+test=workload", "+period_ns=10"], first, cwd=ROOT)
    text = first.read_text()
    window = dict(re.findall(r"^FIGURE (recount_from_ns|recount_to_ns) (\d+)", text, flags=re.M))
    if "BENCH PASS" not in text or len(window) != 2:
        print(f"IR WORKLOAD FAIL: the workload run on the netlist did not pass, see {first}")
        return 1
    instances = read_netlist(netlist)
    status = activity(program, "workload", int(window["recount_from_ns"]), int(window["recount_to_ns"]), instances,
                      work / "recount", netlist)
    if status:
        return status

    # BIST WINDOW
    # The bench's BIST run prints its first BIST_RESULT after the March run of all ten macros and the clear pass
    # that follows it. The middle half of the time up to that line lies inside the March run, which the macros'
    # BIST enables, held high over the whole window, confirm.
    first = work / "bist.log"
    run([program, "+test=bist_pass", "+period_ns=10"], first, cwd=ROOT)
    text = first.read_text()
    result = re.search(r"^\[(\d+)\] cycle \d+ BIST_RESULT", text, flags=re.M)
    if "BENCH PASS" not in text or not result:
        print(f"IR WORKLOAD FAIL: the BIST run on the netlist did not pass, see {first}")
        return 1
    end_ns = int(result.group(1)) // 1000
    status = activity(program, "bist_pass", end_ns // 4, 3 * end_ns // 4, instances, work / "bist", netlist,
                      held_high="A_BIST_EN")
    if status:
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
