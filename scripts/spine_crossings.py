# Vertical crossings of the spine
# openroad -python -exit scripts/spine_crossings.py DATABASE [HEIGHT ...]

import collections
import re
import sys

import odb

STEP_UM = 5.0
BUFFERS = ("BUF", "INV", "HB")


def spine_edges(block):
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rop_slice"]
    middle = block.getDieArea().xCenter()
    west = max(inst.getBBox().xMax() for inst in slices if inst.getBBox().xMax() <= middle)
    east = min(inst.getBBox().xMin() for inst in slices if inst.getBBox().xMin() >= middle)
    return west, east


def source_of(net):
    """The register, gate or port that drives a net, through buffers and inverters."""
    for _ in range(16):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = list(net.getBTerms())
            return "port " + re.sub(r"\\?\[\d+\\?\]", "", ports[0].getName()) if ports else "undriven"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS) and not inst.getName().startswith("clkbuf"):
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
            continue
        if master == "rop_slice":
            return "slice " + re.sub(r"\[\d+\]", "", drivers[0].getMTerm().getName())
        if re.match(r"_\d+_$", inst.getName()):
            return "gate " + master.split("_")[0]
        return re.sub(r"\\?\[\d+\\?\]", "[]", inst.getName())
    return "buffer chain"


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    heights = [round(float(value) * units) for value in sys.argv[2:]]
    west, east = spine_edges(block)
    segments = []

    # Collect the vertical guide segments over the spine, two or more global cells long
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            if guide.getLayer().getDirection() != "VERTICAL" or box.xMax() <= west or box.xMin() >= east:
                continue
            if box.dy() >= 2 * box.dx():
                segments.append((box.yMin(), box.yMax(), guide.getLayer().getName(), net))
    print(f"spine_crossings: spine {west / units:.3f} to {east / units:.3f} um, {len(segments)} vertical segments")

    # Count the segments across the middle of every band
    step = round(STEP_UM * units)
    top = block.getDieArea().yMax()
    print(f"{'y um':>6} {'M3':>6} {'M5':>6} {'M7':>6} {'total':>7}")
    peak = (0, 0)
    for low in range(0, top, step):
        middle = low + step // 2
        counts = collections.Counter(layer for y0, y1, layer, _ in segments if y0 <= middle < y1)
        total = sum(counts.values())
        peak = max(peak, (total, middle))
        print(f"{middle / units:6.1f} {counts['M3']:6d} {counts['M5']:6d} {counts['M7']:6d} {total:7d}")
    print(f"spine_crossings: peak {peak[0]} at y = {peak[1] / units:.1f} um")

    # Group the segments across each height asked for by their source
    for height in heights:
        sources = collections.Counter(source_of(net) for y0, y1, _, net in segments if y0 <= height < y1)
        print(f"spine_crossings: {sum(sources.values())} across y = {height / units:.1f} um")
        for name, count in sources.most_common(12):
            print(f"{count:7d}  {name}")


main()
