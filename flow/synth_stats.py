# Cell counts after synthesis

import argparse
import json
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Summarize a Yosys stat -json report by kind and Vt")
    parser.add_argument("--stat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", help="also write the figures as JSON")
    arguments = parser.parse_args()

    # Yosys prints the Liberty readers' notes ahead of the JSON
    text = open(arguments.stat).read()
    report = json.loads(text[text.index("{"):])
    counts = report["design"]["num_cells_by_type"]
    sizes = lef_sizes(arguments.lef)

    # Sort the cells into kinds
    rows = {name: [0, 0.0] for name in ("standard cells", "flip-flops", "clock gates", "buffers and inverters", "ties", "macros", "black boxes")}
    vt_area = {}
    unknown = []
    for cell, count in counts.items():
        area = sizes.get(cell)
        match = re.match(r".*_ASAP7_75t_(SL|SRAM|L|R)$", cell)
        if area is None:
            rows["black boxes"][0] += count
            unknown.append(cell)
            continue
        if not match:
            rows["macros"][0] += count
            rows["macros"][1] += count * area
            continue
        rows["standard cells"][0] += count
        rows["standard cells"][1] += count * area
        vt = VT_NAMES[match.group(1)]
        vt_area.setdefault(vt, [0, 0.0])
        vt_area[vt][0] += count
        vt_area[vt][1] += count * area
        if cell.startswith(("DFF", "SDF")):
            kind = "flip-flops"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif cell.startswith(("BUF", "INV", "HB")):
            kind = "buffers and inverters"
        elif cell.startswith("TIE"):
            kind = "ties"
        else:
            continue
        rows[kind][0] += count
        rows[kind][1] += count * area

    # Write and print the table
    standard = rows["standard cells"][0]
    lines = [f"Synthesis of {arguments.level}", "", f"{'kind':<24}{'cells':>8}{'area um2':>12}"]
    for name, (count, area) in rows.items():
        lines.append(f"{name:<24}{count:>8}{area:>12.1f}")
    lines.append("")
    lines.append(f"{'Vt':<24}{'cells':>8}{'share %':>12}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        count = vt_area.get(vt, [0, 0.0])[0]
        share = 100.0 * count / standard if standard else 0.0
        lines.append(f"{vt:<24}{count:>8}{share:>12.1f}")
    if unknown:
        lines.append("")
        lines.append("black boxes without a LEF: " + " ".join(sorted(unknown)))
    output = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(output)
    sys.stdout.write(output)
    if arguments.json:
        figures = {"kinds": {name: {"cells": count, "area_um2": round(area, 3)} for name, (count, area) in rows.items()},
                   "vt": {vt: counts_area[0] for vt, counts_area in vt_area.items()}}
        with open(arguments.json, "w") as stream:
            json.dump(figures, stream, indent=1)


if __name__ == "__main__":
    main()
