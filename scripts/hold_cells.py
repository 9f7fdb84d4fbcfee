#!/usr/bin/env python3
"""Hold cells of a routed top's netlist, counted by path class, and its cells
by kind.

The repair stages name each cell that they insert for hold 'hold<N>'. Each
such cell is followed forward through buffers and logic to the endpoints
that it feeds and back to the startpoints that feed it, and falls in the
first class whose rule one of its paths meets, in the order of the crosstalk
check's groups:

  scan         ends at a scan input (SI) of a register
  port_in      starts at an input port
  port_out     ends at an output port
  tile_to_top  starts at a tile's output pin
  top_to_tile  ends at a tile's input pin
  bank_out     starts at an SRAM's output pin
  bank_in      ends at an SRAM's input pin
  return_bus   starts or ends at a return-bus register
  internal     the rest

The walk follows every cell's inputs and outputs, so a cell on shared logic
counts in the first class of any of its paths. Pin directions come from the
LEF files given; a cell master or an instance pin that they do not describe
stops the script.

Usage: hold_cells.py NETLIST LEF... [--top dss_top]
"""
import collections
import re
import sys


def read_directions(lefs):
    outputs, known = collections.defaultdict(set), set()
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                known.add(macro)
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
    return outputs, known


def read_netlist(path, top):
    text = open(path).read()
    start = text.find('module %s' % top)
    if start < 0:
        sys.exit('hold_cells: no module %s in %s' % (top, path))
    body = text[start:text.find('endmodule', start)]
    inputs, outputs = set(), set()
    for match in re.finditer(r'^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);', body, re.M):
        for name in match.group(3).split(','):
            (inputs if match.group(1) == 'input' else outputs).add(name.strip())
    instances = {}
    for match in re.finditer(r'^\s*(\S+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\((.*?)\);', body, re.M | re.S):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+ |[^()\s,]+)\s*\)', pins):
            connections[pin.group(1)] = pin.group(2).strip()
        instances[name] = (master, connections)
    return inputs, outputs, instances


def main():
    args = sys.argv[1:]
    top = 'dss_top'
    if '--top' in args:
        at = args.index('--top')
        top = args[at + 1]
        del args[at:at + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    netlist, lefs = args[0], args[1:]
    out_pins, known = read_directions(lefs)
    port_in, port_out, instances = read_netlist(netlist, top)
    unknown = sorted({master for master, _ in instances.values() if master not in known})
    if unknown:
        sys.exit('hold_cells: masters without a LEF: %s' % ', '.join(unknown[:10]))

    def bus(name):
        return re.sub(r'\[\d+\]$', '', name)

    driver, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in out_pins[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def kind(master):
        if master == 'dss_tile':
            return 'tile'
        if master.startswith('fakeram'):
            return 'bank'
        if master.startswith(('SDF', 'DFF', 'DHL', 'DLL', 'ICG')):
            return 'register'
        return 'logic'

    back_memo, fore_memo = {}, {}

    def starts(net):
        if net in back_memo:
            return back_memo[net]
        back_memo[net] = set()
        found = set()
        if net in port_in or bus(net) in port_in:
            found.add('port')
        elif net in driver:
            name, pin = driver[net]
            master, connections = instances[name]
            sort = kind(master)
            if sort == 'register':
                found.add('return_bus' if 'u_return_bus' in name else 'register')
            elif sort in ('tile', 'bank'):
                found.add(sort)
            else:
                for other, source in connections.items():
                    if other not in out_pins[master]:
                        found |= starts(source)
        back_memo[net] = found
        return found

    def ends(net):
        if net in fore_memo:
            return fore_memo[net]
        fore_memo[net] = set()
        found = set()
        if net in port_out or bus(net) in port_out:
            found.add('port')
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            sort = kind(master)
            if sort == 'register':
                found.add('SI' if pin == 'SI' else 'return_bus' if 'u_return_bus' in name else 'register')
            elif sort in ('tile', 'bank'):
                found.add(sort)
            else:
                for other, sink in connections.items():
                    if other in out_pins[master]:
                        found |= ends(sink)
        fore_memo[net] = found
        return found

    rules = [('scan', lambda s, e: 'SI' in e), ('port_in', lambda s, e: 'port' in s),
             ('port_out', lambda s, e: 'port' in e), ('tile_to_top', lambda s, e: 'tile' in s),
             ('top_to_tile', lambda s, e: 'tile' in e), ('bank_out', lambda s, e: 'bank' in s),
             ('bank_in', lambda s, e: 'bank' in e),
             ('return_bus', lambda s, e: 'return_bus' in s or 'return_bus' in e),
             ('internal', lambda s, e: True)]
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    area_free = 0
    for name, (master, connections) in instances.items():
        if not re.match(r'\\?hold\d+', name):
            continue
        inputs = [net for pin, net in connections.items() if pin not in out_pins[master]]
        outputs = [net for pin, net in connections.items() if pin in out_pins[master]]
        if len(inputs) != 1 or len(outputs) != 1:
            sys.exit('hold_cells: %s (%s) is not a one-input cell' % (name, master))
        s, e = starts(inputs[0]), ends(outputs[0])
        group = next(group for group, rule in rules if rule(s, e))
        counts[group] += 1
        masters[group][re.sub(r'_ASAP7.*', '', master)] += 1
    print('%-12s %6s  %s' % ('class', 'cells', 'cells by master'))
    for group, _ in rules:
        if counts[group]:
            mix = ', '.join('%s %d' % item for item in sorted(masters[group].items()))
            print('%-12s %6d  %s' % (group, counts[group], mix))
    print('%-12s %6d' % ('total', sum(counts.values())))

    # Every instance by kind, from the names that the flow's steps give
    kinds = collections.Counter()
    for name, (master, connections) in instances.items():
        bare = name.lstrip('\\')
        if re.match(r'hold\d+$', bare):
            sort = 'hold cells'
        elif re.match(r'(input|output)\d+$', bare):
            sort = 'port buffers'
        elif re.match(r'(load_slew|rebuffer|split|wire|max_cap|max_length)\d+$', bare):
            sort = 'repair buffers'
        elif master.startswith('ICG'):
            sort = 'clock gates'
        elif re.match(r'(clkbuf_|clone_|clk_root)', bare):
            sort = 'clock buffers'
        elif kind(master) == 'register':
            sort = 'registers'
        elif master == 'dss_tile' or master.startswith('fakeram'):
            sort = 'blocks'
        else:
            sort = 'other cells'
        kinds[sort] += 1
    print()
    print('%-16s %6s' % ('kind', 'cells'))
    for sort in ('registers', 'clock gates', 'clock buffers', 'port buffers', 'repair buffers', 'hold cells',
                 'other cells', 'blocks'):
        print('%-16s %6d' % (sort, kinds[sort]))
    print('%-16s %6d' % ('total', sum(kinds.values())))


if __name__ == '__main__':
    main()
