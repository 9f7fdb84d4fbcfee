# ============================================================================
# chains.py   Scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatch

import liberty
import netlist


class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.segments = []
        self.flops = []
        self.inverted = 0
        self.clocks = set()
        self.problems = []

    def length(self):
        return sum(segment[-1] for segment in self.segments)

    def own(self):
        return sum(segment[-1] for segment in self.segments if segment[0] == 'own')


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
class Roles:
    def __init__(self, cells):
        self.cells = cells
        self.repeaters = {}
        self.scan_flops = {}
        self.clock_gates = {}
        self.clock_pins = {}
        for name, cell in cells.items():
            outputs = cell.outputs()
            if cell.clock_gate:
                for pin, attributes in cell.pins.items():
                    if attributes.get('clock_gate_clock_pin') == 'true':
                        clock = pin
                    if attributes.get('clock_gate_out_pin') == 'true':
                        out = pin
                self.clock_gates[name] = (out, clock)
            elif cell.storage and cell.storage['kind'] == 'ff':
                tree = liberty.parse_function(cell.storage['clocked_on'])
                falling = tree[0] == 'not'
                while tree[0] == 'not':
                    tree = tree[1]
                self.clock_pins[name] = (tree[1], falling)
                if 'SI' in cell.pins and 'SE' in cell.pins:
                    self.scan_flops[name] = self.scan_polarity(cell)
            elif len(outputs) == 1 and not cell.storage:
                text = cell.pins[outputs[0]].get('function', '')
                tree = liberty.parse_function(text) if text else None
                inverted = 0
                while tree and tree[0] == 'not':
                    tree = tree[1]
                    inverted ^= 1
                if tree and tree[0] == 'name' and tree[1] in cell.pins:
                    self.repeaters[name] = (outputs[0], tree[1], inverted)

    # For each output, whether it shows SI inverted after a shift edge
    @staticmethod
    def scan_polarity(cell):
        first, second = cell.storage['variables']
        following = liberty.parse_function(cell.storage['next_state'])
        polarity = {}
        for pin in cell.outputs():
            function = liberty.parse_function(cell.pins[pin]['function'])
            seen = set()
            for shift_in in (0, 1):
                for data in (0, 1):
                    values = {name: 0 for name in liberty.names_in(following)}
                    values.update({'SE': 1, 'SI': shift_in, 'D': data})
                    stored = liberty.evaluate(following, values)
                    shown = liberty.evaluate(function, {first: stored, second: 1 - stored})
                    seen.add((shift_in, shown ^ shift_in))
            inversions = {inverted for _, inverted in seen}
            if len(inversions) == 1:
                polarity[pin] = inversions.pop()
        return polarity


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, module, modules, roles, traced):
        self.module = module
        self.modules = modules
        self.roles = roles
        self.traced = traced
        self.driver = {}
        self.clock_cache = {}

        for port, direction in module.direction.items():
            if direction == 'input':
                for bit in module.port_bits(port):
                    self.driver[bit] = ('port', port)
        for left, right in module.assigns:
            self.driver[left] = ('assign', right)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if self.is_output(instance.cell, pin):
                        self.driver[bit] = ('instance', instance, pin, position)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == 'output'
        library_cell = self.roles.cells.get(cell)
        return bool(library_cell and library_cell.pins.get(pin, {}).get('direction') == 'output')

    def sub_bit(self, instance, pin, position):
        return self.modules[instance.cell].port_bits(pin)[position]

    def parent_bit(self, instance, pin, index):
        bits = self.modules[instance.cell].port_bits(pin)
        return instance.pins[pin][bits.index((pin, index))]

    def name(self, bit):
        return bit[0] if bit[1] is None else f'{bit[0]}[{bit[1]}]'

    def clock_of(self, bit):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        path = []
        inverted = 0
        root = None
        while root is None:
            if bit in self.clock_cache:
                found, more = self.clock_cache[bit]
                root = found
                inverted ^= more
                break
            path.append((bit, inverted))
            entry = self.driver.get(bit)
            if entry is None:
                root = f'undriven {self.name(bit)}'
            elif entry[0] == 'port':
                root = self.name(bit)
            elif entry[0] == 'assign':
                bit = entry[1]
            else:
                instance, pin = entry[1], entry[2]
                cell = instance.cell
                if cell in self.roles.repeaters:
                    _, source, flip = self.roles.repeaters[cell]
                    inverted ^= flip
                    bit = instance.pins[source][0]
                elif cell in self.roles.clock_gates:
                    bit = instance.pins[self.roles.clock_gates[cell][1]][0]
                else:
                    root = f'{cell} {instance.name}'
            if len(path) > 10000:
                root = 'a loop'
        for step, before in path:
            self.clock_cache[step] = (root, inverted ^ before)
        return self.clock_cache[path[0][0]] if path else (root, inverted)

    def trace(self, index):
        chain = Chain(index)
        out_bit = ('scan_out', index)
        reversed_segments = []
        own = 0
        seen = set()
        bit = out_bit

        while True:
            if bit in seen:
                chain.problems.append(f'loop at {self.name(bit)}')
                break
            seen.add(bit)
            entry = self.driver.get(bit)
            if entry is None:
                what = 'a constant' if bit[0].startswith('const:') else f'nothing ({self.name(bit)})'
                chain.problems.append(f'driven by {what}')
                break
            if entry[0] == 'port':
                chain.source = bit
                break
            if entry[0] == 'assign':
                bit = entry[1]
                continue

            instance, pin, position = entry[1], entry[2], entry[3]
            cell = instance.cell
            if cell in self.roles.repeaters:
                _, source, flip = self.roles.repeaters[cell]
                chain.inverted ^= flip
                bit = instance.pins[source][0]
            elif cell in self.roles.scan_flops and pin in self.roles.scan_flops[cell]:
                chain.inverted ^= self.roles.scan_flops[cell][pin]
                chain.flops.append(instance.name)
                own += 1
                clock_pin, falling = self.roles.clock_pins[cell]
                root, flip = self.clock_of(instance.pins[clock_pin][0])
                chain.clocks.add((root, 'falling' if falling ^ flip else 'rising'))
                bit = instance.pins['SI'][0]
            elif cell in self.modules:
                sub_port, sub_index = self.sub_bit(instance, pin, position)
                inner = self.traced[cell].get(sub_index) if sub_port == 'scan_out' else None
                if inner is None or inner.problems or inner.source is None:
                    chain.problems.append(f'{instance.name}.{pin} is no whole chain')
                    break
                if own:
                    reversed_segments.append(('own', own))
                    own = 0
                reversed_segments.append(('sub', instance.name, sub_index, inner.length()))
                chain.inverted ^= inner.inverted
                for root, edge in inner.clocks:
                    if root in self.modules[cell].direction:
                        root, flip = self.clock_of(self.parent_bit(instance, root, None))
                        if flip:
                            edge = 'falling' if edge == 'rising' else 'rising'
                    chain.clocks.add((f'{instance.name}/{root}' if ' ' in root else root, edge))
                bit = self.parent_bit(instance, inner.source[0], inner.source[1])
            else:
                chain.problems.append(f'{self.name(bit)} driven by {cell} {instance.name}.{pin}')
                break

        if own:
            reversed_segments.append(('own', own))
        chain.segments = list(reversed(reversed_segments))
        chain.flops.reverse()
        if chain.source is not None and chain.source != ('scan_in', index):
            chain.problems.append(f'starts at {self.name(chain.source)}, not scan_in[{index}]')
        if len(chain.clocks) > 1:
            chain.problems.append('clocks ' + ', '.join(f'{root} {edge}' for root, edge in sorted(chain.clocks)))
        return chain


# ----------------------------------------------------------------------------
# Checks of a level
# ----------------------------------------------------------------------------
def instance_order(name):
    numbers = re.findall(r'\d+', name)
    return (re.sub(r'\d+', '', name), [int(number) for number in numbers])


def check_level(level, chains, spare_pattern=None):
    problems = []
    notes = []
    module = level.module
    scan_flops = [instance for instance in module.instances if instance.cell in level.roles.scan_flops]
    on_chains = Counter(flop for chain in chains.values() for flop in chain.flops)
    left = [flop.name for flop in scan_flops if flop.name not in on_chains]

    # Spare flops stay off the chains while nothing reads them. One that an
    # ECO has put to use must join a chain like any other flop.
    if spare_pattern:
        spares = [flop for flop in scan_flops if flop.name not in on_chains and fnmatch(flop.name, spare_pattern)]
        if spares:
            loads = Counter()
            outputs = {bit for flop in spares for bit in flop.pins.get('QN', [])}
            for other in module.instances:
                for pin, pin_bits in other.pins.items():
                    if level.is_output(other.cell, pin):
                        continue
                    loads.update(bit for bit in pin_bits if bit in outputs)
            for port, direction in module.direction.items():
                if direction == 'output':
                    loads.update(bit for bit in module.port_bits(port) if bit in outputs)
            for left_bit, right_bit in module.assigns:
                if right_bit in outputs:
                    loads[right_bit] += 1
            used = [flop.name for flop in spares if any(loads[bit] for bit in flop.pins.get('QN', []))]
            if used:
                problems.append(f'{len(used)} spare flops in use on no chain, first {used[0]}')
            parked = [flop.name for flop in spares if flop.name not in used]
            left = [name for name in left if name not in parked]
            notes.append(f'{len(parked)} spare flops ({spare_pattern}) off the chains, outputs open')
    if left:
        problems.append(f'{len(left)} scan flops on no chain, first {left[0]}')
    twice = [flop for flop, count in on_chains.items() if count > 1]
    if twice:
        problems.append(f'{len(twice)} scan flops on two chains, first {twice[0]}')

    # Each clock's own flops are cut into pieces of equal length.
    by_clock = defaultdict(list)
    for chain in chains.values():
        if not chain.problems and chain.clocks:
            by_clock[min(chain.clocks)].append(chain)
    for clock, group in by_clock.items():
        shortest = min(chain.own() for chain in group)
        for chain in group:
            if chain.own() > shortest + 1:
                chain.problems.append(f'{chain.own()} own flops, others of {clock[0]} from {shortest}')

    # Block chains are taken in order, the same number on each chain that
    # takes any.
    blocks = [instance for instance in module.instances if instance.cell in level.modules]
    if blocks:
        expected = []
        for instance in sorted(blocks, key=lambda instance: instance_order(instance.name)):
            for index in sorted(level.traced[instance.cell]):
                expected.append((instance.name, index))
        takers = [chain for chain in chains.values() if any(segment[0] == 'sub' for segment in chain.segments)]
        share = len(expected) // max(1, len(takers))
        position = 0
        for chain in sorted(chains.values(), key=lambda chain: chain.index):
            taken = [(segment[1], segment[2]) for segment in chain.segments if segment[0] == 'sub']
            if not taken:
                continue
            wanted = expected[position:position + share]
            position += share
            if taken != wanted:
                chain.problems.append('block chains ' + ', '.join(f'{name}:{index}' for name, index in taken)
                                      + ' in place of ' + ', '.join(f'{name}:{index}' for name, index in wanted))
        used = Counter((segment[1], segment[2]) for chain in chains.values()
                       for segment in chain.segments if segment[0] == 'sub')
        unused = [key for key in expected if key not in used]
        if unused:
            problems.append(f'{len(unused)} block chains on no chain, first {unused[0][0]}:{unused[0][1]}')
    return problems, notes


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def report(top, chains, problems, notes=()):
    lines = [f'{"chain":<6} {"clock":<14} {"length":>7} {"blocks":>7} {"own":>6} {"inverted":>9}  trace']
    for index in sorted(chains):
        chain = chains[index]
        clock = ' '.join(sorted({root for root, _ in chain.clocks})) or '-'
        blocks = chain.length() - chain.own()
        state = 'whole' if not chain.problems else 'FAIL ' + '; '.join(chain.problems)
        lines.append(f'{index:<6} {clock:<14} {chain.length():>7} {blocks:>7} {chain.own():>6} '
                     f'{"yes" if chain.inverted else "no":>9}  {state}')
    for note in notes:
        lines.append(f'NOTE {top}: {note}')
    for problem in problems:
        lines.append(f'FAIL {top}: {problem}')
    return '\n'.join(lines) + '\n'


def package_text(chains, problems):
    indices = sorted(chains)
    whole_lengths = [chains[index].length() for index in indices if not chains[index].problems]
    fallback = max(whole_lengths) if whole_lengths else 1
    lengths = [chains[index].length() if not chains[index].problems else max(fallback, 1) for index in indices]
    lines = [
        '// Chains traced from the netlist under test',
        'package scan_chains;',
        f'  localparam int CHAINS = {len(indices)};',
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chains[index].inverted) for index in indices)}}};",
        f"  localparam bit WHOLE [CHAINS] = '{{{', '.join('0' if chains[index].problems else '1' for index in indices)}}};",
        f'  localparam bit LEVEL_WHOLE = {0 if problems else 1};',
        'endpackage',
    ]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--package', required=True)
    parser.add_argument('--spares', help='name pattern of spare flops, which may stay off the chains unread')
    arguments = parser.parse_args()

    modules = netlist.read_modules(arguments.netlist)
    if arguments.top not in modules:
        print(f'chains: no module {arguments.top} in the netlists', file=sys.stderr)
        return 1
    used = {instance.cell for module in modules.values() for instance in module.instances}
    roles = Roles(liberty.read_cells(arguments.liberty, used))

    # Blocks first, so the top can step through their chains
    order = []

    def visit(name):
        if name in order:
            return
        for instance in modules[name].instances:
            if instance.cell in modules:
                visit(instance.cell)
        order.append(name)
    visit(arguments.top)

    traced = {}
    text = []
    all_problems = []
    for name in order:
        module = modules[name]
        width = len(module.port_bits('scan_out')) if 'scan_out' in module.direction else 0
        if not width:
            print(f'chains: {name} has no scan_out port', file=sys.stderr)
            return 1
        level = Level(module, modules, roles, traced)
        chains = {index: level.trace(index) for index in range(width)}
        traced[name] = chains
        problems, notes = check_level(level, chains, arguments.spares)
        all_problems.extend(problems)
        text.append(f'{name}\n' + report(name, chains, problems, notes))

    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(text))
    print('\n'.join(text), end='')
    with open(arguments.package, 'w') as handle:
        handle.write(package_text(traced[arguments.top], all_problems))
    return 0


if __name__ == '__main__':
    sys.exit(main())
