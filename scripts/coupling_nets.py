#!/usr/bin/env python3
"""List the ECO wires that couple to the APB output paths, and those to reroute.

The paths are traced back from the output ports through buffers and inverters to their
register in the ECO's DEF. A net counts as an ECO wire when its routing differs from the
start DEF or is new. Couplings are read from an extraction of the ECO layout.
"""
import argparse
import re
import sys


def read_def(path):
    masters = {}
    connections = {}
    routing = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END COMPONENTS') or stripped.startswith('END NETS'):
                section = None
                continue
            if section == 'components' and stripped.startswith('- '):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
            elif section == 'nets':
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                    connections[current] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', stripped.split('+')[0])
                    text = []
                if current is not None:
                    text.append(stripped)
                    if stripped.endswith(';'):
                        routing[current] = ' '.join(text[1:] if len(text) > 1 else [])
                        current = None
    if not masters or not connections:
        sys.exit(f'coupling-nets: no components or nets in {path}')
    return masters, connections, routing


def trace_paths(masters, connections, port_pattern):
    drivers = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst != 'PIN' and pin in ('Y', 'QN', 'Q'):
                drivers[net] = (inst, pin)
    inputs = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst != 'PIN' and pin == 'A':
                inputs[inst] = net
    paths = {}
    for net, pins in connections.items():
        ports = [pin for inst, pin in pins if inst == 'PIN' and re.fullmatch(port_pattern, pin)]
        if not ports:
            continue
        chain = []
        while True:
            chain.append(net)
            if net not in drivers:
                sys.exit(f'coupling-nets: no driver found for {net} on the path to {ports[0]}')
            inst, pin = drivers[net]
            master = masters[inst]
            if pin != 'Y' or not re.match(r'(BUF|INV|HB)', master):
                break
            net = inputs[inst]
        paths[ports[0]] = chain
    return paths


def read_couplings(path, wanted):
    names = {}
    couplings = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace('\\', '')
                current = name if name in wanted else None
                if current is not None:
                    totals[current] = float(fields[2])
                    couplings[current] = {}
                section = None
                continue
            if current is None:
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                continue
            if line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES') or line.startswith('*END'):
                section = None
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 4:
                    own = [node for node in fields[1:3] if names.get(node.split(':')[0], '').replace('\\', '') == current]
                    other = fields[2] if own and own[0] == fields[1] else fields[1]
                    other = names.get(other.split(':')[0], other.split(':')[0]).replace('\\', '')
                    couplings[current][other] = couplings[current].get(other, 0.0) + float(fields[3]) * 1000
    return totals, couplings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--ports', default=r'apb_prdata\[\d+\]|apb_pready|apb_pslverr')
    parser.add_argument('--min-ff', type=float, default=0.02)
    parser.add_argument('--reroute-port', default=r'apb_prdata\[12\]')
    parser.add_argument('--reroute-ff', type=float, default=0.04)
    parser.add_argument('--path-nets', help='file to write the output path nets to')
    args = parser.parse_args()

    _, _, start_routing = read_def(args.start_def)
    masters, connections, routing = read_def(args.eco_def)
    paths = trace_paths(masters, connections, args.ports)
    if not paths:
        sys.exit('coupling-nets: no output port matched')
    victims = {net.replace('\\', ''): port for port, chain in paths.items() for net in chain}
    totals, couplings = read_couplings(args.spef, set(victims))
    if args.path_nets:
        with open(args.path_nets, 'w') as handle:
            handle.write('# Generated by scripts/coupling_nets.py from release 1.1\'s DEF. Do not edit.\n')
            for port, chain in sorted(paths.items()):
                for net in chain:
                    handle.write(f'{net}\n')
    missing = sorted(set(victims) - set(totals))
    if missing:
        sys.exit(f'coupling-nets: {len(missing)} path nets missing from {args.spef}, first {missing[0]}')

    changed = {net.replace('\\', '') for net, text in routing.items() if start_routing.get(net) != text}
    found = {}
    print('# Generated by scripts/coupling_nets.py from the DEFs of releases 1.0 and 1.1 and the extraction of 1.1. Do not edit.')
    print(f'# {len(paths)} output paths, {len(victims)} nets, {len(changed)} ECO wires in {args.eco_def}')
    print(f'# {"victim":<24} {"port":<16} {"total fF":>9} {"ECO wire":<24} {"coupling fF":>11}')
    for victim, port in sorted(victims.items()):
        for other, value in sorted(couplings[victim].items(), key=lambda item: -item[1]):
            if other in changed and value >= args.min_ff and other not in victims:
                print(f'# {victim:<24} {port:<16} {totals[victim] * 1000:9.3f} {other:<24} {value:11.3f}')
                if re.fullmatch(args.reroute_port, port) and value >= args.reroute_ff:
                    found[other] = found.get(other, 0.0) + value
    print(f'# ECO wires on the path to {args.reroute_port} at {args.reroute_ff} fF or more, to be rerouted')
    for net in sorted(found):
        print(net)
    if not found:
        sys.exit('coupling-nets: no ECO wire couples above the threshold')


if __name__ == '__main__':
    main()
