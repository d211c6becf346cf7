# Slice outline from the synthesized area

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0
SCAN_GROWTH = (1.35 - 1.08) * 0.27
MACRO_HEIGHT = 84.0

# Placement repair, the clock tree and hold repair grew the standard cells by
# 17% from the scan netlist to the built tree (runs/r05, 12,638 to 14,761 um2),
# and utilization is judged on the finished slice
TREE_GROWTH = 0.17


def main():
    parser = argparse.ArgumentParser(description="Derive the slice outline from the synthesized area")
    parser.add_argument("--stats", default="build/rop_slice/synth_stats.json")
    parser.add_argument("--settings", default="flow/slice_settings.tcl")
    parser.add_argument("--write", action="store_true", help="update die_width and die_height in the settings")
    arguments = parser.parse_args()

    values = settings.load(arguments.settings)
    kinds = json.load(open(arguments.stats))["kinds"]
    target = values["utilization_target"]
    aspect = values["aspect_target"]
    margin_x = values["core_margin_x"]
    margin_y = values["core_margin_y"]

    cells = kinds["standard cells"]["area_um2"]
    flops = kinds["flip-flops"]["cells"]
    macros = kinds["macros"]["area_um2"]
    scan = flops * SCAN_GROWTH
    print(f"standard cells after synthesis   {cells:10.1f} um2")
    print(f"scan growth, {flops} flops x {SCAN_GROWTH:.4f}  {scan:10.1f} um2")
    tree = (cells + scan) * TREE_GROWTH
    print(f"repair and clock tree, {100 * TREE_GROWTH:.0f}%       {tree:10.1f} um2")
    print(f"macros                           {macros:10.1f} um2")

    # Taps depend on the outline, so iterate to a fixed point
    taps = 0.0
    for _ in range(10):
        core_area = (cells + scan + tree + macros + taps) / target
        height = math.sqrt(core_area / aspect)
        width = core_area / height
        rows = height / ROW_HEIGHT
        taps = rows * (width / TAP_DISTANCE + 2) * TAP_AREA
    print(f"taps, about {rows * (width / TAP_DISTANCE + 2):.0f} cells          {taps:10.1f} um2")
    print(f"core area at {100 * target:.0f}% utilization      {core_area:10.1f} um2")

    # Round the core up to whole rows and sites, then add the margins
    core_height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
    core_width = math.ceil(core_area / core_height / SITE_WIDTH) * SITE_WIDTH
    if core_height < MACRO_HEIGHT + 2 * values["macro_halo"] + 14.0:
        print(f"note: {core_height:.2f} um leaves no tapped row above the {MACRO_HEIGHT} um macros")
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    used = cells + scan + tree + macros + taps
    print(f"core {core_width:.3f} x {core_height:.3f} um, aspect {core_width / core_height:.2f}, utilization {100 * used / (core_width * core_height):.1f}%")
    print(f"die  {die_width:.3f} x {die_height:.3f} um with margins of {margin_x} and {margin_y} um")
    print(f"settings hold {values['die_width']} x {values['die_height']} um")

    if arguments.write:
        text = open(arguments.settings).read()
        text = re.sub(r"(?m)^set die_width .*$", f"set die_width {die_width}", text)
        text = re.sub(r"(?m)^set die_height .*$", f"set die_height {die_height}", text)
        open(arguments.settings, "w").write(text)
        print(f"wrote {arguments.settings}")


if __name__ == "__main__":
    main()
