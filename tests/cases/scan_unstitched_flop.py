# ============================================================================
# scan_unstitched_flop.py   Netlist copy with one scan flop unstitched
# ============================================================================

import re
import sys

FLOP = re.compile(r'(SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\()(.*?)(\);)', re.S)

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = [flop for flop in FLOP.finditer(text) if not flop.group(2).lstrip('\\').startswith('spare_')]
if not flops:
    sys.exit(f'{source}: no scan flops')

# The middle flop's SI reads its own QN, as before stitching.
chosen = flops[len(flops) // 2]
pins = chosen.group(3)
own = re.search(r'\.QN\(([^)]*)\)', pins).group(1)
pins = re.sub(r'\.SI\([^)]*\)', f'.SI({own})', pins, count=1)
text = text[:chosen.start(3)] + pins + text[chosen.end(3):]

with open(target, 'w') as handle:
    handle.write(text)
print(f'scan case: SI of {chosen.group(2)} reads its own QN ({own})')
