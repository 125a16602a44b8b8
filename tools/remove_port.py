import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# port list of the first module
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module header')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: no port {" ".join(missing)}')
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# the port's nets stay as wires
for port in ports:
    declaration = rf'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;'
    text, count = re.subn(declaration, rf'\1wire\g<2>{port};', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')

with open(target, 'w') as stream:
    stream.write(text)
