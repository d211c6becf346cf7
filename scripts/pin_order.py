#!/usr/bin/env python3
# Top-level pin order

import argparse
import re
import sys

TOP = "jasper_rop"

NORTH_PREFIXES = ("clk_reg", "rst_", "reg_", "scan_", "test_mode")
SOUTH_PREFIXES = ("clk_core", "quad_", "l2_")


def fail(message):
    print(f"pin_order: error: {message}", file=sys.stderr)
    sys.exit(1)


def evaluate(expression):
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        fail(f"range bound '{expression}' is not a constant; give the netlist instead")
    return int(eval(expression))


def read_ports(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"

    # Strip comments and attributes
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {TOP} in {' '.join(paths)}")
    body = match.group(1)

    # Collect every declaration, ANSI header or body
    ports = {}
    split_bits = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\)\s*;)", re.S)
    for direction, rest in declaration.findall(body):
        width = None
        bounds = re.search(r"\[([^\]:]+):([^\]]+)\]", rest)
        if bounds:
            width = (evaluate(bounds.group(1)), evaluate(bounds.group(2)))
            rest = rest[:bounds.start()] + " " + rest[bounds.end():]

        # Gather bits that a netlist split into escaped names
        for name, index in re.findall(r"\\([A-Za-z_]\w*)\[(\d+)\]\s", rest + " "):
            index = int(index)
            if name in split_bits and index in split_bits[name][1]:
                fail(f"bit {name}[{index}] declared twice")
            split_bits.setdefault(name, (direction, set()))[1].add(index)
        rest = re.sub(r"\\\S+", " ", rest)

        if "[" in rest:
            fail(f"unpacked or second range in '{rest.strip()}'")
        words = re.findall(r"[A-Za-z_]\w*", rest)
        names = [w for w in words if w not in ("wire", "logic", "reg", "var", "signed", "unsigned", "tri")]
        for name in names:
            if name in ports:
                fail(f"port {name} declared twice")
            ports[name] = (direction, width)

    # Rebuild split buses, which must have no gaps
    for name, (direction, indices) in split_bits.items():
        if name in ports:
            fail(f"port {name} declared twice")
        if len(indices) != max(indices) - min(indices) + 1:
            fail(f"split bus {name} has gaps")
        ports[name] = (direction, (max(indices), min(indices)))
    if not ports:
        fail(f"module {TOP} has no ports")
    return ports


def bits(ports, name, indices=None):
    if name not in ports:
        fail(f"port {name} is missing")
    width = ports[name][1]
    if width is None:
        if indices is not None:
            fail(f"port {name} is a scalar")
        return [name]
    high, low = max(width), min(width)
    if indices is None:
        indices = range(low, high + 1)
    for index in indices:
        if not low <= index <= high:
            fail(f"bit {index} outside {name}[{high}:{low}]")
    return [f"{name}[{index}]" for index in indices]


def width_of(ports, name):
    width = ports[name][1]
    return 1 if width is None else abs(width[0] - width[1]) + 1


def quad_order(ports):
    if width_of(ports, "quad_data") != 448:
        fail("quad_data is not 448 bits wide")
    order = bits(ports, "quad_valid") + bits(ports, "quad_ready")

    # Interleave the four pixels bit by bit in each field
    fields = ((0, 64), (256, 32), (384, 4))
    for base, size in fields:
        for bit in range(size):
            for pixel in range(4):
                order += bits(ports, "quad_data", [base + size * pixel + bit])

    # Add position and reserved bits in ascending order
    order += bits(ports, "quad_data", range(400, 448))
    return order


def l2_read_order(ports):
    order = bits(ports, "l2_rd_req_valid")
    order += bits(ports, "l2_rd_req_tag")
    order += bits(ports, "l2_rd_req_addr")
    order += bits(ports, "l2_rd_credit")
    order += bits(ports, "l2_rd_rsp_valid")
    order += bits(ports, "l2_rd_rsp_tag")
    order += bits(ports, "l2_rd_rsp_data")
    return order


def l2_write_order(ports):
    order = bits(ports, "l2_wr_valid")
    order += bits(ports, "l2_wr_last")
    order += bits(ports, "l2_wr_addr")
    order += bits(ports, "l2_wr_data")
    order += bits(ports, "l2_wr_credit")
    order += bits(ports, "l2_link_up")
    return order


def north_order(ports):
    order = bits(ports, "clk_reg") + bits(ports, "rst_reg_n")
    for name in ("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"):
        order += bits(ports, name)
    order += bits(ports, "rst_core_n") + bits(ports, "scan_en") + bits(ports, "test_mode")

    # Pair each chain's input with its output
    if width_of(ports, "scan_in") != width_of(ports, "scan_out"):
        fail("scan_in and scan_out differ in width")
    for chain in range(width_of(ports, "scan_in")):
        order += bits(ports, "scan_in", [chain]) + bits(ports, "scan_out", [chain])
    return order


def main():
    parser = argparse.ArgumentParser(description="Write the top's pin order from its port list")
    parser.add_argument("sources", nargs="+", help="RTL or netlist files holding module jasper_rop")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.sources)
    print(f"pin_order: {len(ports)} ports of {TOP} read from {' '.join(args.sources)}")

    # Build both edges
    south = quad_order(ports) + l2_read_order(ports) + l2_write_order(ports)
    south.insert(len(south) // 2, "clk_core")
    north = north_order(ports)

    # Check that every bit has exactly one place
    expected = set()
    for name in ports:
        expected.update(bits(ports, name))
    placed = south + north
    if len(placed) != len(set(placed)):
        fail("a bit is placed twice")
    missing = sorted(expected - set(placed))
    if missing:
        fail(f"{len(missing)} bits have no place, first {missing[0]}")
    for name in ports:
        edge = "north" if name.startswith(NORTH_PREFIXES) else "south" if name.startswith(SOUTH_PREFIXES) else None
        if edge is None:
            fail(f"port {name} belongs to no edge")
        if (edge == "south") != (bits(ports, name)[0] in south):
            fail(f"port {name} is on the wrong edge")

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from the ports of {TOP}; edit the generator, not this file.\n")
        handle.write("# Pins west to east on each edge. South: quad input, L2 read, L2 write, clk_core at the middle.\n")
        for pin in south:
            handle.write(f"south {pin}\n")
        for pin in north:
            handle.write(f"north {pin}\n")
    print(f"pin_order: {len(south)} south and {len(north)} north pins written to {args.output}")


if __name__ == "__main__":
    main()
