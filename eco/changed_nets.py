"""List the signal nets whose pins differ between the start database and a changed one.

Run as: openroad -python -exit eco/changed_nets.py START.odb CHANGED.odb LIST.txt
"""
import sys

import odb


def pins(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        found[net.getName()] = frozenset(
            [(iterm.getInst().getName(), iterm.getMTerm().getName(), tuple(iterm.getInst().getLocation()))
             for iterm in net.getITerms()] + [bterm.getName() for bterm in net.getBTerms()])
    return found


start_path, changed_path, list_path = sys.argv[1:4]
blocks = []
for path in (start_path, changed_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    blocks.append(pins(db.getChip().getBlock()))
start, changed = blocks
names = sorted(name for name, terms in changed.items() if start.get(name) != terms)
with open(list_path, "w") as out:
    out.write("\n".join(names) + "\n")
print(f"changed nets: {len(names)} of {len(changed)} differ from the start database")
