"""Write the [frozen] table of an ECO's sign-off configuration from its start and final databases.

Run as: openroad -python -exit eco/frozen.py START.odb FINAL.odb OUT.toml --start PATH --prefix NAME
        --registers CONES.json

Every cell that the ECO added must carry its prefix or be one of its new registers, or the script fails. The
start cells that it removed or moved are listed by name.
"""
import argparse
import json
import sys

import odb

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
LAYERS = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in db.getChip().getBlock().getInsts()}


def quoted(names):
    return ",\n    ".join(json.dumps(name) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_db")
    parser.add_argument("final_db")
    parser.add_argument("output")
    parser.add_argument("--start", required=True, help="the start database as the configuration names it")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--reason", required=True)
    parser.add_argument("--note", default="", help="a line on the run that made the final database")
    arguments = parser.parse_args()

    start = cells(arguments.start_db)
    final = cells(arguments.final_db)
    registers = json.load(open(arguments.registers))["new_registers"]
    added = sorted(set(final) - set(start))
    stray = [name for name in added if not name.startswith(arguments.prefix + "_") and name not in registers]
    if stray:
        print(f"frozen: {len(stray)} added cells carry neither the prefix nor a new register's name, such as "
              f"{', '.join(stray[:5])}")
        sys.exit(1)
    removed = sorted(set(start) - set(final))
    moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    fill = [name for name in removed if start[name][0].startswith("sg13g2_fill_")]
    print(f"frozen: {len(added)} cells added, {len(removed)} removed ({len(fill)} of them fill), {len(moved)} moved, "
          f"{len(resized)} resized")

    # Fill is no start cell to the frozen check: listing a removed fill cell fails it as an exception that matches
    # no change (run 32: 1,238 names).
    listed = [f"{arguments.prefix}_*"] + sorted(registers) + sorted((set(removed) | set(moved)) - set(fill))
    with open(arguments.output, "w") as out:
        out.write(f"# Written by eco/frozen.py from the start and final databases of the ECO (make eco1-frozen).\n"
                  + (f"# {arguments.note}\n" if arguments.note else "") +
                  f"# {len(added)} cells added, {len(removed)} removed ({len(fill)} of them fill), {len(moved)} moved, "
                  f"{len(resized)} resized.\n")
        out.write("[frozen]\n")
        out.write(f"start = {json.dumps(arguments.start)}\n")
        out.write(f"keep = {json.dumps(KEEP)}\n")
        out.write(f"layers = {json.dumps(LAYERS)}\n")
        out.write(f"reason = {json.dumps(arguments.reason)}\n")
        out.write(f"except = [\n    {quoted(listed)}\n]\n")


main()
