# Scan enable tree

import argparse
import sys

import odb
from openroad import Design, Tech


def collect(root):
    """Loads of a net and the buffers between, through any buffer tree already built on it."""
    sinks = []
    buffers = []
    pending = [root]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
                buffers.append(inst)
                pending.append(inst.findITerm("Y").getNet())
            else:
                sinks.append(iterm)
    return sinks, buffers


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def split(items, limit):
    """Cut a set of located pins across its longer side into the fewest parts that fit the limit."""
    parts = -(-len(items) // limit)
    if parts <= 1:
        return [items]
    xs = [item[0][0] for item in items]
    ys = [item[0][1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: item[0][axis])
    first = (parts + 1) // 2
    cut = len(items) * first // parts
    return split(items[:cut], limit) + split(items[cut:], limit)


def main():
    parser = argparse.ArgumentParser(description="Rebuild the scan enable's buffer tree by location")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--enable", required=True, help="scan enable port")
    parser.add_argument("--leaf-buffer", required=True)
    parser.add_argument("--buffer", required=True)
    parser.add_argument("--leaf-fanout", type=int, default=16)
    # Four loads above the leaves: ten BUFx12f inputs spread over 50 um and
    # more read up to 326 ps of slew at TT on the routed slice of run r15
    parser.add_argument("--fanout", type=int, default=4)
    arguments = parser.parse_args()

    kit = Tech()
    design = Design(kit)
    design.readDb(arguments.source)
    block = design.getBlock()
    database = kit.getDB()
    core = block.getCoreArea()
    row = block.getRows()[0].getSite()
    port = block.findBTerm(arguments.enable)
    if port is None or port.getNet() is None:
        sys.exit(f"scan_enable: no port {arguments.enable} with a net")
    root = port.getNet()

    # Take out the buffers that placement put on the net, keep its loads
    sinks, buffers = collect(root)
    located = [(centre(iterm), iterm) for iterm in sinks]
    for iterm in sinks:
        iterm.disconnect()
    for inst in buffers:
        net = inst.findITerm("Y").getNet()
        odb.dbInst.destroy(inst)
        if net is not None and net != root:
            odb.dbNet.destroy(net)
    print(f"scan_enable: {len(sinks)} loads on {arguments.enable}, {len(buffers)} old buffers removed")

    def legal(point):
        x = min(max(point[0], core.xMin()), core.xMax() - row.getWidth() * 20)
        y = min(max(point[1], core.yMin()), core.yMax() - row.getHeight())
        x = core.xMin() + (x - core.xMin()) // row.getWidth() * row.getWidth()
        y = core.yMin() + (y - core.yMin()) // row.getHeight() * row.getHeight()
        return x, y

    # Build the tree from the loads up, one buffer for each cluster
    level = 0
    items = located
    while True:
        limit = arguments.leaf_fanout if level == 0 else arguments.fanout
        master = database.findMaster(arguments.leaf_buffer if level == 0 else arguments.buffer)
        if len(items) <= limit and level > 0:
            break
        groups = split(items, limit)
        next_items = []
        for index, group in enumerate(groups):
            # Keep buffer and net names apart, since written Verilog cannot
            # give a cell and a wire one name
            net = odb.dbNet.create(block, f"scan_enable_tree_{level}_{index}")
            buffer = odb.dbInst.create(block, master, f"scan_enable_buffer_{level}_{index}")
            buffer.findITerm("Y").connect(net)
            for _, iterm in group:
                iterm.connect(net)
            x = sum(point[0] for point, _ in group) // len(group)
            y = sum(point[1] for point, _ in group) // len(group)
            buffer.setLocation(*legal((x, y)))
            buffer.setPlacementStatus("PLACED")
            next_items.append(((x, y), buffer.findITerm("A")))
        print(f"scan_enable: level {level}, {len(groups)} buffers of {master.getName()}")
        items = next_items
        level += 1

    # One strong buffer at the port drives the top of the tree
    net = odb.dbNet.create(block, "scan_enable_tree_root")
    buffer = odb.dbInst.create(block, database.findMaster(arguments.buffer), "scan_enable_buffer_root")
    buffer.findITerm("A").connect(root)
    buffer.findITerm("Y").connect(net)
    for _, iterm in items:
        iterm.connect(net)
    pin = port.getBBox()
    buffer.setLocation(*legal(((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)))
    buffer.setPlacementStatus("PLACED")
    print(f"scan_enable: {arguments.enable} drives the root buffer, which drives {len(items)} buffers, {level + 1} levels")

    design.writeDb(arguments.target)
    print(f"scan_enable: wrote {arguments.target}")


if __name__ == "__main__":
    main()
