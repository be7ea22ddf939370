#!/usr/bin/env python3
"""Find the 1.0 nets that carry the register read data stored at issue, one for each bit of PATH_MASK."""

import argparse
import random
import re
import sys
from collections import defaultdict

SLOTS = 16
MASK_BITS = 6
READ_BIT = 32          # read data lands in bits [63:32] of lane 0's stored descriptor
OTHER_BITS = range(32, 48)
DEPTH = 6


# LIBERTY
def read_liberty(files):
    cells = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body_start = match.end()
            next_cell = text.find('\n  cell (', body_start)
            body = text[body_start:next_cell if next_cell > 0 else len(text)]
            pins = {}
            starts = [(pin.start(), pin.group(1)) for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
            for index, (start, pin_name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
                pin_text = body[start:end]
                direction = re.search(r'\bdirection\s*:\s*(\w+)', pin_text)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text)
                pins[pin_name] = (direction.group(1) if direction else 'internal',
                                  function.group(1) if function else None)
            cells[name] = pins
    return cells


# NETLIST
def read_netlist(path, library):
    text = open(path).read()
    instances = {}
    driver = {}
    for statement in text.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) not in library:
            continue
        cell, name, body = match.groups()
        name = name.lstrip('\\')
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            net = net.strip().lstrip('\\')
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if library[cell].get(pin, ('input',))[0] == 'output':
                driver[net] = (name, pin)
    return instances, driver


def is_register(cell):
    return cell.startswith(('SDFH', 'DFFH', 'DFFL', 'SDFL', 'ICG', 'DLL', 'DHL'))


# CONES
def cone(net, instances, driver, library, depth):
    """Nets in the combinational fan-in of net, each with its distance."""
    seen = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            if current not in driver:
                continue
            name, _ = driver[current]
            cell, pins = instances[name]
            if is_register(cell) or cell not in library:
                continue
            for pin, source in pins.items():
                if library[cell].get(pin, ('output',))[0] == 'input' and source not in seen:
                    seen[source] = level
                    following.append(source)
        frontier = following
    return seen


def slot_data_net(instances, slot, bit):
    name = f'u_pair_queue.slot_desc[{slot}][{bit}]$_DFFE_PP_'
    if name not in instances:
        sys.exit(f'locate: register {name} not found')
    return instances[name][1]['D']


# EVALUATION
def to_python(function):
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return compile(expression.strip(), '<function>', 'eval')


class Evaluator:
    """Evaluates a net from register states; every register output is a leaf."""

    def __init__(self, instances, driver, library):
        self.instances = instances
        self.driver = driver
        self.library = library
        self.compiled = {}

    def value(self, net, state, memo):
        if net in memo:
            return memo[net]
        if net not in self.driver:
            raise KeyError(f'net {net} has no driver')
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        direction, function = self.library[cell][pin]
        if is_register(cell):
            if function not in ('IQN', 'IQ'):
                raise KeyError(f'{name}/{pin} is not a register output')
            stored = state(name)
            result = (not stored) if pin == 'QN' else stored
        elif function is None:
            raise KeyError(f'{cell}/{pin} has no function')
        elif function in ('0', '1'):
            result = function == '1'
        else:
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = to_python(function)
            inputs = {}
            for input_pin, source in pins.items():
                if self.library[cell].get(input_pin, ('output',))[0] == 'input':
                    inputs[input_pin] = self.value(source, state, memo)
            result = bool(eval(self.compiled[key], {}, inputs))
        memo[net] = result
        return result


def polarity(net, bit, evaluator, trials):
    """+1 when net follows the stored bit for a route descriptor, -1 when it is its inverse, 0 otherwise."""
    entry_bit = f'u_intake.entry[{bit}]$_DFFE_PP_'
    kind_bits = ('u_intake.entry[0]$_DFFE_PP_', 'u_intake.entry[1]$_DFFE_PP_')
    generator = random.Random(bit)
    seen = set()
    for _ in range(trials):
        states = {}

        def state(name):
            if name in kind_bits:
                return False
            if name == entry_bit:
                return current_bit
            if name not in states:
                states[name] = generator.random() < 0.5
            return states[name]

        for current_bit in (False, True):
            seen.add((current_bit, evaluator.value(net, state, {})))
    if seen == {(False, False), (True, True)}:
        sense = 1
    elif seen == {(False, True), (True, False)}:
        sense = -1
    else:
        return 0

    # A register read of 0x0000C stores zero in 1.0, so the net must be at rest for it.
    address = {f'u_intake.entry[{4 + position}]$_DFFE_PP_': bool((0xC >> position) & 1) for position in range(20)}
    address['u_intake.entry[0]$_DFFE_PP_'] = False
    address['u_intake.entry[1]$_DFFE_PP_'] = True
    for _ in range(trials):
        states = dict(address)

        def read_state(name):
            if name not in states:
                states[name] = generator.random() < 0.5
            return states[name]

        if evaluator.value(net, read_state, {}) != (sense < 0):
            return 0
    return sense


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, driver = read_netlist(args.netlist, library)
    evaluator = Evaluator(instances, driver, library)

    cones = {}
    for bit in OTHER_BITS:
        cones[bit] = [cone(slot_data_net(instances, slot, bit), instances, driver, library, DEPTH)
                      for slot in range(SLOTS)]

    lines = ['# Generated by eco/path_mask/locate.py from the 1.0 final netlist.',
             '# bit net polarity driver/pin depth']
    for offset in range(MASK_BITS):
        bit = READ_BIT + offset
        common = set(cones[bit][0])
        for slot_cone in cones[bit][1:]:
            common &= set(slot_cone)
        for other in OTHER_BITS:
            if other == bit:
                continue
            for slot_cone in cones[other]:
                common -= set(slot_cone)
        found = None
        for net in sorted(common, key=lambda name: (max(c[name] for c in cones[bit]), name)):
            sense = polarity(net, bit, evaluator, 8)
            if sense != 0:
                found = (net, sense)
                break
        if found is None:
            sys.exit(f'locate: no net of read data bit {offset} is common to all {SLOTS} slots')
        net, sense = found
        name, pin = driver[net]
        depth = max(c[net] for c in cones[bit])
        lines.append(f'{offset} {net} {"true" if sense > 0 else "inverted"} {name}/{pin} {depth}')
        print(f'locate: read data bit {offset} is net {net} ({"true" if sense > 0 else "inverted"}), '
              f'driven by {name}/{pin}, {depth} cells before the slots')

    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
