import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)


@dataclass
class Abstract:
    name: str
    width: float
    height: float
    pins: dict
    obstruction_layers: list


class LefError(Exception):
    pass


def read_shapes(lines):
    shapes = []
    layer = None
    for line in lines:
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None:
                raise LefError(f'RECT before any LAYER: {line.strip()}')
            numbers = [word for word in words[1:] if word != 'MASK']
            try:
                x1, y1, x2, y2 = (float(value) for value in numbers[-4:])
            except ValueError:
                raise LefError(f'unreadable RECT: {line.strip()}')
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ('POLYGON', 'PATH', 'VIA'):
            raise LefError(f'{words[0]} shapes are not read: {line.strip()}')
    return shapes


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()

    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.M | re.S)
    if not macro:
        raise LefError(f'{path}: no MACRO section')
    name, body = macro.group(1), macro.group(2)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        raise LefError(f'{path}: MACRO {name} has no SIZE')

    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\s*$', body, re.M | re.S):
        pin_name, pin_body = match.group(1), match.group(2)
        direction = re.search(r'DIRECTION (\w+)', pin_body)
        use = re.search(r'USE (\w+)', pin_body)
        if not direction or not use:
            raise LefError(f'{path}: pin {pin_name} has no DIRECTION or USE')
        ports = re.findall(r'^\s*PORT\s*\n(.*?)^\s*END\s*$', pin_body, re.M | re.S)
        shapes = [shape for port in ports for shape in read_shapes(port.splitlines())]
        if not shapes:
            raise LefError(f'{path}: pin {pin_name} has no shape')
        pins[pin_name] = Pin(pin_name, direction.group(1), use.group(1), shapes)
    if len(pins) != len(re.findall(r'^  PIN ', body, re.M)):
        raise LefError(f'{path}: some PIN sections could not be read')

    obstructions = re.search(r'^  OBS\s*\n(.*?)^  END\s*$', body, re.M | re.S)
    obstruction_layers = []
    if obstructions:
        read_shapes(obstructions.group(1).splitlines())
        obstruction_layers = sorted(set(re.findall(r'^\s*LAYER (\S+)', obstructions.group(1), re.M)))

    return Abstract(name, float(size.group(1)), float(size.group(2)), pins, obstruction_layers)


def edges_of(shape, width, height, tolerance=0.001):
    _, x1, y1, x2, y2 = shape
    found = set()
    if abs(x1) < tolerance:
        found.add('west')
    if abs(x2 - width) < tolerance:
        found.add('east')
    if abs(y1) < tolerance:
        found.add('south')
    if abs(y2 - height) < tolerance:
        found.add('north')
    return found


def position(shape, edge):
    _, x1, y1, x2, y2 = shape
    if edge in ('north', 'south'):
        return (x1 + x2) / 2
    return (y1 + y2) / 2


def bus_name(pin):
    match = re.fullmatch(r'(.+)\[(\d+)\]', pin)
    if match:
        return match.group(1), int(match.group(2))
    return pin, None
