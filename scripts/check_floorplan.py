# Floorplan and scan check of a placed slice

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402

BANKS = {"u_color_bank0": "MY", "u_color_bank1": "R0", "u_depth_bank0": "MY", "u_depth_bank1": "R0"}


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:10]:
                print(f"     {problem}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_through_buffers(net):
    """The port or the non-buffer output that drives a net, through buffers."""
    for _ in range(64):
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return driver
        net = inst.findITerm("A").getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed slice to its floorplan and scan targets")
    parser.add_argument("odb")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--enable", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="IN:OUT for each chain")
    parser.add_argument("--avoid-end", default=r"(^|[./])stage1_reg$")
    arguments = parser.parse_args()

    values = settings.load(arguments.settings)
    kit = Tech()
    design = Design(kit)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    checks = Checks()
    print(f"check_floorplan: {arguments.odb} against {arguments.settings}")

    # Outline
    problems = []
    width, height = die.dx() / dbu, die.dy() / dbu
    if abs(width - values["die_width"]) > 0.001 or abs(height - values["die_height"]) > 0.001:
        problems.append(f"die {width:.3f} x {height:.3f} um, settings {values['die_width']} x {values['die_height']} um")
    if abs((core.xMin() - die.xMin()) / dbu - values["core_margin_x"]) > 0.001 or abs((core.yMin() - die.yMin()) / dbu - values["core_margin_y"]) > 0.001:
        problems.append("core margins differ from the settings")
    aspect = core.dx() / core.dy()
    if abs(aspect - values["aspect_target"]) > 0.1 * values["aspect_target"]:
        problems.append(f"core aspect {aspect:.2f}, target {values['aspect_target']}")
    checks.result("outline", problems, f"{width:.3f} x {height:.3f} um, core aspect {aspect:.2f}")

    # Utilization: cells, taps and macros over the core
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = used / (core.dx() * core.dy())
    problems = []
    low = values["placed_utilization_min"]
    if not low <= utilization <= values["utilization_limit"]:
        problems.append(f"utilization {100 * utilization:.1f}% outside {100 * low:.0f}% to {100 * values['utilization_limit']:.0f}%")
    checks.result("utilization", problems, f"{100 * utilization:.1f}%")

    # Macros: found by name, facing pairs, flush with the core, on the grid
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for bank in BANKS:
                if re.search(rf"(^|[./]){bank}[./]", inst.getName()):
                    macros.setdefault(bank, []).append(inst)
    problems = []
    rows = block.getRows()
    site = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    for bank, orient in BANKS.items():
        found = macros.get(bank, [])
        if len(found) != 1:
            problems.append(f"{bank} holds {len(found)} macros")
            continue
        inst = found[0]
        box = inst.getBBox()
        if inst.getOrient() != orient:
            problems.append(f"{bank} is {inst.getOrient()}, its pins must face the logic ({orient})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{bank} is {inst.getPlacementStatus()}, not fixed")
        if box.yMin() != core.yMin():
            problems.append(f"{bank} is not flush with the core's bottom edge")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{bank} leaves the core")
        if (box.xMin() - core.xMin()) % site or (box.yMin() - core.yMin()) % row_height:
            problems.append(f"{bank} is off the placement grid")
    if not problems:
        far = values["far_pair"]
        near = "color" if far == "depth" else "depth"
        expected = [f"u_{far}_bank0", f"u_{far}_bank1", f"u_{near}_bank0", f"u_{near}_bank1"]
        order = sorted(BANKS, key=lambda bank: macros[bank][0].getBBox().xMin())
        if order != expected:
            problems.append(f"bank order from the far end is {' '.join(order)}, not {' '.join(expected)}")
        if macros[expected[0]][0].getBBox().xMin() != core.xMin():
            problems.append(f"{expected[0]} is not flush with the core's far edge")
        if macros[expected[2]][0].getBBox().xMin() - macros[expected[1]][0].getBBox().xMax() > 2 * round(values["macro_halo"] * dbu) + site:
            problems.append(f"the {near} pair does not stand back to back with the {far} pair")
    checks.result("macros", problems, f"{far} pair at the far end, {near} pair back to back with it, pins facing the logic")

    # Keep-outs: no standard cell within a halo of a macro
    halo = round(values["macro_halo"] * dbu)
    zones = [inst.getBBox() for found in macros.values() for inst in found]
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if box.xMax() > zone.xMin() - halo and box.xMin() < zone.xMax() + halo and box.yMax() > zone.yMin() - halo and box.yMin() < zone.yMax() + halo:
                problems.append(f"{inst.getName()} within {values['macro_halo']} um of a macro")
    checks.result("keep-outs", problems, f"no cell within {values['macro_halo']} um of a macro")

    # Pins: all on the pin edge, on the pin layers, in data-flow order
    layers = set(values["pin_layers"]) | {"M2"}
    problems = []
    spans = {}
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in ports:
        pins = list(bterm.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{bterm.getName()} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        if box.xMax() != die.xMax():
            problems.append(f"{bterm.getName()} is off the {values['pin_edge']} edge")
        if box.getTechLayer().getName() not in layers:
            problems.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}")
        spans[bterm.getName()] = (box.yMin(), box.yMax(), box.getTechLayer().getName())
    by_layer = {}
    for name, (low_y, high_y, layer) in spans.items():
        by_layer.setdefault(layer, []).append((low_y, high_y, name))
    for layer, items in by_layer.items():
        items.sort()
        for first, second in zip(items, items[1:]):
            if second[0] < first[1] + 1:
                problems.append(f"{first[2]} and {second[2]} touch on {layer}")
    index = 1
    previous_top = None
    while f"pin_group_{index}" in values:
        patterns = values[f"pin_group_{index}"]
        patterns = patterns if isinstance(patterns, list) else [patterns]
        heights = [spans[name][0] for name in spans if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if heights and previous_top is not None and min(heights) < previous_top:
            problems.append(f"group {index} ({' '.join(patterns)}) starts below the group before it")
        if heights:
            previous_top = max(heights)
        index += 1
    checks.result("pins", problems, f"{len(spans)} ports on the {values['pin_edge']} edge, groups in order")

    # Routing layers: no pin or supply wire above the top layer
    tech = kit.getDB().getTech()
    top = tech.findLayer(values["max_routing_layer"]).getRoutingLevel()
    bottom = tech.findLayer(values["min_routing_layer"]).getRoutingLevel()
    problems = []
    if (bottom, top) != (2, 6):
        problems.append(f"routing layers {values['min_routing_layer']} to {values['max_routing_layer']}, the slice uses M2 to M6")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top:
                    problems.append(f"{net.getName()} has a wire on {box.getTechLayer().getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            problems.append(f"{net.getName()} is routed before the routing stage")
    checks.result("routing layers", problems, f"{values['min_routing_layer']} to {values['max_routing_layer']}")

    # Scan: every flop a scan flop, enabled by the port, in balanced chains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.scan]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == arguments.flop]
    problems = [f"{name} is not a scan flop" for name in plain]
    for inst in flops:
        source = source_through_buffers(inst.findITerm("SE").getNet())
        if not isinstance(source, odb.dbBTerm) or source.getName() != arguments.enable:
            problems.append(f"{inst.getName()} SE is not on {arguments.enable}")
    previous = {}
    for inst in flops:
        source = source_through_buffers(inst.findITerm("SI").getNet())
        previous[inst.getName()] = source
    avoid = re.compile(arguments.avoid_end)
    visited = set()
    lengths = []
    for spec in arguments.chains:
        scan_in, scan_out = spec.split(":")[:2]
        out_port = block.findBTerm(scan_out)
        source = source_through_buffers(out_port.getNet()) if out_port else None
        chain = []
        while isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName() == arguments.scan:
            inst = source.getInst()
            if inst.getName() in visited:
                problems.append(f"{inst.getName()} is in two chains or a loop")
                break
            visited.add(inst.getName())
            chain.append(inst)
            source = previous[inst.getName()]
        if not isinstance(source, odb.dbBTerm) or source.getName() != scan_in:
            problems.append(f"chain to {scan_out} does not start at {scan_in}")
        if chain and avoid.search(chain[0].getName()):
            problems.append(f"chain to {scan_out} ends on {chain[0].getName()}, a synchronizer's first stage")
        lengths.append(len(chain))
    missing = len(flops) - len(visited)
    if missing:
        problems.append(f"{missing} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    checks.result("scan chains", problems, f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")

    if checks.failed:
        print(f"check_floorplan: {checks.failed} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
