# ============================================================================
# cell_models.py   Verilog models of the netlists' cells from Liberty
# ============================================================================

import argparse
import re
import sys

import liberty

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)', re.M)

# Storage updates after the clock by this much (ns). The clock trees are
# zero-delay, so without it a flop behind a deeper branch would take the
# value that its neighbour loaded at the same edge.
CLOCK_TO_Q = '0.01'


def used_cells(paths):
    used = set()
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        used.update(match.group(1) for match in INSTANCE.finditer(text))
    used -= {'module', 'input', 'output', 'inout', 'wire', 'assign'}
    return used - defined


def header(cell):
    pins = [pin for pin in cell.pin_order if cell.pins[pin].get('direction') in ('input', 'output')]
    lines = [f'module {cell.name} ({", ".join(pins)});']
    for pin in pins:
        lines.append(f'  {cell.pins[pin]["direction"]} {pin};')
    return lines


def output_function(cell, pin):
    text = cell.pins[pin].get('function') or cell.pins[pin].get('state_function')
    if text is None:
        raise ValueError(f'{cell.name}: output {pin} has no function')
    return liberty.to_verilog(liberty.parse_function(text))


def combinational(cell):
    lines = header(cell)
    for pin in cell.outputs():
        lines.append(f'  assign {pin} = {output_function(cell, pin)};')
    return lines


# Latch open while the clock is low, test enable ahead of the latch
def clock_gate(cell):
    if cell.clock_gate != 'latch_posedge_precontrol':
        raise ValueError(f'{cell.name}: clock gate kind {cell.clock_gate} has no model')
    role = {}
    for pin, attributes in cell.pins.items():
        for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if attributes.get(key) == 'true':
                role[key] = pin
    clock = role['clock_gate_clock_pin']
    enable = role['clock_gate_enable_pin']
    test = role.get('clock_gate_test_pin')
    opened = f'{enable} | {test}' if test else enable
    lines = header(cell)
    lines += [
        '  reg enable_latched;',
        f'  always @({clock} or {enable}{" or " + test if test else ""})',
        f'    if (!{clock})',
        f'      enable_latched <= {opened};',
        f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latched;',
    ]
    return lines


def flip_flop(cell):
    storage = cell.storage
    first, second = storage['variables']
    level = {'L': "1'b0", 'H': "1'b1", 'N': first, 'T': first, 'X': "1'bx"}
    lines = header(cell)
    lines += [
        f'  reg {first};',
        f'  wire clocked = {liberty.to_verilog(liberty.parse_function(storage["clocked_on"]))};',
        f'  wire next = {liberty.to_verilog(liberty.parse_function(storage["next_state"]))};',
    ]
    events = ['posedge clocked']
    clear = storage.get('clear')
    preset = storage.get('preset')
    if clear:
        lines.append(f'  wire clear = {liberty.to_verilog(liberty.parse_function(clear))};')
        events.append('posedge clear')
    if preset:
        lines.append(f'  wire preset = {liberty.to_verilog(liberty.parse_function(preset))};')
        events.append('posedge preset')
    lines.append(f'  always @({" or ".join(events)})')
    if clear and preset:
        both = level[storage.get('clear_preset_var1', 'X')]
        lines.append(f'    if (clear && preset) {first} <= #{CLOCK_TO_Q} {both};')
        lines.append(f'    else if (clear) {first} <= #{CLOCK_TO_Q} 1\'b0;')
        lines.append(f'    else if (preset) {first} <= #{CLOCK_TO_Q} 1\'b1;')
        lines.append(f'    else {first} <= #{CLOCK_TO_Q} next;')
        second_both = level[storage.get('clear_preset_var2', 'X')].replace(first, f'~{first}')
        lines.append(f'  wire {second} = (clear && preset) ? {second_both} : ~{first};')
    elif clear or preset:
        name, value = ('clear', "1'b0") if clear else ('preset', "1'b1")
        lines.append(f'    if ({name}) {first} <= #{CLOCK_TO_Q} {value};')
        lines.append(f'    else {first} <= #{CLOCK_TO_Q} next;')
        lines.append(f'  wire {second} = ~{first};')
    else:
        lines.append(f'    {first} <= #{CLOCK_TO_Q} next;')
        lines.append(f'  wire {second} = ~{first};')
    for pin in cell.outputs():
        lines.append(f'  assign {pin} = {output_function(cell, pin)};')
    return lines


def latch(cell):
    storage = cell.storage
    first, second = storage['variables']
    lines = header(cell)
    lines += [
        f'  reg {first};',
        f'  wire enabled = {liberty.to_verilog(liberty.parse_function(storage["enable"]))};',
        f'  wire data = {liberty.to_verilog(liberty.parse_function(storage["data_in"]))};',
        f'  always @(enabled or data)',
        f'    if (enabled) {first} <= #{CLOCK_TO_Q} data;',
        f'  wire {second} = ~{first};',
    ]
    for pin in cell.outputs():
        lines.append(f'  assign {pin} = {output_function(cell, pin)};')
    return lines


def model(cell):
    if cell.clock_gate:
        lines = clock_gate(cell)
    elif cell.storage and cell.storage['kind'] == 'ff':
        lines = flip_flop(cell)
    elif cell.storage:
        lines = latch(cell)
    else:
        lines = combinational(cell)
    return '\n'.join(lines + ['endmodule', ''])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--elsewhere', nargs='*', default=[], help='cells that other model files define')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    used = used_cells(arguments.netlist)
    cells = liberty.read_cells(arguments.liberty, used)
    missing = sorted(used - set(cells) - set(arguments.elsewhere))
    if missing:
        print(f'cell models: no Liberty function for {", ".join(missing)}', file=sys.stderr)
        return 1

    text = ['`timescale 1ns/1ps', '']
    for name in sorted(used & set(cells)):
        if name in arguments.elsewhere:
            continue
        text.append(model(cells[name]))
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'cell models: {len(used & set(cells))} cells written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
