# Deliberately broken synthesized netlist: one NAND2 becomes a NOR2, so the
# equivalence check against the RTL must find a difference
#   python3 tests/cases/equiv_synth_swap.py NETLIST BROKEN
# The gate is the first NAND2x1, in netlist order, that drives the data pin of
# an APB interface register (u_apb). The APB side answers within a few pclk
# periods of its reset, so the difference shows early. Most of the core is
# reached only after the 256-row init sweep, and changes there (the first
# NAND2x1 of the netlist, in the collector, and one before the sweep's row
# counter) were left undecided by the check within its budget.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

cell_pattern = re.compile(r'^  (\w+) (\\\S+|\w+) +\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')
cells = []
for match in cell_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(3)))
    cells.append((match, {pin: net.strip() for pin, net in pins.items()}))

# Data pins of the APB interface registers
apb_data = {pins['D'] for match, pins in cells if match.group(2).startswith('\\u_apb.') and 'D' in pins}

chosen = None
for match, pins in cells:
    if re.fullmatch(r'NAND2x1_ASAP7_75t_[LRS]+', match.group(1)) and pins.get('Y') in apb_data:
        chosen = match
        break
assert chosen, 'no NAND2x1 before an APB interface register'

nor = chosen.group(1).replace('NAND2x1', 'NOR2x1')
text = text[:chosen.start(1)] + nor + text[chosen.end(1):]
open(target, 'w').write(text)
print(f'{chosen.group(2)} is now a {nor}')
