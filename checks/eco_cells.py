#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

# the specification's bound on what one change adds or moves in a level
LIMIT = 300

# Physical-only cells are not counted: every ECO round removes fill and decap and places them again
# under new names, and taps and end caps stay with the frozen floorplan.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

CASE_DIRECTORY = "build/eco/cases"


class CheckError(Exception):
    pass


# databases

def def_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    if not path.endswith(".odb"):
        with open(path) as text:
            return text.read()
    with tempfile.TemporaryDirectory() as directory:
        output = os.path.join(directory, "design.def")
        environment = dict(os.environ, ODB=path, DEF=output)
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", "flow/write_def.tcl"], env=environment,
                                 capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"openroad could not write the DEF of {path}: {error}")
        if run.returncode != 0 or not os.path.isfile(output):
            raise CheckError(f"openroad could not write the DEF of {path}: {run.stdout[-300:]}{run.stderr[-300:]}")
        with open(output) as text:
            return text.read()


def read_def(path):
    text = def_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
    if not design or not units:
        raise CheckError(f"{path}: no DESIGN or UNITS statement")
    if not section:
        raise CheckError(f"{path}: no complete COMPONENTS section")

    cells = {}
    statements = section.group(2).split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}: unterminated component: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise CheckError(f"{path}: unparsed component: {' '.join(tokens)[:80]}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise CheckError(f"{path}: unparsed placement of {name}")
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        if name in cells:
            raise CheckError(f"{path}: component {name} appears twice")
        cells[name] = (master, place)
    if len(cells) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS {section.group(1)} declared, {len(cells)} read")
    if not cells:
        raise CheckError(f"{path}: no components")
    return design.group(1), int(units.group(1)), cells


# comparison

def compare(base_path, revised_path, limit):
    base_design, base_units, base = read_def(base_path)
    revised_design, revised_units, revised = read_def(revised_path)
    if base_design != revised_design:
        raise CheckError(f"the base is {base_design} and the revision {revised_design}")
    if base_units != revised_units:
        raise CheckError(f"DEF units differ: {base_units} and {revised_units}")

    base = {name: cell for name, cell in base.items() if not PHYSICAL.match(cell[0])}
    revised = {name: cell for name, cell in revised.items() if not PHYSICAL.match(cell[0])}
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    kept = set(base) & set(revised)
    resized = sorted(name for name in kept if base[name][0] != revised[name][0])
    moved = sorted(name for name in kept if base[name][1] != revised[name][1])

    # a cell both resized and moved counts once
    changed = len(added) + len(set(moved) | set(resized))
    figure = (f"{changed} cells added, moved or resized against {limit} ({len(added)} added, {len(moved)} moved, "
              f"{len(resized)} resized); {len(removed)} removed; {len(base)} cells in the base, "
              f"fill, decap and taps aside")
    return base_design, changed <= limit, figure, (added, removed, moved, resized)


def run(base_path, revised_path, limit):
    try:
        design, passed, figure, _lists = compare(base_path, revised_path, limit)
        return design, passed, figure
    except (CheckError, OSError, ValueError) as error:
        return None, False, f"could not run: {error}"


# bad inputs, written here: a base of 400 cells and revisions of it

def write_def(path, design, cells, units=1000, declared=None, truncate=False):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {units} ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"COMPONENTS {len(cells) if declared is None else declared} ;"]
    for name, (master, place) in cells.items():
        placement = f" + PLACED ( {place[0]} {place[1]} ) {place[2]}" if place else " + UNPLACED"
        lines.append(f"    - {name} {master}{placement} ;")
    if truncate:
        lines[-1] = lines[-1].rstrip(" ;")
    else:
        lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def case_base():
    cells = {}
    for index in range(400):
        cells[f"u_logic_{index}"] = ("NAND2xp33_ASAP7_75t_L", (1080 * (index % 20), 270 * (index // 20), "N"))
    for index in range(40):
        cells[f"FILLER_{index}"] = ("FILLERxp5_ASAP7_75t_L", (30000 + 54 * index, 0, "N"))
        cells[f"TAP_{index}"] = ("TAPCELL_ASAP7_75t_L", (0, 270 * index, "N"))
    return cells


def case_revision(added=0, removed=0, moved=0, resized=0, both=0, refill=False):
    cells = case_base()
    names = [name for name in cells if name.startswith("u_logic_")]
    for name in names[:removed]:
        del cells[name]
    for name in names[removed:removed + moved]:
        master, (x, y, orient) = cells[name]
        cells[name] = (master, (x + 216, y, orient))
    for name in names[removed + moved:removed + moved + resized]:
        cells[name] = ("NAND2x1_ASAP7_75t_L", cells[name][1])
    for name in names[removed + moved + resized:removed + moved + resized + both]:
        _master, (x, y, orient) = cells[name]
        cells[name] = ("NAND2x1_ASAP7_75t_L", (x, y, "FS"))
    for index in range(added):
        cells[f"eco_{index}"] = ("INVx1_ASAP7_75t_L", (540 * index, 60000, "FS"))
    if refill:
        for index in range(40):
            del cells[f"FILLER_{index}"]
            del cells[f"TAP_{index}"]
            cells[f"FILLER_eco_{index}"] = ("DECAPx1_ASAP7_75t_L", (30000 + 54 * index, 270, "FS"))
            cells[f"TAP_eco_{index}"] = ("TAPCELL_ASAP7_75t_L", (0, 270 * index, "N"))
    return cells


def run_cases():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    base = os.path.join(CASE_DIRECTORY, "base.def")
    write_def(base, "mvpbs_lane", case_base())
    cases = [
        ("320 cells added and moved", dict(cells=case_revision(added=200, moved=120)), False),
        ("300 cells added, moved and resized, fill and taps renamed", dict(cells=case_revision(added=180, moved=100,
                                                                                             resized=20, refill=True)), True),
        ("350 cells removed and 10 added", dict(cells=case_revision(added=10, removed=350)), True),
        ("301 cells resized", dict(cells=case_revision(resized=301)), False),
        ("100 cells added and 200 both resized and turned", dict(cells=case_revision(added=100, both=200)), True),
        ("revision of another level", dict(cells=case_revision(added=1), design="mvpbs_hub"), False),
        ("other DEF units", dict(cells=case_revision(added=1), units=4000), False),
        ("components section cut off", dict(cells=case_revision(added=1), truncate=True), False),
        ("component count unlike the declared one", dict(cells=case_revision(added=1), declared=402), False),
        ("revised database missing", None, False),
    ]
    missed = 0
    for index, (case, revision, expected) in enumerate(cases):
        revised = os.path.join(CASE_DIRECTORY, f"revised_{index}.def")
        if revision is None:
            if os.path.exists(revised):
                os.remove(revised)
        else:
            write_def(revised, revision.pop("design", "mvpbs_lane"), revision.pop("cells"), **revision)
        _design, passed, figure = run(base, revised, LIMIT)
        if passed == expected:
            print(f"case eco_cells {case}: {'passes' if passed else 'fails'} as expected, {figure}")
        else:
            print(f"case eco_cells {case}: NOT AS EXPECTED, {figure}")
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base database (.odb or .def), or 'cases'")
    parser.add_argument("revised", nargs="?")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--list", action="store_true", help="print every changed cell")
    arguments = parser.parse_args()
    if arguments.base == "cases":
        sys.exit(1 if run_cases() else 0)
    if not arguments.revised:
        parser.error("a revised database is needed")

    try:
        design, passed, figure, lists = compare(arguments.base, arguments.revised, arguments.limit)
    except (CheckError, OSError, ValueError) as error:
        print(f"check eco_cells: FAIL could not run: {error}")
        sys.exit(1)
    print(f"check eco_cells {design}: {'PASS' if passed else 'FAIL'} {figure}")
    if arguments.list:
        for kind, names in zip(("added", "removed", "moved", "resized"), lists):
            for name in names:
                print(f"{kind} {name}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
