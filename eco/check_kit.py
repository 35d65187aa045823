#!/usr/bin/env python3
# ============================================================================
# check_kit.py    Holds the updated kit copy to the installed kit
# ============================================================================
"""Compare the kit copy with the installed kit, view by view.

usage: eco/check_kit.py [COPY]        (default build/eco/kit)

Every capacitance of Metal1 to Metal5 must be 1.10 times the kit's at the
precision that the copy prints, every banned cell must carry dont_use in
every corner, and every other byte must be the kit's.
"""

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

# The update is stated here again, apart from the script that writes the
# copy, so that a slip in either shows as a failure.
BANNED_CELLS = {
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_a22oi_1",
}
RAISED_LAYERS       = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
RAISED_RULES_LAYERS = {"1", "2", "3", "4", "5"}
FACTOR              = Decimal("1.10")

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
PDK      = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Mismatch(Exception):
    pass


def shape(line):
    return re.sub(NUMBER, "#", line)


def check_raised(kit_token, copy_token, where):
    """The copy's value must be the kit's times FACTOR, rounded to the last
    digit that the copy prints, with no fewer significant digits."""
    kit = Decimal(kit_token)
    copy = Decimal(copy_token)
    place = Decimal(1).scaleb(copy.as_tuple().exponent)
    expected = kit * FACTOR
    if len(copy.as_tuple().digits) < len(kit.as_tuple().digits) or expected.quantize(place) != copy:
        raise Mismatch(f"{where}: {copy_token}, expected {float(expected):.7g} from the kit's {kit_token}")


def check_same(kit_line, copy_line, where):
    if kit_line != copy_line:
        raise Mismatch(f"{where}: differs from the kit ({copy_line.strip()!r} against {kit_line.strip()!r})")


def paired_lines(kit_path, copy_path):
    kit = kit_path.read_text().splitlines(keepends=True)
    copy = copy_path.read_text().splitlines(keepends=True)
    if len(kit) != len(copy):
        raise Mismatch(f"{len(copy)} lines against the kit's {len(kit)}")
    return zip(range(1, len(kit) + 1), kit, copy)


# ---------------------------------------------------------- technology LEF ---
def check_lef(kit_path, copy_path):
    layer = None
    raised = {name: 0 for name in RAISED_LAYERS}
    for number, kit_line, copy_line in paired_lines(kit_path, copy_path):
        where = f"line {number}"
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", kit_line)
        if start:
            layer = start.group(1)
        elif layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", kit_line):
            layer = None
        entry = re.match(rf"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+({NUMBER})\s*;", kit_line)
        if layer in RAISED_LAYERS and entry:
            copy_entry = re.match(rf"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+({NUMBER})\s*;", copy_line)
            if shape(kit_line) != shape(copy_line) or not copy_entry:
                raise Mismatch(f"{where}: {copy_line.strip()!r} is not the kit's entry")
            check_raised(entry.group(2), copy_entry.group(2), f"{where}, {layer} {entry.group(1).split()[-1]}")
            raised[layer] += 1
        else:
            check_same(kit_line, copy_line, where)
    missing = sorted(name for name, count in raised.items() if count == 0)
    if missing:
        raise Mismatch(f"no capacitance raised on {' '.join(missing)}")
    return f"{sum(raised.values())} capacitance values raised"


# ------------------------------------------------------- extraction rules ---
def check_rules(kit_path, copy_path):
    layer = kind = None
    in_table = False
    raised = 0
    for number, kit_line, copy_line in paired_lines(kit_path, copy_path):
        where = f"line {number}"
        header = re.match(r"Metal (\d+) (\w+)", kit_line)
        if header:
            layer, kind = header.groups()
        elif kit_line.startswith("DIST count"):
            in_table = True
        elif kit_line.startswith("END DIST"):
            in_table = False
        elif in_table and layer in RAISED_RULES_LAYERS and kind != "RESOVER":
            if shape(kit_line) != shape(copy_line):
                raise Mismatch(f"{where}: {copy_line.strip()!r} is not the kit's row")
            kit_words = kit_line.split()
            copy_words = copy_line.split()
            table = f"{where}, Metal {layer} {kind}"
            check_same(kit_words[0], copy_words[0], f"{table} separation")
            check_raised(kit_words[1], copy_words[1], f"{table} coupling")
            check_raised(kit_words[2], copy_words[2], f"{table} fringe")
            check_same(kit_words[3], copy_words[3], f"{table} resistance")
            raised += 1
            continue
        check_same(kit_line, copy_line, where)
    if raised == 0:
        raise Mismatch("no capacitance row of Metal1 to Metal5")
    return f"{raised} rows of Metal1 to Metal5 raised"


# --------------------------------------------------------------- layer RC ---
def check_layer_rc(kit_path, copy_path):
    layers = set()
    wires = 0
    for number, kit_line, copy_line in paired_lines(kit_path, copy_path):
        where = f"line {number}"
        words = kit_line.split()
        layer = words[words.index("-layer") + 1] if words[:1] == ["set_layer_rc"] and "-layer" in words else None
        if layer in RAISED_LAYERS or words[:1] == ["set_wire_rc"]:
            copy_words = copy_line.split()
            if shape(kit_line) != shape(copy_line) or "-capacitance" not in words:
                raise Mismatch(f"{where}: {copy_line.strip()!r} is not the kit's command")
            position = words.index("-capacitance") + 1
            for index, (kit_word, copy_word) in enumerate(zip(words, copy_words)):
                if index == position:
                    check_raised(kit_word, copy_word, f"{where}, {words[0]} {layer or words[1]} capacitance")
                else:
                    check_same(kit_word, copy_word, where)
            if layer:
                layers.add(layer)
            else:
                wires += 1
        else:
            check_same(kit_line, copy_line, where)
    missing = sorted(RAISED_LAYERS - layers)
    if missing:
        raise Mismatch(f"no layer RC for {' '.join(missing)}")
    return f"{len(layers)} layers and {wires} wire types raised"


# ---------------------------------------------------------------- Liberty ---
def check_liberty(kit_path, copy_path):
    kit = kit_path.read_text().splitlines(keepends=True)
    copy = copy_path.read_text().splitlines(keepends=True)
    marked = set()
    cell = None
    cell_depth = depth = 0
    position = 0
    for number, kit_line in enumerate(kit, 1):
        if position < len(copy) and copy[position] != kit_line:
            added = copy[position]
            if not re.fullmatch(r"\s*dont_use\s*:\s*true\s*;\s*", added):
                raise Mismatch(f"line {position + 1}: {added.strip()!r} differs from the kit's line {number}")
            if cell not in BANNED_CELLS or cell in marked or depth != cell_depth + 1:
                raise Mismatch(f"line {position + 1}: dont_use added outside a banned cell's own attributes")
            marked.add(cell)
            position += 1
        if position >= len(copy) or copy[position] != kit_line:
            raise Mismatch(f"kit line {number} ({kit_line.strip()!r}) missing from the copy")
        position += 1

        start = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", kit_line)
        if start:
            cell = start.group(1)
            cell_depth = depth
        elif cell in BANNED_CELLS and depth == cell_depth + 1 and re.match(r"\s*dont_use\s*:\s*true\s*;", kit_line):
            marked.add(cell)
        depth += kit_line.count("{") - kit_line.count("}")
    if position != len(copy):
        raise Mismatch(f"{len(copy) - position} lines after the kit's last")
    unmarked = sorted(BANNED_CELLS - marked)
    if unmarked:
        raise Mismatch(f"not marked dont_use: {' '.join(unmarked)}")
    return f"{len(marked)} banned cells marked"


# ------------------------------------------------------------ banned list ---
def check_banned_list(copy_path):
    names = copy_path.read_text().split()
    if len(names) != len(set(names)) or set(names) != BANNED_CELLS:
        raise Mismatch(f"lists {' '.join(names)}")
    return f"{len(names)} cells"


# ------------------------------------------------------------------- main ---
def main():
    parser = argparse.ArgumentParser(description="Compare the kit copy with the installed kit.")
    parser.add_argument("copy", nargs="?", default="build/eco/kit")
    copy = Path(parser.parse_args().copy)

    rules = "IHP_rcx_patterns.rules"
    checks = [
        ("lef/sg13g2_tech.lef", check_lef, PLATFORM / "lef" / "sg13g2_tech.lef"),
        (rules, check_rules, PLATFORM / rules),
        (rules, check_rules, PDK / "libs.tech" / "librelane" / "openrcx" / rules),
        ("setRC.tcl", check_layer_rc, PLATFORM / "setRC.tcl"),
    ]
    for kit_path in sorted((PLATFORM / "lib").glob("sg13g2_stdcell_*.lib")):
        checks.append((f"lib/{kit_path.name}", check_liberty, kit_path))

    expected = {name for name, _, _ in checks} | {"dont_use.txt"}
    present = {str(path.relative_to(copy)) for path in copy.rglob("*") if path.is_file()} if copy.is_dir() else set()

    failures = 0
    if not any(check is check_liberty for _, check, _ in checks):
        print(f"FAIL lib: no standard-cell Liberty in {PLATFORM / 'lib'}")
        failures += 1
    for name in sorted(present - expected):
        print(f"FAIL {name}: not a view of the update")
        failures += 1
    for name, check, kit_path in checks:
        try:
            if not (copy / name).is_file():
                raise Mismatch("missing")
            result = check(kit_path, copy / name)
            print(f"PASS {name} against {kit_path}: {result}")
        except (Mismatch, OSError) as error:
            print(f"FAIL {name} against {kit_path}: {error}")
            failures += 1
    try:
        if not (copy / "dont_use.txt").is_file():
            raise Mismatch("missing")
        print(f"PASS dont_use.txt: {check_banned_list(copy / 'dont_use.txt')}")
    except (Mismatch, OSError) as error:
        print(f"FAIL dont_use.txt: {error}")
        failures += 1

    print(f"KIT CHECK {'FAIL' if failures else 'PASS'}: {copy}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
