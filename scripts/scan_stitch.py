# Scan chain stitching by location

import argparse
import re
import sys

import odb
from openroad import Design, Tech


def clock_root(iterm):
    """Follow a clock pin back through gates and buffers to its port."""
    seen = 0
    while iterm is not None and seen < 64:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        seen += 1
    return None


def order_chain(flops, count):
    """Cut the flops into count chains of equal length, each a loop from and back to the east."""
    by_height = sorted(flops, key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
    chains = []
    for index in range(count):
        band = by_height[index * len(flops) // count:(index + 1) * len(flops) // count]
        half = len(band) // 2
        lower = sorted(band[:half], key=lambda inst: -inst.getLocation()[0])
        upper = sorted(band[half:], key=lambda inst: inst.getLocation()[0])
        chains.append(lower + upper)
    return chains


def remove_tie(net):
    """Remove a net that only a tie cell drives, through any buffers that synthesis put after it."""
    if net.getBTerms() or not all(term.isOutputSignal() for term in net.getITerms()):
        return
    for term in list(net.getITerms()):
        driver = term.getInst()
        name = driver.getMaster().getName()
        if name.startswith("TIE"):
            odb.dbInst.destroy(driver)
        elif name.startswith("BUF"):
            source = driver.findITerm("A").getNet()
            odb.dbInst.destroy(driver)
            if source is not None:
                remove_tie(source)
    odb.dbNet.destroy(net)


def find_port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


def output_net(block, inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet.create(block, f"{inst.getName()}_scan_qn"))
    return term.getNet()


def main():
    parser = argparse.ArgumentParser(description="Stitch scan flops into balanced chains by location")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scan", required=True, help="scan flop master")
    parser.add_argument("--buffer", required=True, help="buffer master before each scan output")
    parser.add_argument("--chains", nargs="+", required=True, help="IN:OUT or IN:OUT:CLOCK for each chain")
    parser.add_argument("--avoid-end", default=r"(^|[./])stage1_reg$", help="flops that may not end a chain")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kit = Tech()
    design = Design(kit)
    design.readDb(arguments.source)
    block = design.getBlock()
    database = kit.getDB()
    buffer_master = database.findMaster(arguments.buffer)
    avoid = re.compile(arguments.avoid_end)

    # Group the chains by clock, and the scan flops likewise
    specs = [spec.split(":") for spec in arguments.chains]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.scan]
    unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"scan_stitch: {len(unplaced)} scan flops are not placed, such as {unplaced[0]}")
    clocks = sorted({spec[2] if len(spec) > 2 else "" for spec in specs})
    groups = {clock: [] for clock in clocks}
    for inst in flops:
        clock = clock_root(inst.findITerm("CLK")) if clocks != [""] else ""
        if clock not in groups:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked by {clock}, which has no chain")
        groups[clock].append(inst)

    lines = [f"{'chain':<24}{'length':>8}{'wire um':>10}  first, last"]
    lengths = []
    dbu = block.getDbUnitsPerMicron()
    for clock in clocks:
        members = [spec for spec in specs if (spec[2] if len(spec) > 2 else "") == clock]
        chains = order_chain(groups[clock], len(members))
        for spec, chain in zip(members, chains):
            scan_in, scan_out = spec[0], spec[1]

            # A chain never ends on a synchronizer's first stage
            if avoid.search(chain[-1].getName()):
                for index in range(len(chain) - 2, -1, -1):
                    if not avoid.search(chain[index].getName()):
                        chain.append(chain.pop(index))
                        break

            # Scan input to the first flop, each flop's QN to the next SI
            in_port = find_port(block, scan_in)
            source = in_port.getNet()
            if source is None:
                source = odb.dbNet.create(block, scan_in)
                in_port.connect(source)
            wire = 0
            previous = None
            for inst in chain:
                term = inst.findITerm("SI")
                term.disconnect()
                term.connect(source)
                if previous is not None:
                    wire += abs(previous.getLocation()[0] - inst.getLocation()[0]) + abs(previous.getLocation()[1] - inst.getLocation()[1])
                source = output_net(block, inst)
                previous = inst

            # Last QN to the scan output through a buffer, in place of the RTL's tie
            out_port = find_port(block, scan_out)
            old = out_port.getNet()
            out_port.disconnect()
            if old is not None:
                remove_tie(old)
            tag = re.sub(r"\W", "_", scan_out).strip("_")
            net = odb.dbNet.create(block, f"{tag}_chain")
            out_port.connect(net)
            buffer = odb.dbInst.create(block, buffer_master, f"{tag}_buffer")
            buffer.findITerm("A").connect(source)
            buffer.findITerm("Y").connect(net)
            x, y = chain[-1].getLocation()
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")

            lengths.append(len(chain))
            lines.append(f"{scan_in + ' to ' + scan_out:<24}{len(chain):>8}{wire / dbu:>10.0f}  {chain[0].getName()}, {chain[-1].getName()}")

    # Report
    lines.append(f"{len(flops)} scan flops in {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    if max(lengths) - min(lengths) > 1 and len(clocks) == 1:
        sys.exit("scan_stitch: chains are not balanced")

    design.writeDb(arguments.target)
    print(f"scan_stitch: wrote {arguments.target}")


if __name__ == "__main__":
    main()
