# Slice macro placement

import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402

BANKS = ("u_color_bank0", "u_color_bank1", "u_depth_bank0", "u_depth_bank1")


def find_macros(block):
    """Map each bank to the one macro instance inside its wrapper."""
    found = {bank: [] for bank in BANKS}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for bank in BANKS:
            if re.search(rf"(^|[./]){bank}[./]", inst.getName()):
                found[bank].append(inst)
    for bank, insts in found.items():
        if len(insts) != 1:
            sys.exit(f"slice_macros: {bank} holds {len(insts)} macros, expected one")
    return {bank: insts[0] for bank, insts in found.items()}


def main():
    source, target = sys.argv[1:3]
    values = settings.load(os.environ["SETTINGS"])
    kit = Tech()
    design = Design(kit)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()
    macros = find_macros(block)

    width = macros["u_color_bank0"].getMaster().getWidth()
    height = macros["u_color_bank0"].getMaster().getHeight()
    halo = round(values["macro_halo"] * dbu)
    color_gap = round(values["color_gap"] * dbu)
    depth_gap = round(values["depth_gap"] * dbu)

    def on_site(x):
        return core.xMin() + (x - core.xMin()) // site * site

    # Both pairs stand at the far end, back to back, and the pins' end of the
    # slice is left free of SRAMs. A bank blocks M1 to M4 over its 84 um, so
    # logic on both sides of one routed around it (runs/r08). The far pair is
    # named in the settings. Each pair faces its pins (left edge, M4) to the
    # logic between its banks.
    far, near = ("depth", "color") if values["far_pair"] == "depth" else ("color", "depth")
    gaps = {"color": color_gap, "depth": depth_gap}
    place = {f"u_{far}_bank0": (core.xMin(), "MY")}
    place[f"u_{far}_bank1"] = (on_site(core.xMin() + width + gaps[far]), "R0")
    place[f"u_{near}_bank0"] = (on_site(place[f"u_{far}_bank1"][0] + width + 2 * halo + site - 1), "MY")
    place[f"u_{near}_bank1"] = (on_site(place[f"u_{near}_bank0"][0] + width + gaps[near]), "R0")

    # Flush with the bottom edge of the core, so that no short row is left below
    y = core.yMin()
    for bank, (x, orient) in place.items():
        inst = macros[bank]
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"slice_macros: {bank:<14} {inst.getName():<28} {orient:<3} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um")

    # Check the rows left between the macros and the pin edge
    order = sorted(macros.values(), key=lambda inst: inst.getBBox().xMin())
    edges = [core.xMin()]
    for inst in order:
        edges += [inst.getBBox().xMin(), inst.getBBox().xMax()]
    edges.append(core.xMax())
    problems = []
    for left, right in zip(edges[0::2], edges[1::2]):
        free = right - left
        rows = free - 2 * halo if left != core.xMin() else free
        # Banks back to back keep only their halos between them, to the site
        if abs(rows) < site:
            rows = 0
        if rows < 0:
            problems.append(f"macros overlap between x {left / dbu:.3f} and {right / dbu:.3f} um")
        elif 0 < rows < round(14.0 * dbu):
            problems.append(f"rows of {rows / dbu:.2f} um between x {left / dbu:.3f} and {right / dbu:.3f} um are too short for a tap")
        print(f"slice_macros: channel {left / dbu:8.3f} to {right / dbu:8.3f} um, rows of {max(rows, 0) / dbu:.3f} um")

    # Check legality: inside the core, on the site and row grid
    for inst in order:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if (box.xMin() - core.xMin()) % site or (box.yMin() - core.yMin()) % row_height:
            problems.append(f"{inst.getName()} is off the placement grid")
    if height + halo > core.dy():
        problems.append("the macros are taller than the core")
    if problems:
        for problem in problems:
            print(f"slice_macros: ERROR {problem}")
        sys.exit(1)

    design.writeDb(target)
    print(f"slice_macros: wrote {target}")


if __name__ == "__main__":
    main()
