#!/usr/bin/env python3
"""Cones and net functions of a flat netlist, for writing a metal-only patch.

  eco_cones.py --netlist 6_final.v --lib CELLS.lib [--def 6_final.def]
               cone REGISTER [DEPTH]       the data cone of a register's D pin
               match NAME=EXPR ...         nets whose function is EXPR or its complement
               near X Y [COUNT]            the unused spare groups nearest a point (um)

EXPR is a Python expression over register values, written as r('name') for the
logical value of a register (its Q net, or the net named after it when the
register holds its complement) and p('port') for an input port.
"""
import argparse
import random
import re
import sys

# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            at = pin_start
            while depth:
                if body[at] == '{':
                    depth += 1
                elif body[at] == '}':
                    depth -= 1
                at += 1
            pin_body = body[pin_start:at]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else '', function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[name] = (pins, sequential)
    return cells


def to_python(function):
    expression = function.replace('!', ' ~').replace('&', ' & ').replace('|', ' | ').replace('^', ' ^ ')
    expression = expression.replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"(\w+)'", r'~\1', expression)
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = {}
    inputs = set()
    for match in re.finditer(r'^\s*input\s+(\[\d+:\d+\]\s+)?(\S+);', body, re.M):
        width, name = match.groups()
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            inputs.update(f'{name}[{bit}]' for bit in range(low, high + 1))
        else:
            inputs.add(name)
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, ports = match.groups()
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)', ports):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name.lstrip('\\')] = (master, pins)
    assigns = {}
    for match in re.finditer(r'^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;', body, re.M):
        assigns[match.group(1).lstrip('\\').strip()] = match.group(2).lstrip('\\').strip()
    return instances, inputs, assigns


# DEF PLACES
def read_places(path):
    places = {}
    scale = 1000.0
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if units:
        scale = float(units.group(1))
    components = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        name = match.group(1).replace('\\', '')
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(2))
    return places


class Design:
    def __init__(self, netlist, lib, def_file=None, patterns=4096, seed=1):
        self.cells = read_liberty(lib)
        self.instances, self.inputs, self.assigns = read_netlist(netlist)
        self.places = read_places(def_file) if def_file else {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                direction = cell[0].get(pin, ('', None))[0] if cell else ('output' if pin in ('Q', 'Y', 'X', 'A_DOUT', 'GCLK') else 'input')
                if direction == 'output' or (not cell and pin.startswith('A_DOUT')):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.leaf_bias = {}

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, _ = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is None or cell[1]

    def leaf_value(self, net):
        bias = self.leaf_bias.get(net, 0.5)
        if bias == 0.5:
            return self.random.getrandbits(self.width)
        value = 0
        for bit in range(self.width):
            if self.random.random() < bias:
                value |= 1 << bit
        return value

    def value(self, net):
        net = self.assigns.get(net, net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            if self.is_leaf(current):
                name = self.driver.get(current, (None,))[0]
                master = self.instances[name][0] if name else ''
                if master == 'sg13g2_tiehi':
                    self.values[current] = self.mask
                elif master == 'sg13g2_tielo':
                    self.values[current] = 0
                else:
                    self.values[current] = self.leaf_value(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            function = self.cells[master][0][pin][1]
            needed = [pins[input_pin] for input_pin in re.findall(r'\b[A-Za-z_]\w*\b', function) if input_pin in pins]
            missing = [input_net for input_net in needed if self.assigns.get(input_net, input_net) not in self.values]
            if missing:
                stack.extend(self.assigns.get(input_net, input_net) for input_net in missing)
                continue
            v = {input_pin: self.values[self.assigns.get(pins[input_pin], pins[input_pin])] for input_pin in pins if pins[input_pin] is not None and self.assigns.get(pins[input_pin], pins[input_pin]) in self.values}
            self.values[current] = eval(to_python(function), {}, {'v': v}) & self.mask
            stack.pop()
        return self.values[net]

    def register(self, name):
        """The instance of a register and whether its Q holds the complement."""
        for instance, (master, pins) in self.instances.items():
            if instance.startswith(name + '$') or instance == name:
                return instance, pins
        raise KeyError(name)

    def logical_net(self, name):
        instance, pins = self.register(name)
        if name in self.driver or name in self.loads:
            return name
        return pins['Q']

    def place(self, instance):
        return self.places.get(instance, (None, None, None))[:2]


def print_cone(design, register, depth):
    instance, pins = design.register(register)
    print(f'{instance} ({design.instances[instance][0]}) at {design.place(instance)}')
    seen = set()

    def walk(net, level, indent):
        driver = design.driver.get(net)
        if not driver or level > depth:
            return
        name, pin = driver
        master, cell_pins = design.instances[name]
        loads = len(design.loads.get(net, []))
        x, y = design.place(name)
        print(f'{indent}{net} <- {master} {name} at ({x}, {y}), {loads} loads')
        if design.is_leaf(net) or name in seen:
            return
        seen.add(name)
        for input_pin, input_net in cell_pins.items():
            if input_pin == pin:
                continue
            print(f'{indent}  .{input_pin}')
            walk(input_net, level + 1, indent + '    ')

    for pin_name in ('D',):
        print(f'  .{pin_name} = {pins[pin_name]}')
        walk(pins[pin_name], 0, '    ')


def match(design, assignments, limit=20):
    def r(name):
        return design.value(design.logical_net(name))

    def p(name):
        return design.value(name)

    for assignment in assignments:
        target_name, expression = assignment.split('=', 1)
        target = eval(expression, {'r': r, 'p': p}) & design.mask
        hits = []
        for net in list(design.driver):
            if design.is_leaf(net):
                continue
            value = design.value(net)
            if value == target:
                hits.append((net, '+'))
            elif value == target ^ design.mask:
                hits.append((net, '-'))
        ones = bin(target).count('1')
        print(f'{target_name}: {len(hits)} nets ({ones} of {design.width} patterns are 1)')
        for net, sign in hits[:limit]:
            name, pin = design.driver[net]
            print(f'  {sign} {net} <- {design.instances[name][0]} {name} at {design.place(name)}, {len(design.loads.get(net, []))} loads')


def near(design, x, y, count):
    groups = {}
    for name, (px, py, master) in design.places.items():
        found = re.match(r'(spare_\d+_\d+)_', name)
        if found:
            groups.setdefault(found.group(1), []).append((px, py))
    ranked = sorted(groups.items(), key=lambda item: min(abs(px - x) + abs(py - y) for px, py in item[1]))
    for group, spots in ranked[:count]:
        distance = min(abs(px - x) + abs(py - y) for px, py in spots)
        print(f'{group}: {distance:.1f} um (Manhattan) from ({x}, {y})')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--bias', action='append', default=[], help='NET=P: the share of patterns in which a leaf is 1')
    parser.add_argument('command', choices=['cone', 'match', 'near'])
    parser.add_argument('arguments', nargs='*')
    options = parser.parse_args()
    design = Design(options.netlist, options.lib, options.def_file)
    for bias in options.bias:
        net, share = bias.rsplit('=', 1)
        design.leaf_bias[design.logical_net(net) if not net in design.driver else net] = float(share)
    if options.command == 'cone':
        print_cone(design, options.arguments[0], int(options.arguments[1]) if len(options.arguments) > 1 else 3)
    elif options.command == 'match':
        match(design, options.arguments)
    else:
        near(design, float(options.arguments[0]), float(options.arguments[1]), int(options.arguments[2]) if len(options.arguments) > 2 else 5)


if __name__ == '__main__':
    sys.exit(main())
