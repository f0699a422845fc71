#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone.py : fan-in cones of the changed registers, as an edit list
# ----------------------------------------------------------------------------
"""Reads the resynthesized netlist and the release netlist, and writes the
cells of the changed registers' fan-in cones with their leaves named as
objects of the release database."""

import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'GCLK', 'H', 'L'}
LEAF_MASTERS = ('DFF', 'SDF', 'ICG', 'TIE', 'fakeram')
INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)?\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;', re.M)
NUMBERED = re.compile(r'_\d+_')


def fail(message):
    print(f'cone.py: {message}', file=sys.stderr)
    sys.exit(1)


def bus_bits(text):
    # a concatenation lists the most significant bit first
    return [item.strip() for item in text.strip('{}').split(',')]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index('module '):]
        self.ports = set()
        for kind, high, low, name in PORT.findall(body):
            if high:
                self.ports.update(f'{name}[{bit}]' for bit in range(int(low), int(high) + 1))
            else:
                self.ports.add(name)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = name.strip().lstrip('\\')
            connections = {}
            for pin, net in PIN.findall(pins):
                if not net:
                    continue
                if net.startswith('{'):
                    bits = bus_bits(net)
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit.lstrip('\\').strip()
                else:
                    connections[pin] = net.strip().lstrip('\\')
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or (master.startswith('fakeram') and pin.startswith('rd_out'))

    def master(self, name):
        return self.cells[name][0]

    def is_flop(self, name):
        return self.master(name).startswith(('DFF', 'SDF'))

    def flop_behind(self, net):
        # the register behind a net, through at most two inverters or buffers
        for _ in range(3):
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            if self.is_flop(name):
                return name
            if not self.master(name).startswith(('INV', 'BUF')):
                return None
            net = self.cells[name][1]['A']
        return None

    def fan_in(self, net):
        """Leaf nets and combinational cells of the cone behind a net."""
        cone = set()
        leaves = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.ports or "'" in net or net not in self.driver:
                leaves.add(net)
                continue
            name, pin = self.driver[net]
            if self.master(name).startswith(LEAF_MASTERS):
                leaves.add(net)
                continue
            if name in cone:
                continue
            cone.add(name)
            stack.extend(n for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS)
        return cone, leaves

    def fan_out_names(self, net):
        """Named registers and nets in the cone ahead of a net."""
        names = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                if self.master(name).startswith(LEAF_MASTERS):
                    names.add(name)
                elif name not in seen:
                    seen.add(name)
                    for p, n in self.cells[name][1].items():
                        if p in OUTPUT_PINS:
                            names.add(n)
                            stack.append(n)
        return set(name for name in names if not NUMBERED.fullmatch(name))

    def leaf_label(self, net):
        if net in self.ports or "'" in net or net not in self.driver:
            return net
        name, pin = self.driver[net]
        return f'{name}/{pin}' if not NUMBERED.fullmatch(name) else None


def support(netlist, flop):
    master, connections = netlist.cells[flop]
    cone, leaves = netlist.fan_in(connections['D'])
    named = frozenset(label for label in map(netlist.leaf_label, leaves) if label)
    numbered = sum(1 for leaf in leaves if netlist.leaf_label(leaf) is None)
    return (master, connections.get('CLK'), named, numbered)


def match_numbered(new, old, flops):
    """Release names of numbered registers, matched by clock, named fan-in
    and named fan-out. Registers that these leave alike (bits of one
    counter) keep the order of their numbers, which both syntheses give in
    elaboration order; equiv proves the result."""
    def classes(netlist):
        groups = {}
        for name in netlist.cells:
            if NUMBERED.fullmatch(name) and netlist.is_flop(name):
                groups.setdefault(support(netlist, name), []).append(name)
        return groups

    def outputs(netlist, name):
        names = netlist.fan_out_names(netlist.cells[name][1]['QN'])
        return frozenset(names & (set(old.cells) | set(old.driver)) & (set(new.cells) | set(new.driver)))

    old_groups = classes(old)
    new_groups = classes(new)
    number = lambda name: int(name.strip('_'))
    matches = {}
    for flop in flops:
        key = support(new, flop)
        found = old_groups.get(key, [])
        if len(found) > 1:
            wanted = outputs(new, flop)
            found = [name for name in found if outputs(old, name) == wanted]
            if len(found) > 1:
                peers = sorted((name for name in new_groups[key] if outputs(new, name) == wanted), key=number)
                found = sorted(found, key=number)
                if len(peers) != len(found):
                    fail(f'register {flop} has {len(peers)} peers against {len(found)} release registers')
                found = [found[peers.index(flop)]]
        if len(found) != 1:
            fail(f'register {flop} matches {len(found)} release registers')
        matches[flop] = found[0]
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('new_netlist')
    parser.add_argument('release_netlist')
    parser.add_argument('registers')
    parser.add_argument('output')
    args = parser.parse_args()
    new = Netlist(args.new_netlist)
    old = Netlist(args.release_netlist)

    # changed registers, by name or by the net they drive
    changed = {}
    for line in open(args.registers):
        line = line.split('#')[0].strip()
        if not line:
            continue
        kind, pattern = line.split()
        rx = re.compile(pattern)
        hits = set(n for n in new.cells if new.is_flop(n) and rx.fullmatch(n))
        for net in new.driver:
            if rx.fullmatch(net + '_reg'):
                flop = new.flop_behind(net)
                if flop:
                    hits.add(flop)
        if not hits:
            fail(f'pattern {pattern} matches no register')
        for flop in hits:
            name = flop if not NUMBERED.fullmatch(flop) else None
            if name is None:
                for net in new.driver:
                    if rx.fullmatch(net + '_reg') and new.flop_behind(net) == flop:
                        name = net + '_reg'
            if kind == 'new' and name in old.cells:
                fail(f'new register {name} is in the release netlist')
            if kind == 'changed' and name not in old.cells:
                fail(f'changed register {name} is not in the release netlist')
            changed[flop] = (kind, name)

    # cones
    cone = set()
    leaves = set()
    for flop in changed:
        cells, ends = new.fan_in(new.cells[flop][1]['D'])
        cone |= cells
        leaves |= ends

    # leaves in the release database
    numbered = []
    resolved = {}
    for net in sorted(leaves):
        if net in new.ports:
            resolved[net] = ('port', net)
        elif "'" in net:
            fail(f'constant {net} in a cone')
        elif net not in new.driver:
            # a macro output, which the parser sees as a load-only net
            drivers = [n for n in old.driver if n == net]
            if not drivers:
                fail(f'leaf {net} has no driver in either netlist')
            resolved[net] = ('inst', *old.driver[net])
        else:
            name, pin = new.driver[net]
            if name in changed:
                resolved[net] = ('changed', changed[name][1], pin)
            elif NUMBERED.fullmatch(name):
                numbered.append((net, name, pin))
            elif name in old.cells:
                resolved[net] = ('inst', name, pin)
            else:
                fail(f'leaf register {name} is not in the release netlist')
    matches = match_numbered(new, old, sorted(set(name for net, name, pin in numbered)))
    for net, name, pin in numbered:
        resolved[net] = ('inst', matches[name], pin)

    with open(args.output, 'w') as out:
        out.write('# Generated by eco/cone.py from the resynthesized netlist; do not edit.\n')
        for net in sorted(resolved):
            out.write(f'leaf {{{net}}} {" ".join("{" + item + "}" for item in resolved[net])}\n')
        for flop in sorted(changed):
            kind, name = changed[flop]
            master, connections = new.cells[flop]
            out.write(f'register {kind} {{{name}}} {master} {{{connections["CLK"]}}} {{{connections["D"]}}} {{{connections["QN"]}}}\n')
        for name in sorted(cone):
            master, connections = new.cells[name]
            pins = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))
            out.write(f'cell {{{name}}} {master} {{{pins}}}\n')
    print(f'{len(changed)} registers, {len(cone)} cone cells, {len(resolved)} leaves '
          f'({len(numbered)} through numbered registers)')


if __name__ == '__main__':
    main()
