# Cell, SLVT, macro and IR drop targets of both levels, run by openroad -python

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

import odb

BANK = "milkfish_bank"
TOP = "milkfish_tla"
SLVT = "_ASAP7_75t_SL"
SLVT_SHARE = 35.0
IR_TOTAL = 3.0
BANK_MACROS = {"fakeram_256x64": 8}
TOP_MACROS = {"fakeregfile_32x46": 3, BANK: 4}
MACROS = 35
SUPPLY_TOLERANCE = 0.02
ODB_HEADER = b"EHTABDAN"

# Fillers and decaps are CORE SPACER in ASAP7, so these classes leave only
# logic, buffers, tie cells and clock cells. Macros and partitions are BLOCK.
NOT_CELLS = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

failures = []


def report(ok, name, detail):
    print(("PASS " if ok else "FAIL ") + name + ": " + detail)
    if not ok:
        failures.append(name)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--bank-db", required=True)
parser.add_argument("--top-db", required=True)
parser.add_argument("--bank-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--bank-limits", required=True)
parser.add_argument("--top-limits", required=True)
arguments = parser.parse_args()

levels = {
    BANK: {"db": arguments.bank_db, "report": arguments.bank_report, "limits": arguments.bank_limits},
    TOP: {"db": arguments.top_db, "report": arguments.top_report, "limits": arguments.top_limits},
}
bank = levels[BANK]
top = levels[TOP]

# locked limits
for level, files in levels.items():
    try:
        with open(files["limits"], "rb") as stream:
            limits = tomllib.load(stream)
        files["cells_limit"] = int(limits["cells"])
        files["ir_limit"] = float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report(False, "limits " + level, f"{files['limits']} gives no cells and ir_drop_pct ({error})")

# IR drop of each level from its sign-off report
for level, files in levels.items():
    path = files["report"]
    files["drops"] = {}
    if not os.path.isfile(path):
        report(False, "ir report " + level, path + " does not exist, so sign-off has not judged this level")
        continue
    try:
        with open(path) as stream:
            content = json.load(stream)
        ir = content["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report(False, "ir report " + level, f"{path} cannot be read or has no ir check ({error})")
        continue
    # The report must be of the database that is counted here, or a stale
    # report would pass a changed layout.
    databases = {name: digest for name, digest in content.get("inputs", {}).items() if name.endswith((".odb", ".def"))}
    problems = []
    if content.get("top") != level:
        problems.append(f"its top is {content.get('top')}")
    if not databases:
        problems.append("it names no database")
    elif not os.path.isfile(files["db"]):
        problems.append("its database cannot be compared")
    elif sha256(files["db"]) not in databases.values():
        problems.append(f"it judged another database ({', '.join(sorted(databases))})")
    report(not problems, "ir report " + level, f"{path}, ir {ir.get('status')}"
           + ("" if not problems else ", but " + " and ".join(problems)))

    for item in ir.get("items", []):
        rail = item.get("name", "")
        if not rail.startswith("drop/"):
            continue
        rail = rail[len("drop/"):]
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %.*?, ([0-9.]+(?:[eE][-+]?\d+)?) mV", item.get("text", ""))
        if not match:
            report(False, f"ir drop {level} {rail}", "unread: " + item.get("text", ""))
            continue
        files["drops"][rail] = (float(match.group(1)), float(match.group(2)))
    if not files["drops"]:
        notes = "; ".join(ir.get("notes", [])) or "no notes"
        report(False, f"ir drop {level}", f"the ir check gives no drop per rail ({ir.get('status')}, {notes})")

# Each level's own share is sign-off's bar, so it is only shown here
for level, files in levels.items():
    for rail, (percent, millivolts) in sorted(files["drops"].items()):
        print(f"INFO ir drop {level} {rail}: {percent:.3f}%, {millivolts:g} mV")

# The levels' drops add, so each rail's sum is held to the whole budget.
# Shares of the supply add only when both levels were run at one supply.
rails = sorted(set(bank["drops"]) | set(top["drops"]))
if not rails:
    report(False, "ir drop sum", "no rail has a drop at either level")
for rail in rails:
    missing = [level for level, files in levels.items() if rail not in files["drops"]]
    if missing:
        report(False, "ir drop sum " + rail, "no drop of " + " or ".join(missing))
        continue
    supplies = [files["drops"][rail][1] / files["drops"][rail][0] * 100.0 / 1000.0
                if files["drops"][rail][0] > 0 else None for files in levels.values()]
    percent = bank["drops"][rail][0] + top["drops"][rail][0]
    detail = f"{bank['drops'][rail][0]:.3f}% + {top['drops'][rail][0]:.3f}% = {percent:.3f}% (at most {IR_TOTAL:g}%)"
    known = [supply for supply in supplies if supply is not None]
    if len(known) == 2 and abs(known[0] - known[1]) > SUPPLY_TOLERANCE * max(known):
        report(False, "ir drop sum " + rail,
               detail + f", but the levels were run at {known[0]:.3f} V and {known[1]:.3f} V")
        continue
    report(percent <= IR_TOTAL, "ir drop sum " + rail,
           detail + (f", at {known[0]:.3f} V" if known else ""))

# cells and macros of each database
for level, files in levels.items():
    path = files["db"]
    if not os.path.isfile(path):
        report(False, "database " + level, path + " does not exist")
        continue
    # read_db aborts the whole session on a file that is not a database, so
    # the header is tested first and the file is named before it is read.
    with open(path, "rb") as stream:
        header = stream.read(len(ODB_HEADER))
    if header != ODB_HEADER:
        report(False, "database " + level, path + " is not an OpenROAD database")
        continue
    print(f"INFO database {level}: {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report(False, "database " + level, path + " holds no block")
        continue
    block = chip.getBlock()
    cells = 0
    slvt = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
        elif not master.getType().startswith(NOT_CELLS):
            cells += 1
            slvt += master.getName().endswith(SLVT)
    files.update(cells=cells, slvt=slvt, macros=macros)

# cells per level and in all
for level, files in levels.items():
    if "cells" in files and "cells_limit" in files:
        report(files["cells"] <= files["cells_limit"], "cells " + level,
               f"{files['cells']} (at most {files['cells_limit']})")
    else:
        report(False, "cells " + level, "not counted")

counted = "cells" in bank and "cells" in top
partitions = top.get("macros", {}).get(BANK, 0)
if counted and "cells_limit" in bank and "cells_limit" in top:
    total = partitions * bank["cells"] + top["cells"]
    total_limit = partitions * bank["cells_limit"] + top["cells_limit"]
    report(partitions > 0 and total <= total_limit, "cells in all",
           f"{total}, {partitions} partitions of {bank['cells']} and {top['cells']} of the top's own "
           f"(at most {total_limit})")
else:
    report(False, "cells in all", "needs both databases and both limits")

# SLVT share
for level, files in levels.items():
    if "cells" in files:
        percent = share(files["slvt"], files["cells"])
        report(files["cells"] > 0 and percent <= SLVT_SHARE, "SLVT " + level,
               f"{files['slvt']} of {files['cells']} cells, {percent:.2f}% (at most {SLVT_SHARE:g}%)")
    else:
        report(False, "SLVT " + level, "not counted")

if counted:
    slvt = partitions * bank["slvt"] + top["slvt"]
    cells = partitions * bank["cells"] + top["cells"]
    percent = share(slvt, cells)
    report(partitions > 0 and cells > 0 and percent <= SLVT_SHARE, "SLVT in all",
           f"{slvt} of {cells} cells, {percent:.2f}% (at most {SLVT_SHARE:g}%)")
else:
    report(False, "SLVT in all", "needs both databases")

# macros
for level, expected in [(BANK, BANK_MACROS), (TOP, TOP_MACROS)]:
    found = levels[level].get("macros")
    if found is None:
        report(False, "macros " + level, "not counted")
        continue
    listing = ", ".join(f"{count} {name}" for name, count in sorted(found.items())) or "none"
    wanted = ", ".join(f"{count} {name}" for name, count in sorted(expected.items()))
    report(found == expected, "macros " + level, f"{listing} (expected {wanted})")

if "macros" in bank and "macros" in top:
    bank_macros = sum(bank["macros"].values())
    top_macros = sum(count for name, count in top["macros"].items() if name != BANK)
    total = partitions * bank_macros + top_macros
    report(total == MACROS, "macros in all",
           f"{total}, {partitions} partitions of {bank_macros} and {top_macros} at the top (expected {MACROS})")
else:
    report(False, "macros in all", "needs both databases")

print("check_targets: " + ("all passed" if not failures else str(len(failures)) + " failed"))
sys.exit(1 if failures else 0)
