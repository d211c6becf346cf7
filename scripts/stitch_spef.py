#!/usr/bin/env python3
# Stitched parasitics of the nets that cross into the slices

import argparse
import sys


def read_spef(path, keep):
    """Return the header lines, the name map and the D_NET blocks whose
    *CONN lines keep() accepts, by net token."""
    header = []
    names = {}
    nets = {}
    section = 'header'
    block = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section == 'header':
                if text == '*NAME_MAP':
                    section = 'names'
                elif text.startswith('*D_NET'):
                    section = 'nets'
                else:
                    header.append(line.rstrip('\n'))
                    continue
            if section == 'names':
                if text.startswith('*D_NET'):
                    section = 'nets'
                elif text.startswith('*') and ' ' in text:
                    token, name = text.split(' ', 1)
                    names[token] = name
                    continue
                else:
                    continue
            if section == 'nets':
                if text.startswith('*D_NET'):
                    fields = text.split()
                    block = {'net': fields[1], 'total': float(fields[2]), 'part': None,
                             'conn': [], 'cap': [], 'res': []}
                elif block is None:
                    continue
                elif text in ('*CONN', '*CAP', '*RES'):
                    block['part'] = text[1:].lower()
                elif text == '*END':
                    if keep(block['conn']):
                        nets[block['net']] = block
                    block = None
                elif text and block['part']:
                    block[block['part']].append(text)
    return header, names, nets


def name_of(token, names):
    return names.get(token, token)


# Read per level with read_spef -path, a net that crosses a slice's edge is
# timed with the top's part alone. Written whole here and read last, each
# such net replaces the top's network: the top's part and the slice's port
# net of every copy on it, joined at the pin.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--slice', required=True)
    parser.add_argument('--master', default='rop_slice')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Read the top's nets that reach a slice pin
    print(f'stitch_spef: reading {args.top}', flush=True)
    master_tag = f'*D {args.master}'
    header, top_names, top_nets = read_spef(
        args.top, lambda conn: any(line.endswith(master_tag) for line in conn))
    print(f'stitch_spef: {len(top_nets)} top nets reach a {args.master} pin', flush=True)
    if not top_nets:
        sys.exit(f'stitch_spef: no top net in {args.top} reaches a {args.master} pin')

    # Read the slice's port nets, by port name
    print(f'stitch_spef: reading {args.slice}', flush=True)
    _, slice_names, slice_nets = read_spef(
        args.slice, lambda conn: any(line.startswith('*P ') for line in conn))
    port_nets = {}
    for block in slice_nets.values():
        ports = [line.split()[1] for line in block['conn'] if line.startswith('*P ')]
        for port in ports:
            port_nets[name_of(port, slice_names)] = block
    print(f'stitch_spef: {len(port_nets)} slice port nets', flush=True)
    if not port_nets:
        sys.exit(f'stitch_spef: no port net in {args.slice}')

    # Number the slice instances in the order met
    instances = {}

    def slice_index(token):
        name = name_of(token, top_names)
        if name not in instances:
            instances[name] = len(instances)
        return instances[name], name

    out = open(args.out, 'w')
    for line in header:
        out.write(line + '\n')
    out.write('\n')

    stitched = 0
    joined = 0
    missing = 0
    for net_token, block in top_nets.items():
        net = name_of(net_token, top_names)
        net_prefix = net_token + ':'
        pins = []
        ground = {}
        resistors = []

        # Names in the written net: internal nodes keep their number, and
        # each slice pin becomes an internal node of its own
        junctions = {}
        for line in block['conn']:
            fields = line.split()
            if line.endswith(master_tag):
                instance, port = fields[1].rsplit(':', 1)
                index, _ = slice_index(instance)
                junctions[fields[1]] = (index, port)
        top_own = set(line.split()[1] for line in block['conn'])

        def top_node(token):
            if token in junctions:
                return f'{net}:{9000000 + junctions[token][0]}'
            if token.startswith(net_prefix):
                return f'{net}:{token[len(net_prefix):]}'
            if ':' in token:
                instance, pin = token.rsplit(':', 1)
                return f'{name_of(instance, top_names)}:{pin}'
            return name_of(token, top_names)

        for line in block['conn']:
            fields = line.split()
            if fields[1] in junctions:
                continue
            fields[1] = top_node(fields[1])
            pins.append(' '.join(fields))
        total = block['total']
        for line in block['cap']:
            fields = line.split()
            if len(fields) == 3:
                node = top_node(fields[1])
                ground[node] = ground.get(node, 0.0) + float(fields[2])
            else:
                own = fields[1] if (fields[1] in top_own or fields[1].startswith(net_prefix)) else fields[2]
                node = top_node(own)
                ground[node] = ground.get(node, 0.0) + float(fields[3])
        for line in block['res']:
            fields = line.split()
            resistors.append((top_node(fields[1]), top_node(fields[2]), fields[3]))

        # Each slice's own part, behind its pin
        for token, (index, port) in junctions.items():
            instance = name_of(token.rsplit(':', 1)[0], top_names)
            port_name = port
            part = port_nets.get(port_name)
            if part is None:
                missing += 1
                continue
            joined += 1
            total += part['total']
            part_prefix = part['net'] + ':'
            part_own = set(line.split()[1] for line in part['conn'])
            offset = 1000000 * (index + 1)

            def slice_node(name):
                if name == port_name or name_of(name, slice_names) == port_name:
                    return f'{net}:{9000000 + index}'
                if name.startswith(part_prefix):
                    return f'{net}:{offset + int(name[len(part_prefix):])}'
                if ':' in name:
                    inner, pin = name.rsplit(':', 1)
                    return f'{instance}/{name_of(inner, slice_names)}:{pin}'
                return f'{net}:{9000000 + index}'

            for line in part['conn']:
                fields = line.split()
                if fields[0] == '*P':
                    continue
                fields[1] = slice_node(fields[1])
                pins.append(' '.join(fields))
            for line in part['cap']:
                fields = line.split()
                if len(fields) == 3:
                    node = slice_node(fields[1])
                    value = float(fields[2])
                else:
                    first_own = fields[1] in part_own or fields[1].startswith(part_prefix) \
                        or fields[1] == port_name
                    node = slice_node(fields[1] if first_own else fields[2])
                    value = float(fields[3])
                ground[node] = ground.get(node, 0.0) + value
            for line in part['res']:
                fields = line.split()
                resistors.append((slice_node(fields[1]), slice_node(fields[2]), fields[3]))

        out.write(f'*D_NET {net} {total:.6g}\n*CONN\n')
        for pin in pins:
            out.write(pin + '\n')
        out.write('*CAP\n')
        for number, (node, value) in enumerate(ground.items(), 1):
            out.write(f'{number} {node} {value:.6g}\n')
        out.write('*RES\n')
        for number, (first, second, value) in enumerate(resistors, 1):
            out.write(f'{number} {first} {second} {value}\n')
        out.write('*END\n\n')
        stitched += 1
    out.close()

    print(f'stitch_spef: wrote {stitched} nets with {joined} slice port nets joined, '
          f'{missing} slice pins without a port net in the slice, '
          f'{len(instances)} slice instances', flush=True)
    if stitched == 0 or joined == 0:
        sys.exit('stitch_spef: nothing stitched')


if __name__ == '__main__':
    main()
