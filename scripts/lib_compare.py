#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


class LibertyError(Exception):
    pass


def statements(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    buffer = []
    quoted = False
    line = 1
    for char in text:
        if char == '\n':
            line += 1
        if char == '"':
            quoted = not quoted
            buffer.append(char)
        elif quoted:
            buffer.append(char)
        elif char == '{':
            header = ' '.join(''.join(buffer).split())
            if not header:
                raise LibertyError(f'line {line}: a group without a name')
            yield 'open', header
            buffer = []
        elif char == '}':
            if ''.join(buffer).strip():
                raise LibertyError(f'line {line}: text before a closing brace: {"".join(buffer).strip()[:60]}')
            yield 'close', None
            buffer = []
        elif char == ';':
            body = ' '.join(''.join(buffer).split())
            if not body:
                raise LibertyError(f'line {line}: an empty statement')
            yield 'attr', body
            buffer = []
        else:
            buffer.append(char)
    if quoted:
        raise LibertyError('a string is not closed')
    if ''.join(buffer).strip():
        raise LibertyError(f'text after the last statement: {"".join(buffer).strip()[:60]}')


def read_liberty(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise LibertyError(f'{path}: {error}') from error
    values = {}
    stack = []
    counts = [Counter()]
    try:
        for kind, body in statements(text):
            if kind == 'open':
                # the library's own name differs from view to view
                if not stack:
                    body = re.sub(r'^library\s*\(.*\)$', 'library', body)
                counts[-1][body] += 1
                stack.append(f'{body}#{counts[-1][body]}')
                counts.append(Counter())
            elif kind == 'close':
                if not stack:
                    raise LibertyError('a closing brace without a group')
                stack.pop()
                counts.pop()
            else:
                simple = re.fullmatch(r'([A-Za-z_][\w.]*)\s*:\s*(.*)', body)
                complex_ = re.fullmatch(r'([A-Za-z_][\w.]*)\s*\((.*)\)', body)
                if simple:
                    name, value = simple.groups()
                elif complex_:
                    name, value = complex_.groups()
                else:
                    raise LibertyError(f'an attribute that cannot be read: {body[:60]}')
                counts[-1][name] += 1
                key = '/'.join(stack + [f'{name}#{counts[-1][name]}'])
                values[key] = value
    except LibertyError as error:
        raise LibertyError(f'{path}: {error}') from error
    if stack:
        raise LibertyError(f'{path}: group {stack[-1]} is not closed')
    if not values:
        raise LibertyError(f'{path}: no attributes')
    return values


def label(values, key):
    name = key.rsplit('/', 1)[-1].split('#')[0]
    parts = key.split('/')
    for index in range(len(parts) - 1, 0, -1):
        if parts[index].startswith('timing()#'):
            kind = values.get('/'.join(parts[:index + 1] + ['timing_type#1']), 'combinational')
            return f'{name} in {kind} arcs'
    return name


def short(value, width=70):
    return value if len(value) <= width else value[:width - 3] + '...'


def main():
    parser = argparse.ArgumentParser(description='Compare two Liberty files value by value.')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--skip', action='append', default=[],
                        help='attribute names left out of the comparison, such as a comment')
    args = parser.parse_args()
    try:
        first = read_liberty(args.first)
        second = read_liberty(args.second)
    except LibertyError as error:
        print(f'LIB-COMPARE FAIL: {error}')
        return 1

    def kept(key):
        return key.rsplit('/', 1)[-1].split('#')[0] not in args.skip

    only_first = sorted(key for key in first if key not in second and kept(key))
    only_second = sorted(key for key in second if key not in first and kept(key))
    for key in only_first[:20]:
        print(f'only in {args.first}: {key}')
    for key in only_second[:20]:
        print(f'only in {args.second}: {key}')
    differing = [key for key in first if key in second and kept(key) and first[key] != second[key]]
    names = Counter()
    for key in differing:
        names[label(first, key)] += 1
        print(f'differs: {key}\n  {args.first}: {short(first[key])}\n  {args.second}: {short(second[key])}')
    compared = sum(1 for key in first if key in second and kept(key))
    print(f'lib-compare: {compared} values compared, {len(differing)} differ')
    for name, count in sorted(names.items()):
        print(f'lib-compare: {name}: {count} differ')
    # values are compared path by path, so a path in one file alone leaves the report incomplete
    if only_first or only_second:
        print(f'LIB-COMPARE FAIL: the files differ in structure ({len(only_first)} paths only in the first, '
              f'{len(only_second)} only in the second), so their values were not all compared')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
