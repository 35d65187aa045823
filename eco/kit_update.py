#!/usr/bin/env python3
# ============================================================================
# kit_update.py    Kit update written to a copy of the views
# ============================================================================
"""Write the kit update into a copy of every view that it changes.

usage: eco/kit_update.py [OUT]        (default build/eco/kit)

The installed kit is read and never written, so the signed-off database
still rebuilds from it.
"""

import argparse
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

# ------------------------------------------------------------ the update ---
BANNED_CELLS = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_a22oi_1",
]
RAISED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FACTOR        = Decimal("1.10")

# ------------------------------------------------------- installed views ---
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
PDK      = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"

TECH_LEF  = PLATFORM / "lef" / "sg13g2_tech.lef"
LAYER_RC  = PLATFORM / "setRC.tcl"
LIBERTY   = sorted((PLATFORM / "lib").glob("sg13g2_stdcell_*.lib"))
# The flow reads the platform's rules and signoff the PDK's. They are the
# same file today, so one copy serves both, and a difference stops the run.
RULES_FLOW    = PLATFORM / "IHP_rcx_patterns.rules"
RULES_SIGNOFF = PDK / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    sys.exit(f"kit_update: {message}")


def raised(token):
    """The token times FACTOR, exact, printed in the token's own style."""
    value = Decimal(token) * FACTOR
    if value == 0:
        return token
    if "e" not in token.lower():
        places = max(len(token.partition(".")[2]), -value.normalize().as_tuple().exponent, 0)
        return f"{value:.{places}f}"

    mantissa, letter, exponent = re.fullmatch(r"([^eE]+)([eE])(.+)", token).groups()
    places = max(len(mantissa.partition(".")[2]), len(value.normalize().as_tuple().digits) - 1)
    new_mantissa, _, new_exponent = f"{value:.{places}e}".partition("e")
    power = int(new_exponent)
    sign = "-" if power < 0 else ("+" if exponent.startswith("+") else "")
    return f"{new_mantissa}{letter}{sign}{abs(power):0{len(exponent.lstrip('+-'))}d}"


# ---------------------------------------------------------- technology LEF ---
def update_lef(text):
    lines = text.splitlines(keepends=True)
    layer = None
    changed = {name: 0 for name in RAISED_LAYERS}
    for index, line in enumerate(lines):
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            layer = start.group(1)
            continue
        if layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
            continue
        if layer not in RAISED_LAYERS:
            continue
        value = re.match(rf"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)({NUMBER})(\s*;.*)", line, re.S)
        if value:
            lines[index] = value.group(1) + raised(value.group(2)) + value.group(3)
            changed[layer] += 1
    missing = [name for name, count in changed.items() if count == 0]
    if missing:
        fail(f"{TECH_LEF} gives no capacitance for {' '.join(missing)}")
    return "".join(lines)


# ------------------------------------------------------- extraction rules ---
# A table belongs to the layer of the wire that it describes. Tables of
# Metal1 to Metal5 wires have every capacitance raised, including coupling
# and fringe towards TopMetal1 and TopMetal2 above them. Tables of TopMetal1
# and TopMetal2 wires stay, even over Metal5, so that those layers keep the
# unit capacitance that their own LEF entries give. RESOVER tables hold
# widths, spacings and resistance only.
RAISED_RULES_LAYERS = {str(number) for number in range(1, 6)}


def update_rules(text):
    lines = text.splitlines(keepends=True)
    layer = kind = None
    in_table = False
    rows = 0
    for index, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer, kind = header.groups()
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table or layer not in RAISED_RULES_LAYERS or kind == "RESOVER":
            continue
        words = line.split()
        if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
            fail(f"unexpected row in a table of Metal {layer} {kind}: {line.strip()}")
        separation, coupling, fringe, resistance = words
        lines[index] = f"{separation} {raised(coupling)} {raised(fringe)} {resistance}\n"
        rows += 1
    if rows == 0:
        fail("no capacitance rows of Metal1 to Metal5 in the extraction rules")
    return "".join(lines)


# --------------------------------------------------------------- layer RC ---
def update_layer_rc(text):
    lines = text.splitlines(keepends=True)
    layers = set()
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if words[0] == "set_layer_rc":
            if "-layer" not in words or words[words.index("-layer") + 1] not in RAISED_LAYERS:
                continue
            layers.add(words[words.index("-layer") + 1])
        lines[index] = re.sub(rf"(-capacitance\s+)({NUMBER})",
                              lambda match: match.group(1) + raised(match.group(2)), line)
    missing = sorted(set(RAISED_LAYERS) - layers)
    if missing:
        fail(f"{LAYER_RC} sets no RC for {' '.join(missing)}")
    return "".join(lines)


# ---------------------------------------------------------------- Liberty ---
def update_liberty(text, path):
    lines = text.splitlines(keepends=True)
    output = []
    found = set()
    cell = None
    for line in lines:
        start = re.match(r"(\s*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if start:
            cell = start.group(2)
            output.append(line)
            if cell in BANNED_CELLS:
                found.add(cell)
                output.append(f"{start.group(1)}  dont_use : true;\n")
            continue
        if cell in BANNED_CELLS and re.match(r"\s*dont_use\s*:", line):
            fail(f"{path.name} already sets dont_use on {cell}")
        output.append(line)
    missing = [name for name in BANNED_CELLS if name not in found]
    if missing:
        fail(f"{path.name} has no cell {' '.join(missing)}")
    return "".join(output)


# ------------------------------------------------------------------ write ---
def main():
    parser = argparse.ArgumentParser(description="Write the kit update into a copy of the views.")
    parser.add_argument("out", nargs="?", default="build/eco/kit")
    out = Path(parser.parse_args().out)

    for installed in (PLATFORM, PDK):
        if out.resolve().is_relative_to(installed.resolve()):
            fail(f"{out} lies inside the installed kit")
    if RULES_FLOW.read_bytes() != RULES_SIGNOFF.read_bytes():
        fail(f"{RULES_FLOW} and {RULES_SIGNOFF} differ")
    if not LIBERTY:
        fail(f"no standard-cell Liberty under {PLATFORM / 'lib'}")

    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()

    (out / "lef" / TECH_LEF.name).write_text(update_lef(TECH_LEF.read_text()))
    (out / RULES_FLOW.name).write_text(update_rules(RULES_FLOW.read_text()))
    (out / LAYER_RC.name).write_text(update_layer_rc(LAYER_RC.read_text()))
    for path in LIBERTY:
        (out / "lib" / path.name).write_text(update_liberty(path.read_text(), path))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in BANNED_CELLS))

    print(f"kit_update: {3 + len(LIBERTY)} views and the banned list written to {out}")


if __name__ == "__main__":
    main()
