#!/usr/bin/env python3
import argparse
import csv
import json
import os
import pathlib
import re
import subprocess
import sys
import time

LIMIT_PCT = 1.6          # at the workload's own power; 2% at 1.25 times it
SCALE = 1.25
PADS_PER_RAIL = 6
PAD_SHARE = 0.1          # a fed pad's own pin must sit within this share of the worst drop of its source
WORKLOADS = ("recount", "shift")
MODES = ("func", "shift", "capture", "bist")
CAPACITANCE_FACTOR = {"fast": 0.88, "slow": 1.12}


def openroad(script, log, settings, python=False):
    command = ["openroad", "-exit", "-no_init", "-threads", "1"] + (["-python"] if python else []) + script
    environment = dict(os.environ, **settings)
    output = open(log, "w")
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)


def run_all(jobs, limit):
    """Runs the sessions at most limit at a time and gives each one's exit status."""
    waiting, running, status = list(jobs.items()), {}, {}
    while waiting or running:
        while waiting and len(running) < limit:
            key, (script, log, settings) = waiting.pop(0)
            running[key] = openroad(script, log, settings)
        for key, process in list(running.items()):
            if process.poll() is not None:
                status[key] = process.returncode
                del running[key]
        time.sleep(2)
    return status


def drops(log_text):
    result = {}
    for block in re.split(r"^IR net ", log_text, flags=re.M)[1:]:
        net = block.split()[0]
        power = re.search(r"Total power *: *([-0-9.eE+]+) W", block)
        volts = re.search(r"Worstcase IR drop: *([-0-9.eE+]+) V", block)
        percent = re.search(r"Percentage drop *: *([-0-9.eE+]+) %", block)
        connected = f"All shapes on net {net} are connected" in block
        if power and float(power.group(1)) > 0 and volts and percent:
            result[net] = (float(power.group(1)), float(volts.group(1)), float(percent.group(1)), connected)
    return result


def pad_voltages(path, pin):
    """Solved voltage at each pad's own rail pin, from the analysis' voltage file."""
    voltages = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["Instance"].startswith("u_pad_") and row["Terminal"] == pin:
                voltages[row["Instance"]] = float(row["Voltage"])
    return voltages


def corner_spef(source, factor, path):
    """A copy of the routed SPEF whose capacitance unit carries the corner's factor."""
    text = pathlib.Path(source).read_text()
    if "\n*C_UNIT 1 PF\n" not in text:
        return False
    pathlib.Path(path).write_text(text.replace("\n*C_UNIT 1 PF\n", f"\n*C_UNIT {factor} PF\n", 1))
    return True


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    return described.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spef", default="", help="extracted parasitics of the routed design")
    parser.add_argument("--out", default="build/netlist/ir")
    parser.add_argument("--volts", type=float, default=1.08)
    parser.add_argument("--saif", default="", help="recount activity from ir_workload.py; without it, an estimate")
    parser.add_argument("--case", help="feed points to keep, from tests/cases/ir_drop/")
    parser.add_argument("--excerpt", help="a short record of the figures, written only for the routed design")
    arguments = parser.parse_args()

    # Exit 1 is a miss, and 2 a check that could not run.
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    scripts = pathlib.Path(__file__).resolve().parent
    case = json.loads(pathlib.Path(arguments.case).read_text()) if arguments.case else {}
    threads = int(os.environ.get("THREADS", "4"))
    settings = {"IR_DB": arguments.database, "IR_OUT": str(out), "IR_SPEF": arguments.spef,
                "IR_VOLTS": str(arguments.volts), "IR_SOURCE_OHMS": str(case.get("source_ohms", 0.0)),
                "IR_SAIF": str(pathlib.Path(arguments.saif).resolve()) if arguments.saif else "",
                "THREADS": "1"}

    # FEED POINTS
    sources = openroad([str(scripts / "ir_sources.py"), arguments.database, str(out), str(arguments.volts)] +
                       ([arguments.case] if arguments.case else []), out / "sources.log", settings, python=True)
    if sources.wait() != 0 or not (out / "sources.json").exists():
        print(f"IR DROP FAIL: no feed points, see {out / 'sources.log'}")
        return 2
    feeds = json.loads((out / "sources.json").read_text())
    misses = []
    for net in ("VDD", "VSS"):
        fed, missing = feeds[net]["fed"], feeds[net]["missing"]
        if len(fed) < PADS_PER_RAIL:
            unfed = f" (no feed found at {', '.join(missing)})" if missing else ""
            misses.append(f"{net} is fed from {len(fed)} of the {PADS_PER_RAIL} core supply pads{unfed}")
    if any(not feeds[net]["fed"] for net in ("VDD", "VSS")):
        print(f"IR DROP FAIL: {'; '.join(misses)}")
        return 1

    # PARASITICS
    # The routed SPEF holds nominal capacitance. The slow corner takes 12% more and the fast corner 12% less,
    # the spread of the hand-off views.
    spefs = {corner: "" for corner in CAPACITANCE_FACTOR}
    if arguments.spef:
        for corner, factor in CAPACITANCE_FACTOR.items():
            spefs[corner] = str(out / f"routed_{corner}.spef")
            if not corner_spef(arguments.spef, factor, spefs[corner]):
                print(f"IR DROP FAIL: {arguments.spef} does not give capacitance in pF")
                return 2

    # Drop of each workload at the slow corner, and hold of each mode at both corners. A feed case needs no hold.
    modes = () if arguments.case else MODES
    jobs = {}
    for workload in WORKLOADS:
        jobs[("ir", workload)] = ([str(scripts / "ir_drop.tcl")], out / f"ir_{workload}.log",
                                  dict(settings, IR_WORKLOAD=workload, IR_SPEF=spefs["slow"]))
    for mode in modes:
        for corner in CAPACITANCE_FACTOR:
            jobs[("hold", mode, corner)] = ([str(scripts / "ir_hold.tcl")], out / f"hold_{mode}_{corner}.log",
                                            dict(settings, IR_MODE=mode, IR_CORNER=corner, IR_SPEF=spefs[corner]))
    status = run_all(jobs, threads)
    failures = [" ".join(key) for key, code in status.items() if code != 0]

    # DROP
    lines = ["workload  net  power_mW  drop_mV  drop_pct  at_1.25x_pct  limit_pct  feeds"]
    worst = 0.0
    for workload in WORKLOADS:
        figures = drops((out / f"ir_{workload}.log").read_text())
        for net in ("VDD", "VSS"):
            if net not in figures:
                failures.append(f"ir {workload} {net} (no figure, or no power)")
                continue
            power, volts, percent, connected = figures[net]
            worst = max(worst, percent)
            lines.append(f"{workload:8}  {net}  {power * 1000:8.1f}  {volts * 1000:7.2f}  {percent:8.2f}  "
                         f"{percent * SCALE:12.2f}  {LIMIT_PCT * SCALE:9.1f}  {len(feeds[net]['fed'])} pads")
            if percent > LIMIT_PCT:
                misses.append(f"{workload} {net} {percent * SCALE:.2f}% at 1.25 times")
            if not connected:
                misses.append(f"{workload} {net}: the analysis found shapes of the net that are not connected")

            # The analysis moves a source that meets no top-layer node to the nearest one without a word, so
            # every fed pad's own pin must come out near the source's voltage. Behind a source resistance it
            # cannot, and the test is left out.
            voltage_file = out / f"{net}_{workload}.voltage.csv"
            if not voltage_file.exists():
                failures.append(f"ir {workload} {net} (no voltage file)")
                continue
            if case.get("source_ohms", 0.0) > 0:
                continue
            source = arguments.volts if net == "VDD" else 0.0
            solved = pad_voltages(voltage_file, feeds[net]["pin"])
            for pad in (feed["pad"] for feed in feeds[net]["fed"]):
                if pad not in solved:
                    misses.append(f"{workload} {net}: no solved voltage at {pad}/{feeds[net]['pin']}")
                elif abs(solved[pad] - source) > PAD_SHARE * volts:
                    misses.append(f"{workload} {net}: {pad}/{feeds[net]['pin']} at {solved[pad]:.6f} V, "
                                  f"{abs(solved[pad] - source) * 1000:.2f} mV from its source against a worst drop "
                                  f"of {volts * 1000:.2f} mV, so the feed missed the pad")

    # HOLD
    hold = []
    for mode in modes:
        for corner in CAPACITANCE_FACTOR:
            log = out / f"hold_{mode}_{corner}.log"
            found = re.search(rf"^HOLD {mode} {corner} (\S+) (\d+)", log.read_text(), flags=re.M)
            hold.append(f"{mode:8} {corner:6}  {found.group(1) if found else 'none':>11}  "
                        f"{found.group(2) if found else '-':>17}")
            if not found:
                failures.append(f"hold {mode} {corner} (no figure)")
    if hold:
        lines += ["", "mode     corner  hold_wns_ns  endpoints_below_0", *hold]

    # RECORD
    stage = "routed, extracted parasitics" if arguments.spef else "before routing, estimated parasitics"
    lines.append("")
    lines.append(f"database {arguments.database} ({stage}), commit {commit()}")
    for net in ("VDD", "VSS"):
        fed = ", ".join(f"{feed['pad']} ({'ring wire' if feed['at'] == 'wire' else 'own pin'})"
                        for feed in feeds[net]["fed"])
        lines.append(f"{net} fed on {feeds[net]['layer']} at {fed}")
    activity = f"the workload run on the netlist ({arguments.saif})" if arguments.saif else \
        "an estimate of 0.2 a cycle on every net"
    lines.append(f"recount activity: {activity}; shift activity: 0.5 a shift cycle on every flop, 25 MHz")
    lines.append("power is the core's at the slow corner, without the pads' own, which the pad ring carries")
    report = "\n".join(lines) + "\n"
    (out / "ir_report.txt").write_text(report)
    print(report, end="")

    if arguments.excerpt and arguments.spef and not arguments.case:
        pathlib.Path(arguments.excerpt).write_text("Written by scripts/ir_drop.py (make ir-drop).\n\n" + report)

    if failures:
        print(f"IR DROP FAIL: {', '.join(failures)} did not finish, see {out}")
        return 2
    if misses:
        print(f"IR DROP FAIL: worst {worst * SCALE:.2f}% at 1.25 times against 2%; {'; '.join(misses)}")
        return 1
    print(f"IR DROP PASS: worst {worst * SCALE:.2f}% at 1.25 times against 2% per rail, both workloads, "
          f"each rail fed from its {PADS_PER_RAIL} core supply pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
