# Floorplan, Vt and drop targets of both levels

import argparse
import json
import re
import sys

import odb

UTILIZATION = {"rop_slice": 0.53, "jasper_rop": 0.55}
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 0.25
DROP_LIMIT_PCT = 3.0
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def fail(message):
    print(f"TARGETS FAIL: {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def vt_counts(block):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = VT.search(name)
        if match and not FILL.match(name):
            counts[match.group(1)] += 1
    return counts


def slice_figures(path):
    block, dbu = load(path)
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not FILL.match(master.getName()):
            used += area(master, dbu)
    core_area = core.dx() * core.dy() / dbu / dbu
    return {"utilization": used / core_area, "vt": vt_counts(block)}


def top_figures(path):
    block, dbu = load(path)
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rop_slice"),
                    key=lambda inst: inst.getName())
    if len(slices) != 4:
        fail(f"{len(slices)} rop_slice instances in {path}, 4 expected")
    boxes = {re.sub(r".*(u_slice\d)$", r"\1", inst.getName()): inst.getBBox() for inst in slices}
    if sorted(boxes) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
        fail(f"slice names {sorted(boxes)} in {path}")
    core = block.getCoreArea()
    die = block.getDieArea()

    # Spine between the west and east slices, over the core's height
    spine_x0 = max(boxes["u_slice0"].xMax(), boxes["u_slice2"].xMax())
    spine_x1 = min(boxes["u_slice1"].xMin(), boxes["u_slice3"].xMin())
    spine_area = (spine_x1 - spine_x0) * core.dy() / dbu / dbu
    used = 0.0
    outside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "rop_slice" or FILL.match(master.getName()):
            continue
        box = inst.getBBox()
        center = (box.xMin() + box.xMax()) / 2
        if spine_x0 <= center <= spine_x1:
            used += area(master, dbu)
        else:
            outside += 1

    # Channels between the slices of one side, and from each slice to the die edge
    channels = {
        "S0 to S2": boxes["u_slice0"].yMin() - boxes["u_slice2"].yMax(),
        "S1 to S3": boxes["u_slice1"].yMin() - boxes["u_slice3"].yMax(),
    }
    for name, box in boxes.items():
        channels[f"{name} to west or east edge"] = min(box.xMin() - die.xMin(), die.xMax() - box.xMax())
        channels[f"{name} to north or south edge"] = min(box.yMin() - die.yMin(), die.yMax() - box.yMax())
    return {
        "utilization": used / spine_area,
        "outside": outside,
        "channels": {name: value / dbu for name, value in channels.items()},
        "vt": vt_counts(block),
    }


def macro_places(path):
    block, dbu = load(path)
    places = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            places[inst.getName()] = (x / dbu, y / dbu, inst.getOrient())
    if not places:
        fail(f"no macro in {path}")
    return places


def drop_pct(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
        if match:
            drops[item["name"]] = float(match.group(1))
    if not drops:
        fail(f"no drop figure among the ir items of {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/rop_slice/6_final.odb")
    parser.add_argument("--top", default="build/jasper_rop/6_final.odb")
    parser.add_argument("--slice-report", default="build/signoff/rop_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/jasper_rop/report.json")
    parser.add_argument("--a0-slice", help="A0 slice whose macro places a B0 slice must keep")
    parser.add_argument("--a0-top", help="A0 top whose macro places a B0 top must keep")
    args = parser.parse_args()
    problems = []

    print(f"targets: reading {args.slice}")
    slice_level = slice_figures(args.slice)
    print(f"targets: reading {args.top}")
    top_level = top_figures(args.top)

    # Utilization of the slice's core and of the top's spine
    for level, figures in (("rop_slice", slice_level), ("jasper_rop", top_level)):
        target = UTILIZATION[level]
        value = figures["utilization"]
        verdict = "ok" if abs(value - target) <= UTILIZATION_TOLERANCE else "missed"
        print(f"utilization {level}: {100 * value:.1f}%, target {100 * target:.0f}% +/- "
              f"{100 * UTILIZATION_TOLERANCE:.0f} points, {verdict}")
        if verdict != "ok":
            problems.append(f"{level} utilization {100 * value:.1f}%")
    if top_level["outside"]:
        problems.append(f"{top_level['outside']} top cells outside the spine")

    # Channels
    for name, value in top_level["channels"].items():
        verdict = "ok" if 0 <= value <= CHANNEL_LIMIT_UM else "missed"
        print(f"channel {name}: {value:.2f} um, limit {CHANNEL_LIMIT_UM:.0f} um, {verdict}")
        if verdict != "ok":
            problems.append(f"channel {name} {value:.2f} um")

    # SLVT share of each level's cells
    for level, figures in (("rop_slice", slice_level), ("jasper_rop", top_level)):
        counts = figures["vt"]
        total = sum(counts.values())
        if total == 0:
            fail(f"no kit cells counted in {level}")
        share = counts["SL"] / total
        verdict = "ok" if share <= SLVT_LIMIT else "missed"
        print(f"SLVT {level}: {counts['SL']} of {total} cells, {100 * share:.1f}%, limit "
              f"{100 * SLVT_LIMIT:.0f}%, {verdict}")
        if verdict != "ok":
            problems.append(f"{level} SLVT {100 * share:.1f}%")

    # Macros of a B0 round where A0 placed them
    for level, path, start in (("rop_slice", args.slice, args.a0_slice), ("jasper_rop", args.top, args.a0_top)):
        if start is None:
            continue
        before = macro_places(start)
        after = macro_places(path)
        moved = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        verdict = "ok" if not moved else "missed"
        print(f"macros {level}: {len(after)} in {path}, {len(moved)} not where {start} placed them, {verdict}")
        for name in moved:
            print(f"  {name}: {before.get(name)} in A0, {after.get(name)} now")
        if moved:
            problems.append(f"{level} {len(moved)} macros moved")

    # Static drop of each rail, summed over the levels
    slice_drops = drop_pct(args.slice_report)
    top_drops = drop_pct(args.top_report)
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail not in slice_drops or rail not in top_drops:
            fail(f"rail {rail} has a drop at one level only")
        total = slice_drops[rail] + top_drops[rail]
        verdict = "ok" if total <= DROP_LIMIT_PCT else "missed"
        print(f"drop {rail}: slice {slice_drops[rail]:.2f}% + top {top_drops[rail]:.2f}% = {total:.2f}%, "
              f"limit {DROP_LIMIT_PCT:.0f}%, {verdict}")
        if verdict != "ok":
            problems.append(f"drop {rail} {total:.2f}%")

    if problems:
        print("TARGETS FAIL: " + ", ".join(problems))
        sys.exit(1)
    print("TARGETS PASS")


main()
