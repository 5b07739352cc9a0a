#!/usr/bin/env python3
import argparse
import re
import sys

CELL_RE = re.compile(r'^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($')
PIN_RE = re.compile(r'^\s+\.([A-Za-z0-9_]+)\((.*?)\),?$')
PORT_RE = re.compile(r'^\s+(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
SUFFIX_RE = re.compile(r'\$_[A-Za-z0-9_]+_$')


def fail(message):
    sys.exit('cone_patch: ' + message)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def register_name(instance):
    return SUFFIX_RE.sub('', instance)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {'pins': {}, 'sequential': False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and pin is not None:
                    cell['pins'].setdefault(pin, match.group(1))
                    pin = None
                    continue
                if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) or \
                        re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell['sequential'] = True
    return cells


# NETLIST
def read_netlist(path):
    ports = {}
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = PORT_RE.match(line)
            if match and current is None:
                direction, _, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports['%s[%d]' % (name, bit)] = direction
                continue
            match = CELL_RE.match(line)
            if match and match.group(1) not in ('module', 'wire', 'input', 'output', 'inout', 'assign'):
                current = plain(match.group(2))
                instances[current] = {'master': match.group(1), 'pins': {}}
                continue
            if current is not None:
                match = PIN_RE.match(line)
                if match:
                    net = match.group(2).strip()
                    if net.startswith('{'):
                        bits = [plain(bit.strip()) for bit in net.strip('{} ').split(',')]
                        for index, bit in enumerate(reversed(bits)):
                            instances[current]['pins']['%s[%d]' % (match.group(1), index)] = bit
                    elif net:
                        instances[current]['pins'][match.group(1)] = plain(net).strip()
                    continue
                if line.strip() == ');':
                    current = None
                    continue
                if line.strip():
                    fail('unparsed line in %s: %s' % (path, line.strip()))
            elif 'assign ' in line:
                fail('assign statements are not handled: ' + line.strip())
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--macro-lib', action='append', default=[])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib + args.macro_lib)
    ports, instances = read_netlist(args.netlist)

    # CHANGE LIST
    changed = []
    added = {}
    outputs = []
    with open(args.points) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if words[0] == 'register' and len(words) == 2:
                changed.append(words[1])
            elif words[0] == 'new' and len(words) == 3:
                added[words[1]] = words[2]
            elif words[0] == 'output' and len(words) == 2:
                outputs.append(words[1])
            else:
                fail('%s:%d: expected "register NAME", "new NAME CLOCK_TWIN" or "output PORT"' % (args.points, number))

    def matches(pattern, name):
        return name == pattern or name.startswith(pattern + '[')

    def direction(master, pin):
        cell = library.get(master)
        if cell is None:
            fail('no Liberty for ' + master)
        if pin not in cell['pins']:
            pin = pin.split('[')[0]
        if pin not in cell['pins']:
            fail('no pin %s on %s' % (pin, master))
        return cell['pins'][pin]

    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance['pins'].items():
            if direction(instance['master'], pin) == 'output':
                if net in drivers:
                    fail('net %s has two drivers' % net)
                drivers[net] = (name, pin)

    macros = set()
    for path in args.macro_lib:
        macros |= set(read_liberty([path]))
    sequential = {name for name, instance in instances.items()
                  if library[instance['master']]['sequential'] or instance['master'] in macros}

    # REGISTERS OF THE CHANGE
    targets = []
    new_registers = {}
    for name in sorted(instances):
        if name not in sequential:
            continue
        rtl = register_name(name)
        if any(matches(pattern, rtl) for pattern in changed):
            targets.append((name, 'replace', None))
        for pattern, twin in added.items():
            if matches(pattern, rtl):
                targets.append((name, 'new', twin))
                new_registers[name] = twin
    for pattern in changed + list(added):
        if not any(matches(pattern, register_name(name)) for name, _, _ in targets):
            fail('no register of the netlist matches ' + pattern)

    # CONES
    # Cells placed by hand in the RTL keep their names in the layout, so a cone ends on them, unless they belong
    # to a module instance that the change adds.
    new_modules = tuple(pattern.rsplit('.', 1)[0] + '.' for pattern in added if '.' in pattern)

    def kept(name):
        return not re.fullmatch(r'_\d+_', name) and '$' not in name and not name.startswith(new_modules)

    cells = {}
    nets = {}

    def net_reference(net, path, root=False):
        if net in ports and not root:
            return 'P:' + net
        if net not in drivers:
            fail('net %s in the cone of %s has no driver' % (net, path))
        name, pin = drivers[net]
        master = instances[name]['master']
        if master in macros:
            return 'C:%s:%s' % (name, pin)
        if name in sequential:
            if name in new_registers:
                return 'N:' + net
            return 'R:%s:%s' % (register_name(name), pin)
        if kept(name):
            return 'C:%s:%s' % (name, pin)
        if name not in cells:
            cells[name] = None
            connections = []
            for cell_pin, cell_net in sorted(instances[name]['pins'].items()):
                if direction(master, cell_pin) == 'output':
                    connections += [cell_pin, 'N:' + cell_net]
                else:
                    connections += [cell_pin, net_reference(cell_net, path)]
            cells[name] = (master, connections)
        return 'N:' + net

    registers = []
    for name, kind, twin in targets:
        instance = instances[name]
        master = instance['master']
        connections = []
        for pin, net in sorted(instance['pins'].items()):
            pin_direction = direction(master, pin)
            if pin == 'CLK':
                continue
            if pin_direction == 'output':
                connections += [pin, 'N:' + net if kind == 'new' else 'OLD']
            else:
                connections += [pin, net_reference(net, name)]
        registers.append((register_name(name), name, master, kind, twin or '', connections))

    # OUTPUTS
    # An output whose logic changes gets its driver's cone; its port keeps its net in the layout.
    output_roots = []
    for port in outputs:
        if ports.get(port) != 'output':
            fail('%s is not an output port of the netlist' % port)
        if port not in drivers:
            fail('output %s has no driver' % port)
        name, pin = drivers[port]
        if name in sequential:
            fail('output %s comes straight from register %s: list the register' % (port, name))
        net_reference(port, port, root=True)
        output_roots.append((port, name, pin))

    with open(args.out, 'w') as out:
        out.write('# Generated by eco/cone_patch.py from %s and %s; do not edit.\n' % (args.netlist, args.points))
        out.write('set eco_registers {\n')
        for rtl, name, master, kind, twin, connections in registers:
            out.write('  {%s %s %s %s {%s} {%s}}\n' % (
                rtl, name, master, kind, twin, ' '.join(connections)))
        out.write('}\n')
        out.write('set eco_outputs {\n')
        for port, name, pin in output_roots:
            out.write('  {%s %s %s}\n' % (port, name, pin))
        out.write('}\n')
        out.write('set eco_cells {\n')
        for name, (master, connections) in sorted(cells.items()):
            out.write('  {%s %s {%s}}\n' % (name, master, ' '.join(connections)))
        out.write('}\n')
    print('cone_patch: %d registers, %d cells' % (len(registers), len(cells)))


if __name__ == '__main__':
    main()
