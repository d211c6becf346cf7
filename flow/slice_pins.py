# Slice pin placement

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402


def natural(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def groups_of(values):
    groups = []
    index = 1
    while f"pin_group_{index}" in values:
        patterns = values[f"pin_group_{index}"]
        groups.append(patterns if isinstance(patterns, list) else [patterns])
        index += 1
    return groups


def blocked_spans(block, layer):
    """Y spans on a layer taken by supply wires, widened by the layer's spacing."""
    spans = []
    margin = layer.getSpacing() + layer.getWidth() // 2
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                if box.getTechLayer().getName() == layer.getName():
                    spans.append((box.yMin() - margin, box.yMax() + margin))
    return spans


def main():
    source, target = sys.argv[1:3]
    values = settings.load(os.environ["SETTINGS"])
    if values["pin_edge"] != "east":
        sys.exit("slice_pins: only the east edge is supported")

    kit = Tech()
    design = Design(kit)
    design.readDb(source)
    block = design.getBlock()
    database = kit.getDB()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    length = round(values["pin_length"] * dbu)
    step = int(values["pin_track_step"])

    # Free track slots on each pin layer along the edge, inside the core's height
    slots = []
    for name in values["pin_layers"]:
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        spans = blocked_spans(block, layer)
        half = layer.getWidth() // 2
        tracks = [y for y in grid.getGridY() if core.yMin() + half <= y <= core.yMax() - half]
        free = [y for y in tracks[::step] if not any(low <= y <= high for low, high in spans)]
        slots += [(y, layer) for y in free]
        print(f"slice_pins: {name} has {len(free)} free slots of {len(tracks)} tracks")
    slots.sort(key=lambda slot: (slot[0], slot[1].getRoutingLevel()))

    # Find the signal ports by query, in data-flow order
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    middle = [bterm for bterm in ports if bterm.getName() in values["pin_middle"]]
    ordered = []
    taken = {bterm.getName() for bterm in middle}
    for patterns in groups_of(values):
        members = [bterm for bterm in ports if bterm.getName() not in taken and any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
        members.sort(key=lambda bterm: natural(bterm.getName()))
        taken.update(bterm.getName() for bterm in members)
        ordered += members
        print(f"slice_pins: group {' '.join(patterns)}: {len(members)} ports")
    missing = [bterm.getName() for bterm in ports if bterm.getName() not in taken]
    if missing:
        sys.exit(f"slice_pins: ports in no group: {' '.join(missing[:10])}")
    if len(ordered) + len(middle) > len(slots):
        sys.exit(f"slice_pins: {len(ordered) + len(middle)} ports for {len(slots)} slots")

    # The clock takes the free slot nearest the middle of the edge
    centre = (core.yMin() + core.yMax()) // 2
    places = {}
    for bterm in middle:
        index = min(range(len(slots)), key=lambda i: abs(slots[i][0] - centre))
        places[bterm.getName()] = slots.pop(index)

    # Spread the rest evenly over the remaining slots, in order
    for position, bterm in enumerate(ordered):
        places[bterm.getName()] = slots[position * len(slots) // len(ordered)]

    # Draw each pin at the die's edge
    for bterm in middle + ordered:
        y, layer = places[bterm.getName()]
        for old in list(bterm.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        half = layer.getWidth() // 2
        odb.dbBox.create(pin, layer, die.xMax() - length, y - half, die.xMax(), y + half)
        pin.setPlacementStatus("FIRM")

    counts = {}
    for y, layer in places.values():
        counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
    print("slice_pins: placed " + ", ".join(f"{count} on {name}" for name, count in sorted(counts.items())))
    design.writeDb(target)
    print(f"slice_pins: wrote {target}")


if __name__ == "__main__":
    main()
