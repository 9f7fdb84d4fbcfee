# ============================================================================
# scan_spare_in_use.py   Netlist copy with one spare flop put to use
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flop = re.search(r'SDFHx1_ASAP7_75t_\w+\s+(spare_c00_sdfh_0)\s*\((.*?)\);', text, re.S)
inverter = re.search(r'INVx1_ASAP7_75t_\w+\s+(spare_c00_inv_0)\s*\((.*?)\);', text, re.S)
if not flop or not inverter:
    sys.exit(f'{source}: no spare_c00_sdfh_0 or spare_c00_inv_0')

# The spare inverter now reads the spare flop, as after an ECO that left the
# flop off the chains.
net = 'spare_case_used'
flop_pins = re.sub(r'\s*\.QN\([^)]*\),?', '', flop.group(2)).rstrip().rstrip(',')
flop_pins = f'{flop_pins},\n    .QN({net})'
inverter_pins = re.sub(r'\.A\([^)]*\)', f'.A({net})', inverter.group(2), count=1)
edits = sorted([(flop.start(2), flop.end(2), flop_pins), (inverter.start(2), inverter.end(2), inverter_pins)],
               reverse=True)
for start, end, replacement in edits:
    text = text[:start] + replacement + text[end:]
text = re.sub(r'(module\s+dss_tile\b[^;]*;)', rf'\1\n  wire {net};', text, count=1)

with open(target, 'w') as handle:
    handle.write(text)
print(f'scan case: spare_c00_inv_0 reads spare_c00_sdfh_0 on {net}')
