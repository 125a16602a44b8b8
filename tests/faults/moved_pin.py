# deliberate test bug: the first shape of one signal pin of a copy of the abstract moves one
# track pitch along its edge
import os
import re
import sys
from pathlib import Path

lef = Path(sys.argv[1])
pin = sys.argv[2] if len(sys.argv) > 2 else 'apb_prdata[12]'
text = lef.read_text()

section = re.search(r'^  PIN ' + re.escape(pin) + r'\n.*?^  END ' + re.escape(pin) + r'\s*$', text, re.M | re.S)
if not section:
    sys.exit(f'no pin {pin} in {lef}')
rect = re.search(r'RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)', section.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
pitch = 0.144
if abs(x2 - x1) < abs(y2 - y1):
    moved = f'RECT  {x1 + pitch:.3f} {y1:.3f} {x2 + pitch:.3f} {y2:.3f}'
else:
    moved = f'RECT  {x1:.3f} {y1 + pitch:.3f} {x2:.3f} {y2 + pitch:.3f}'
start = section.start() + rect.start()
text = text[:start] + moved + text[section.start() + rect.end():]

# a new file, so that a hard link to the signed-off abstract is left alone
temporary = lef.with_name(lef.stem + '.fault.lef')
temporary.write_text(text)
os.replace(temporary, lef)
print(f'{pin}: {rect.group(0)} moved to {moved}')
