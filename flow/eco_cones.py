#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of the same design.

The register, clock-gate and macro input pins whose logic differs between the released and the
patched netlist are found by simulating both netlists' combinational logic on the same random
values at every register output, port and macro output (matched by name). The fan-in cones of
those pins are taken from the patched netlist, down to register outputs, ports and macro outputs,
and written as a Tcl data file for the ECO script on the routed database. A pin that a random
run finds equal is left as it is; the sign-off's equivalence check of the ECO netlist against the
patched netlist covers the whole result.

Usage: eco_cones.py RELEASED.v PATCHED.v OUT.tcl REPORT.txt LIBERTY...
"""

import hashlib
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CLOCK_PINS = ('CLK', 'CLK_N', 'GATE_CLK')
ADAPTER_CELL = 'sky130_fd_sc_hd__mux2_1'


def read_liberty(paths):
    """Pin directions and output functions by cell, and the cells that hold state."""
    directions = {}
    functions = {}
    state_cells = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                directions.setdefault(cell, {})
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell is None:
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                functions[cell][pin] = match.group(1)
            if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line):
                state_cells.add(cell)
    return directions, functions, state_cells


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); escaped names lose their backslash."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', body):
            if pin.group(2) is None:
                continue
            connections[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name.lstrip('\\')] = (cell, connections)
    return instances


def python_function(expression):
    """A Liberty function as a Python expression on bit vectors."""
    expression = expression.replace('!', '~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    return compile(expression, expression, 'eval')


class Netlist:
    def __init__(self, path, liberty):
        self.directions, self.functions, self.state_cells = liberty
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            if cell not in self.directions:
                raise SystemExit('eco_cones: no Liberty for %s (%s)' % (cell, name))
            for pin, net in connections.items():
                direction = self.directions[cell].get(pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise SystemExit('eco_cones: pin %s of %s has no direction' % (pin, cell))
        self.values = {}

    def is_boundary(self, name):
        cell = self.instances[name][0]
        if cell in self.state_cells:
            return True
        outputs = [pin for pin, direction in self.directions[cell].items() if direction == 'output']
        return any(pin not in self.functions[cell] for pin in outputs)

    def input_pins(self, name):
        cell, connections = self.instances[name]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.directions[cell].get(pin) == 'input']


def random_value(key):
    """The same random vector for the same boundary name in both netlists."""
    digest = b''
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(('%s#%d' % (key, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest, 'little') & MASK


def boundary_key(netlist, net):
    """Name of the source of a net that has no combinational driver."""
    if net in ("1'h0", "1'b0"):
        return 'const', 0
    if net in ("1'h1", "1'b1"):
        return 'const', MASK
    if net not in netlist.driver:
        return 'port', net
    name, pin = netlist.driver[net]
    if netlist.is_boundary(name):
        return 'pin', '%s/%s' % (name, pin)
    return None


def simulate(netlist, net, compiled):
    """Bit-parallel value of a net, evaluated through its combinational fan-in."""
    values = netlist.values
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = boundary_key(netlist, current)
        if key is not None:
            kind, name = key
            if kind == 'const':
                values[current] = name
            elif name.endswith('/Q_N'):
                values[current] = ~random_value(name[:-2]) & MASK
            else:
                values[current] = random_value(name)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell = netlist.instances[name][0]
        pending = [input_net for _, input_net in netlist.input_pins(name) if input_net not in values]
        if pending:
            stack.extend(pending)
            continue
        scope = {input_pin: values[input_net] for input_pin, input_net in netlist.input_pins(name)}
        scope['MASK'] = MASK
        function = compiled.setdefault((cell, pin), python_function(netlist.functions[cell][pin]))
        values[current] = eval(function, {}, scope) & MASK
        stack.pop()
    return values[net]


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    released_path, patched_path, tcl_path, report_path = sys.argv[1:5]
    liberty = read_liberty(sys.argv[5:])
    released = Netlist(released_path, liberty)
    patched = Netlist(patched_path, liberty)
    compiled = {}

    # Boundary pins whose logic changed, and boundary cells that are new
    # A register's next state is compared as a whole, because synthesis may fold an enable into
    # the data input in one netlist and give it a flip-flop with an enable pin in the other. Where
    # only the patched netlist has the enable pin, a multiplexer in front of the kept register
    # stands in for it.
    def pin_value(netlist, name, pin):
        return simulate(netlist, netlist.instances[name][1][pin], compiled)

    def next_state(netlist, name):
        pins = netlist.instances[name][1]
        if 'DE' in pins:
            enable = pin_value(netlist, name, 'DE')
            hold = random_value('%s/Q' % name)
            return (enable & pin_value(netlist, name, 'D')) | (~enable & hold & MASK)
        return pin_value(netlist, name, 'D')

    # A pin that reads a new register or macro has changed, however rarely that shows in a random run
    new_boundary = set(name for name in patched.instances
                       if patched.is_boundary(name) and name not in released.instances)
    support = {}

    def net_support(net):
        if net in support:
            return support[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            key = boundary_key(patched, current)
            if key is not None:
                support[current] = frozenset([key[1].split('/')[0]]) & new_boundary if key[0] == 'pin' \
                    else frozenset()
                stack.pop()
                continue
            inputs = [input_net for _, input_net in patched.input_pins(patched.driver[current][0])]
            pending = [input_net for input_net in inputs if input_net not in support]
            if pending:
                stack.extend(pending)
                continue
            support[current] = frozenset().union(*[support[input_net] for input_net in inputs])
            stack.pop()
        return support[net]

    def reads_new_cell(name, pins):
        connections = patched.instances[name][1]
        return any(net_support(connections[pin]) for pin in pins if pin in connections)

    changed = []
    adapters = []
    new_cells = []
    for name in sorted(patched.instances):
        if not patched.is_boundary(name):
            continue
        if name not in released.instances:
            new_cells.append(name)
            continue
        released_pins = dict(released.input_pins(name))
        patched_pins = dict(patched.input_pins(name))
        register = 'D' in patched_pins and 'D' in released_pins
        if register and (next_state(patched, name) != next_state(released, name)
                         or reads_new_cell(name, ('D', 'DE'))):
            if 'DE' in patched_pins and 'DE' not in released_pins:
                adapters.append(name)
            elif 'DE' in released_pins and 'DE' not in patched_pins:
                raise SystemExit('eco_cones: %s lost its enable pin, which this script does not handle' % name)
            else:
                for pin in ('D', 'DE'):
                    if pin in patched_pins and (pin_value(patched, name, pin) != pin_value(released, name, pin)
                                                or reads_new_cell(name, (pin,))):
                        changed.append((name, pin))
        for pin, net in sorted(patched_pins.items()):
            if register and pin in ('D', 'DE'):
                continue
            if pin not in released_pins:
                raise SystemExit('eco_cones: %s/%s is new on an existing cell' % (name, pin))
            if simulate(patched, net, compiled) != simulate(released, released_pins[pin], compiled) \
                    or reads_new_cell(name, (pin,)):
                changed.append((name, pin))
    removed = [name for name in released.instances
               if released.is_boundary(name) and name not in patched.instances]
    if removed:
        raise SystemExit('eco_cones: registers or macros removed (%s), which this script does not handle'
                         % ', '.join(removed[:5]))

    # Pins of new cells: the net of an unchanged pin of a kept cell on the same patched net is
    # reused, and the clock comes from a leaf of the same tree; anything else is a cone
    changed_set = set(changed)
    new_pins = []
    cone_roots = []
    for name in new_cells:
        for pin, net in patched.input_pins(name):
            sibling = None
            for load, load_pin in patched.loads.get(net, []):
                if (load in released.instances and load_pin == pin and (load, load_pin) not in changed_set
                        and patched.is_boundary(load)):
                    sibling = '%s/%s' % (load, load_pin)
                    break
            if pin in CLOCK_PINS:
                if sibling is None:
                    raise SystemExit('eco_cones: no kept register shares the clock of %s' % name)
                new_pins.append((name, pin, 'clock', sibling))
            elif sibling is not None:
                new_pins.append((name, pin, 'reuse', sibling))
            else:
                new_pins.append((name, pin, 'cone', net))
                cone_roots.append(net)
    cone_roots += [dict(patched.input_pins(name))[pin] for name, pin in changed]
    for name in adapters:
        cone_roots += [patched.instances[name][1]['D'], patched.instances[name][1]['DE']]

    # Cones from the patched netlist, down to boundary nets
    gates = []
    seen = set()
    internal = set()
    stack = list(cone_roots)
    while stack:
        net = stack.pop()
        if net in internal or boundary_key(patched, net) is not None:
            continue
        internal.add(net)
        name, _ = patched.driver[net]
        if name in seen:
            continue
        seen.add(name)
        gates.append(name)
        for _, input_net in patched.input_pins(name):
            stack.append(input_net)
    for name in gates:
        cell, connections = patched.instances[name]
        for pin, net in connections.items():
            if patched.directions[cell][pin] == 'output':
                internal.add(net)

    net_names = {net: 'eco_net_%d' % index for index, net in enumerate(sorted(internal))}

    def reference(net):
        if net in net_names:
            return ['net', net_names[net]]
        kind, name = boundary_key(patched, net)
        if kind == 'const':
            return ['const', '1' if name else '0']
        return [kind, name]

    def tcl_list(items):
        return '{' + ' '.join('{%s}' % item if ' ' in item or not item else item for item in items) + '}'

    lines = ['# ECO patch data written by flow/eco_cones.py', '#   released %s' % released_path,
             '#   patched  %s' % patched_path, '']
    lines.append('set eco_new_cells {')
    for name in new_cells:
        lines.append('  %s' % tcl_list([name, patched.instances[name][0]]))
    lines.append('}')
    lines.append('set eco_new_pins {')
    for name, pin, kind, target in new_pins:
        if kind == 'cone':
            lines.append('  %s' % tcl_list([name, pin, kind, tcl_list(reference(target))]))
        else:
            lines.append('  %s' % tcl_list([name, pin, kind, target]))
    lines.append('}')
    lines.append('set eco_gates {')
    for index, name in enumerate(gates):
        cell, connections = patched.instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            pins.append(tcl_list([pin] + reference(net)))
        lines.append('  %s' % tcl_list(['eco_cell_%d' % index, cell, ' '.join(pins)]))
    lines.append('}')
    adapter_nets = []
    for index, name in enumerate(adapters):
        pins = patched.instances[name][1]
        output = 'eco_net_enable_%d' % index
        adapter_nets.append(output)
        lines.insert(-1, '  %s' % tcl_list(['eco_cell_enable_%d' % index, ADAPTER_CELL, ' '.join([
            tcl_list(['A0', 'pin', '%s/Q' % name]), tcl_list(['A1'] + reference(pins['D'])),
            tcl_list(['S'] + reference(pins['DE'])), tcl_list(['X', 'net', output])])]))
    lines.append('set eco_changed_pins {')
    for name, pin in changed:
        net = dict(patched.input_pins(name))[pin]
        lines.append('  %s' % tcl_list([name, pin, tcl_list(reference(net))]))
    for name, output in zip(adapters, adapter_nets):
        lines.append('  %s' % tcl_list([name, 'D', tcl_list(['net', output])]))
    lines.append('}')
    with open(tcl_path, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')

    # Report
    kinds = {}
    for name in gates:
        cell = patched.instances[name][0]
        kinds[cell] = kinds.get(cell, 0) + 1
    report = ['Functional ECO between %s and %s' % (released_path, patched_path),
              'Random vectors per boundary: %d' % WIDTH,
              'Boundary pins compared: %d' % sum(len(patched.input_pins(name)) for name in patched.instances
                                                  if patched.is_boundary(name) and name in released.instances),
              'Changed pins: %d' % len(changed)]
    report += ['  %s/%s' % pin for pin in changed]
    report.append('Registers given an enable multiplexer: %d' % len(adapters))
    report += ['  %s' % name for name in adapters]
    report.append('New cells: %d' % len(new_cells))
    report += ['  %s %s' % (name, patched.instances[name][0]) for name in new_cells]
    report += ['  %s/%s %s %s' % (name, pin, kind, target) for name, pin, kind, target in new_pins]
    report.append('Cone gates: %d' % len(gates))
    report += ['  %5d %s' % (count, cell) for cell, count in sorted(kinds.items())]
    with open(report_path, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
    print('\n'.join(report[:4] + ['Registers given an enable multiplexer: %d' % len(adapters),
                     'New cells: %d' % len(new_cells), 'Cone gates: %d' % len(gates)]))


if __name__ == '__main__':
    main()
