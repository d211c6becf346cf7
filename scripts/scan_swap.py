# Scan flop swap

import argparse
import sys

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser(description="Replace every plain flop by its scan twin, one for one")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--flop", required=True, help="plain flop master, with CLK, D and QN")
    parser.add_argument("--scan", required=True, help="scan flop master, with CLK, D, SE, SI and QN")
    parser.add_argument("--enable", required=True, help="scan enable port")
    arguments = parser.parse_args()

    kit = Tech()
    design = Design(kit)
    design.readDb(arguments.source)
    block = design.getBlock()
    database = kit.getDB()
    scan_master = database.findMaster(arguments.scan)
    if scan_master is None:
        sys.exit(f"scan_swap: no master {arguments.scan}")
    enable_port = block.findBTerm(arguments.enable)
    if enable_port is None or enable_port.getNet() is None:
        sys.exit(f"scan_swap: no port {arguments.enable} with a net")
    enable_net = enable_port.getNet()

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.flop]
    print(f"scan_swap: {len(flops)} instances of {arguments.flop}")

    # Recreate each flop under its own name with the same nets
    for inst in flops:
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        if nets["CLK"] is None or nets["D"] is None:
            sys.exit(f"scan_swap: {name} has an open clock or data pin")
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(enable_net)

        # Until the chains are stitched, SI reads the flop's own output, as a chain's load would
        output = nets["QN"]
        if output is None:
            output = odb.dbNet.create(block, f"{name}_scan_qn")
            scan.findITerm("QN").connect(output)
        scan.findITerm("SI").connect(output)

    left = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == arguments.flop)
    scans = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == arguments.scan)
    if left:
        sys.exit(f"scan_swap: {left} instances of {arguments.flop} remain")
    print(f"scan_swap: {scans} instances of {arguments.scan}, SE on {enable_net.getName()}")

    design.writeDb(arguments.target)
    print(f"scan_swap: wrote {arguments.target}")


if __name__ == "__main__":
    main()
