# Scan chain order along the clock tree

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import clock_root, find_port, output_net  # noqa: E402


def driver_of(net):
    """Return the instance that drives a net, or None at a port."""
    if net is None or net.getBTerms():
        return None
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0].getInst() if drivers else None


def clock_input(inst):
    term = inst.findITerm("CLK") or inst.findITerm("A")
    return term.getNet() if term is not None else None


class Node:
    def __init__(self, net):
        self.net = net
        self.flops = []
        self.children = []
        self.box = None

    def grow(self, x, y):
        if self.box is None:
            self.box = [x, y, x, y]
        else:
            self.box = [min(self.box[0], x), min(self.box[1], y), max(self.box[2], x), max(self.box[3], y)]


def build_tree(flops):
    """Hang every flop on its clock net, and every clock net on the net above its driver."""
    nodes = {}
    roots = []
    for inst in flops:
        x, y = inst.getLocation()
        net = inst.findITerm("CLK").getNet()
        child, child_new = None, False
        for _ in range(256):
            new = net.getId() not in nodes
            if new:
                nodes[net.getId()] = Node(net)
            node = nodes[net.getId()]
            node.grow(x, y)
            if child is None:
                node.flops.append(inst)
            elif child_new:
                node.children.append(child)
            child, child_new = node, new
            driver = driver_of(net)
            net = clock_input(driver) if driver is not None else None
            if net is None:
                if new:
                    roots.append(node)
                break
    return roots


def box_distance(box, x, y):
    """Distance to a box, then to its centre, to break ties inside it."""
    centre = abs((box[0] + box[2]) // 2 - x) + abs((box[1] + box[3]) // 2 - y)
    return (max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]), centre)


def walk(node, x, y, order):
    """Append the flops below a node in depth-first order, nearest item first."""
    items = [("flop", inst) for inst in node.flops] + [("node", child) for child in node.children]
    while items:
        best = None
        best_distance = None
        for index, (kind, item) in enumerate(items):
            if kind == "flop":
                item_x, item_y = item.getLocation()
                distance = (abs(item_x - x) + abs(item_y - y), 0)
            else:
                distance = box_distance(item.box, x, y)
            if best is None or distance < best_distance:
                best, best_distance = index, distance
        kind, item = items.pop(best)
        if kind == "flop":
            order.append(item)
            x, y = item.getLocation()
        else:
            x, y = walk(item, x, y, order)
    return x, y


def next_stage(net, flops, scan_out):
    """Follow a net through buffers to the scan flop SI pin or port that it reaches."""
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop(0)
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getITerms():
            inst = term.getInst()
            if term.getMTerm().getName() == "SI" and inst.getName() in flops:
                return inst, None
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out:
                return None, bterm
        for term in current.getITerms():
            if term.isInputSignal() and term.getInst().getMaster().getName().startswith("BUF"):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
    return None, None


def trace_chain(block, scan_in, scan_out, flops):
    """Return the flops of a stitched chain and the net that feeds its first SI pin."""
    source = find_port(block, scan_in).getNet()
    chain = []
    head = None
    net = source
    while True:
        inst, port = next_stage(net, flops, scan_out)
        if inst is None:
            if port is None:
                sys.exit(f"scan_reorder: chain {scan_in} stops after {len(chain)} flops")
            return chain, head
        if head is None:
            head = inst.findITerm("SI").getNet()
        chain.append(inst)
        if len(chain) > len(flops):
            sys.exit(f"scan_reorder: chain {scan_in} closes a loop")
        net = inst.findITerm("QN").getNet()


def pair_counts(chains):
    """Count the chain neighbours on one leaf net, on leaves of one parent, and apart."""
    counts = [0, 0, 0]
    for chain in chains:
        for previous, inst in zip(chain, chain[1:]):
            net = previous.findITerm("CLK").getNet()
            other = inst.findITerm("CLK").getNet()
            if net.getId() == other.getId():
                counts[0] += 1
                continue
            parents = [clock_input(driver) if driver is not None else None for driver in (driver_of(net), driver_of(other))]
            if parents[0] is not None and parents[1] is not None and parents[0].getId() == parents[1].getId():
                counts[1] += 1
            else:
                counts[2] += 1
    return counts


def wire_length(chain):
    return sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
               for a, b in zip(chain, chain[1:]))


def main():
    parser = argparse.ArgumentParser(description="Stitch the scan chains again in the order of the clock tree's leaves")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scan", required=True, help="scan flop master")
    parser.add_argument("--chains", nargs="+", required=True, help="IN:OUT or IN:OUT:CLOCK for each chain")
    parser.add_argument("--avoid-end", default=r"(^|[./])stage1_reg$", help="flops that may not end a chain")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kit = Tech()
    design = Design(kit)
    design.readDb(arguments.source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    avoid = re.compile(arguments.avoid_end)

    # Trace the chains as stitched at placement
    specs = [spec.split(":") for spec in arguments.chains]
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.scan}
    stitched = []
    for spec in specs:
        chain, head = trace_chain(block, spec[0], spec[1], flops)
        stitched.append((spec, chain, head))
        print(f"scan_reorder: traced {spec[0]} to {spec[1]}, {len(chain)} flops, wire {wire_length(chain) / dbu:.0f} um")
    traced = sum(len(chain) for _, chain, _ in stitched)
    if traced != len(flops):
        sys.exit(f"scan_reorder: {len(flops) - traced} scan flops lie on no chain")
    same, sibling, apart = pair_counts([chain for _, chain, _ in stitched])
    print(f"scan_reorder: before, neighbours on one leaf net {same}, on leaves of one parent {sibling}, apart {apart}")

    # Group the chains by clock, and the flops by the clock of their chain
    clocks = sorted({spec[2] if len(spec) > 2 else "" for spec in specs})
    groups = {clock: [] for clock in clocks}
    for inst in flops.values():
        clock = clock_root(inst.findITerm("CLK")) if clocks != [""] else ""
        if clock not in groups:
            sys.exit(f"scan_reorder: {inst.getName()} is clocked by {clock}, which has no chain")
        groups[clock].append(inst)

    # Order each clock's flops along its tree from the first chain's scan input,
    # then cut the order into chains of the lengths stitched at placement, so
    # that each chain keeps its polarity
    lines = [f"{'chain':<24}{'length':>8}{'wire um':>10}  first, last"]
    chains = []
    for clock in clocks:
        members = [entry for entry in stitched if (entry[0][2] if len(entry[0]) > 2 else "") == clock]
        port_box = find_port(block, members[0][0][0]).getBBox()
        order = []
        x, y = port_box.xMin(), port_box.yMin()
        for root in build_tree(groups[clock]):
            x, y = walk(root, x, y, order)
        if len(order) != len(groups[clock]):
            sys.exit(f"scan_reorder: the tree walk of {clock or 'the clock'} reached {len(order)} of {len(groups[clock])} flops")
        start = 0
        for spec, old_chain, head in members:
            chain = order[start:start + len(old_chain)]
            start += len(old_chain)

            # A chain never ends on a synchronizer's first stage
            if avoid.search(chain[-1].getName()):
                for index in range(len(chain) - 2, -1, -1):
                    if not avoid.search(chain[index].getName()):
                        chain.append(chain.pop(index))
                        break
            chains.append((spec, chain, head))

    # Every chain stays on one clock
    for spec, chain, _ in chains:
        roots = {clock_root(inst.findITerm("CLK")) for inst in chain}
        if len(roots) != 1 or None in roots:
            sys.exit(f"scan_reorder: chain {spec[0]} has flops on clocks {', '.join(map(str, sorted(roots, key=str)))}")

    # Note the buffers on the old scan paths, to remove any that drive nothing afterwards
    old_drivers = set()
    for inst in flops.values():
        driver = driver_of(inst.findITerm("SI").getNet())
        if driver is not None and driver.getMaster().getName().startswith("BUF"):
            old_drivers.add(driver.getName())

    # Scan input net to the first flop, each flop's QN to the next SI
    lengths = []
    for spec, chain, head in chains:
        scan_in, scan_out = spec[0], spec[1]
        source = head
        for inst in chain:
            term = inst.findITerm("SI")
            term.disconnect()
            term.connect(source)
            source = output_net(block, inst)

        # Last QN to the chain's output buffer, which moves to the last flop
        port_net = find_port(block, scan_out).getNet()
        drivers = [term.getInst() for term in port_net.getITerms() if term.isOutputSignal()] if port_net else []
        buffer = drivers[0] if drivers else None
        if buffer is None or buffer.findITerm("A") is None:
            sys.exit(f"scan_reorder: {scan_out} has no output buffer")
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(source)
        x, y = chain[-1].getLocation()
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")

        lengths.append(len(chain))
        lines.append(f"{scan_in + ' to ' + scan_out:<24}{len(chain):>8}{wire_length(chain) / dbu:>10.0f}  "
                     f"{chain[0].getName()}, {chain[-1].getName()}")

    # Remove the old path buffers that now drive nothing
    removed = 0
    for name in sorted(old_drivers):
        inst = block.findInst(name)
        while inst is not None and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            if output is not None and (output.getBTerms() or len(output.getITerms()) > 1):
                break
            source = inst.findITerm("A").getNet()
            odb.dbInst.destroy(inst)
            if output is not None:
                odb.dbNet.destroy(output)
            removed += 1
            inst = driver_of(source) if source is not None and len(source.getITerms()) == 1 else None
    print(f"scan_reorder: removed {removed} buffers that drove only old scan paths")

    # Report
    same, sibling, apart = pair_counts([chain for _, chain, _ in chains])
    lines.append(f"{len(flops)} scan flops in {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")
    lines.append(f"neighbours on one leaf net {same}, on leaves of one parent {sibling}, apart {apart}")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    if max(lengths) - min(lengths) > 1 and len(clocks) == 1:
        sys.exit("scan_reorder: chains are not balanced")

    design.writeDb(arguments.target)
    print(f"scan_reorder: wrote {arguments.target}")


if __name__ == "__main__":
    main()
