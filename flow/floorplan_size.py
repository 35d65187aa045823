#!/usr/bin/env python3
# ============================================================================
# floorplan_size.py    Band and die outlines from the synthesized area
# ============================================================================

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# ------------------------------------------------------------- targets ---
UTILIZATION  = 0.52       # band start, cells after scan over placeable core
HALO         = 40.0       # around every SRAM
MARGIN_X     = 10.08      # band die edge to core edge, 21 sites
MARGIN_Y     = 11.34      # band die edge to core edge, 3 rows
TOP_MARGIN   = 25.2       # top die edge to core edge
CHANNEL      = 40.0       # between the two bands of a column
COLUMN       = 70.0       # logic and routing column each side of the store
TOP_COLUMN   = 300.0      # the same at the top, from the spine's route (R19)
ASPECT       = 1.4        # die width over height
KEEPOUT      = 1.0 / 8    # keep-out side over die width
SITE_X, SITE_Y = 0.48, 3.78

# The band's outline was frozen with the RTL (Malinau-CHM Specification,
# Section 6), so later netlists are placed in it and the outline derived
# from them is only reported.
FROZEN_BAND  = (1634.40, 1228.50)

SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
             "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
             "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2"}

BAND_SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_256x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def cell_counts(netlist):
    counts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def removes_buffers(netlist):
    level = os.path.basename(os.path.dirname(os.path.abspath(netlist)))
    config = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.exists(config):
        return False
    with open(config) as make:
        return any(re.match(r"\s*export\s+REMOVE_ABC_BUFFERS\s*=\s*1\s*$", line) for line in make)


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(-(-value // step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the band's synthesized netlist")
    parser.add_argument("--tcl", help="write the outlines as Tcl variables")
    parser.add_argument("--top-tcl", help="write the top's outline as Tcl variables")
    args = parser.parse_args()

    sizes = lef_sizes(os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    for sram in BAND_SRAMS:
        sizes.update(lef_sizes(os.path.join(SRAM_LEF, sram + ".lef")))
    counts = cell_counts(args.netlist)
    if not counts:
        sys.exit(f"floorplan_size: no cells read from {args.netlist}")

    # With REMOVE_ABC_BUFFERS set in the level's config.mk, global placement
    # starts without the synthesized buffers and delay cells, so they are
    # left out here.
    buffers = 0
    if removes_buffers(args.netlist):
        for cell in [cell for cell in counts if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate"))]:
            buffers += counts.pop(cell)

    # cell area after scan
    cell_area = 0.0
    flops = 0
    for cell, count in counts.items():
        master = SCAN_TWIN.get(cell, cell)
        if cell in SCAN_TWIN:
            flops += count
        width, height = sizes[master]
        cell_area += count * width * height
    placeable = cell_area / UTILIZATION
    # The SRAMs stand flush with the band's outer core edge, and the lowest
    # one with its south edge, so those halos lie outside the core.
    # State and ring stand one halo apart, so their halos overlap there.
    halo_area = sum((sizes[s][0] + HALO) * (sizes[s][1] + 2 * HALO) for s in BAND_SRAMS)
    halo_area -= (sizes[BAND_SRAMS[-1]][0] + HALO) * HALO
    halo_area -= (min(sizes[s][0] for s in BAND_SRAMS[:2]) + HALO) * HALO

    # The die height follows from the two bands, the channel and the
    # keep-out strip, its width from the aspect, and the band width from
    # the width less the spine.
    spine = max(sizes[s][0] for s in BAND_SRAMS) + 2 * HALO + 2 * COLUMN

    def band_width(height):
        die_height = (2 * height + CHANNEL + 2 * TOP_MARGIN) / (1 - ASPECT * KEEPOUT)
        return (ASPECT * die_height - 2 * TOP_MARGIN - spine) / 2

    def spare(height):
        core = (band_width(height) - 2 * MARGIN_X) * (height - 2 * MARGIN_Y)
        return core - halo_area - placeable

    low, high = 400.0, 3000.0
    for _ in range(60):
        middle = (low + high) / 2
        if spare(middle) < 0:
            low = middle
        else:
            high = middle
    derived_h = snap_up(high - 2 * MARGIN_Y, SITE_Y) + 2 * MARGIN_Y
    derived_w = snap_up(band_width(derived_h) - 2 * MARGIN_X, SITE_X) + 2 * MARGIN_X
    band_w, band_h = FROZEN_BAND
    die_h = snap_up((2 * band_h + CHANNEL + 2 * TOP_MARGIN) / (1 - ASPECT * KEEPOUT), SITE_Y)
    die_w = snap_up(ASPECT * die_h, SITE_X)
    keepout = snap_up(KEEPOUT * die_w, SITE_X)
    stack = sum(sizes[s][1] + 2 * HALO for s in BAND_SRAMS) - HALO
    core_area = (band_w - 2 * MARGIN_X) * (band_h - 2 * MARGIN_Y)
    start_util = cell_area / (core_area - halo_area)

    # The top's north-south buses need more room past the store than the
    # planned columns give, so its die is widened around bands of the size
    # above and its height follows from the aspect.
    sram_w = max(sizes[s][0] for s in BAND_SRAMS)
    top_spine = sram_w + 2 * HALO + 2 * TOP_COLUMN
    top_h = snap_up((2 * band_w + top_spine + 2 * TOP_MARGIN) / ASPECT, SITE_Y)
    top_w = snap_up(ASPECT * top_h, SITE_X)
    top_keepout = snap_up(KEEPOUT * top_w, SITE_X)
    top_strip = top_h - 2 * band_h - CHANNEL - 2 * TOP_MARGIN

    rows = [
        ("cells in netlist", f"{sum(counts.values()) + buffers}", ""),
        ("buffers left out", f"{buffers}", ""),
        ("flip-flops (scan)", f"{flops}", ""),
        ("cell area after scan", f"{cell_area:.0f}", "um2"),
        ("placeable core at 52%", f"{placeable:.0f}", "um2"),
        ("SRAMs with halos", f"{halo_area:.0f}", "um2"),
        ("spine width", f"{spine:.2f}", "um"),
        ("band outline at 52%", f"{derived_w:.2f} x {derived_h:.2f}", "um"),
        ("band width x height", f"{band_w:.2f} x {band_h:.2f}", "um"),
        ("SRAM stack with halos", f"{stack:.2f}", "um"),
        ("band start utilization", f"{100 * start_util:.1f}", "%"),
        ("die width x height", f"{die_w:.2f} x {die_h:.2f}", "um"),
        ("keep-out side", f"{keepout:.2f}", "um"),
        ("top spine width", f"{top_spine:.2f}", "um"),
        ("top die width x height", f"{top_w:.2f} x {top_h:.2f}", "um"),
        ("top keep-out side", f"{top_keepout:.2f}", "um"),
        ("top north strip", f"{top_strip:.2f}", "um"),
    ]
    for name, value, unit in rows:
        print(f"{name:<26}{value:>22} {unit}")
    if stack > band_h - 2 * MARGIN_Y:
        sys.exit("floorplan_size: the SRAM stack does not fit the band height")
    if top_strip < top_keepout:
        sys.exit("floorplan_size: the keep-out does not fit above the bands")

    if args.tcl:
        with open(args.tcl, "w") as tcl:
            tcl.write("# Written by flow/floorplan_size.py from the band's netlist\n")
            for name, value in [("band_width", band_w), ("band_height", band_h),
                                ("band_margin_x", MARGIN_X), ("band_margin_y", MARGIN_Y),
                                ("halo", HALO),
                                ("die_width", die_w), ("die_height", die_h),
                                ("top_margin", TOP_MARGIN), ("channel", CHANNEL),
                                ("keepout", keepout), ("spine", spine),
                                ("utilization", UTILIZATION)]:
                tcl.write(f"set floorplan({name}) {value}\n")

    if args.top_tcl:
        with open(args.top_tcl, "w") as tcl:
            tcl.write("# Written by flow/floorplan_size.py from the band's netlist\n")
            for name, value in [("die_width", top_w), ("die_height", top_h),
                                ("keepout", top_keepout), ("spine", top_spine)]:
                tcl.write(f"set floorplan({name}) {value}\n")


if __name__ == "__main__":
    main()
