#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_abstract import LefError, bus_name, edges_of, position, read_abstract

LAYERS = [f'M{level}' for level in range(1, 8)]
WEST_SINGLES = {'pclk', 'presetn', 'rst_n', 'step_sync', 'scan_en', 'test_mode'}

# The model differs from the flat figures by more than this only if its arcs are wrong.
# Sign-off extracts the layout afresh while the views are timed on the flow's SPEF. The
# reference register's late and early arrival, which the flat budgets count from, are read
# from the flat timing by scripts/flat_reference.tcl (--reference): taken as the midpoint
# derated by 5%, they were 8.6 ps off for clk at SS (283.6 and 256.5 ps against 292.2 and
# 247.9 ps), because the slews of each analysis differ too.
TOLERANCE_PS = 10.0

# The model's delay arcs (clock to output, the APB arcs and the clock tree paths) carry no
# on-chip variation, while its setup and hold arcs carry the block's 5%. The top derates the
# block's delay arcs alone, as the integration notes ask, and the model is judged so. The
# model as written is timed too and printed, but not judged.
TOP_DERATE = 0.05

APB_INPUTS = 'apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*'
APB_OUTPUTS = 'apb_prdata* apb_pready apb_pslverr'

# group, clock, input ports, output ports
GROUPS = [
    ('cluster', 'clk', 'cluster*_rx_*', 'cluster*_tx_*'),
    ('link', 'clk', 'link*_rx_*', 'link*_tx_*'),
    ('step_sync', 'clk', 'step_sync', None),
    ('APB', 'pclk', APB_INPUTS, APB_OUTPUTS),
]
ARCS = [(start, end) for start in ('apb_psel', 'apb_penable') for end in ('apb_pready', 'apb_pslverr')]

# corner of each view, the flat corner it is compared with, and the checks it is for
CORNERS = {'slow': ('SS', ['setup', 'hold']), 'fast': ('FF', ['hold'])}

failures = []


def fail(message):
    print(f'FAIL {message}')
    failures.append(message)


def planned_edge(pin):
    base, index = bus_name(pin)
    cluster = re.match(r'cluster(\d\d)_', pin)
    if cluster:
        return 'north' if int(cluster.group(1)) < 6 else 'south'
    link = re.match(r'link(\d\d)_', pin)
    if link:
        return {12: 'west', 13: 'west', 14: 'east', 15: 'east'}.get(int(link.group(1)))
    if base in ('scan_in', 'scan_out') and index is not None:
        return 'west' if index < 8 else 'east'
    if pin == 'clk':
        return 'north'
    if pin.startswith('apb_') or pin in WEST_SINGLES:
        return 'west'
    return None


def check_abstract(path, core):
    try:
        abstract = read_abstract(path)
    except (OSError, LefError) as error:
        fail(f'abstract: {error}')
        return None
    width, height = abstract.width, abstract.height
    print(f'abstract: {abstract.name}, {width} by {height} um, {len(abstract.pins)} pins')

    # layers
    used = {shape[0] for pin in abstract.pins.values() for shape in pin.shapes}
    for layer in sorted(used - set(LAYERS)):
        fail(f'abstract: pin shapes on {layer}')
    for layer in abstract.obstruction_layers:
        if layer not in LAYERS:
            fail(f'abstract: obstruction on {layer}')
    print(f'abstract: pins on {", ".join(sorted(used))}; obstructions on {", ".join(abstract.obstruction_layers)}')

    # signal pins on their edges
    signals = {name: pin for name, pin in abstract.pins.items() if pin.use in ('SIGNAL', 'CLOCK')}
    placed = {}
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name)
        if edge is None:
            fail(f'abstract: {name} is not in the pin plan')
            continue
        layer = 'M5' if edge in ('north', 'south') else 'M4'
        for shape in pin.shapes:
            if shape[0] != layer:
                fail(f'abstract: {name} on {shape[0]}, planned {layer}')
            if edge not in edges_of(shape, width, height):
                found = ', '.join(sorted(edges_of(shape, width, height))) or 'no edge'
                fail(f'abstract: {name} on {found}, planned {edge}')
        placed[name] = [position(shape, edge) for shape in pin.shapes]

    # order along the edges
    core_width, core_height = core
    margin = (width - core_width) / 2
    segment = core_width / 6
    for port in range(12):
        names = [name for name in placed if name.startswith(f'cluster{port:02d}_')]
        if not names:
            fail(f'abstract: no pins of cluster port {port}')
            continue
        low = margin + (port % 6) * segment
        high = low + segment
        spots = [spot for name in names for spot in placed[name]]
        if min(spots) < low - 0.001 or max(spots) > high + 0.001:
            fail(f'abstract: cluster port {port} spans {min(spots):.3f} to {max(spots):.3f} um, '
                 f'outside its segment {low:.3f} to {high:.3f} um')
    if 'clk' in placed and abs(placed['clk'][0] - width / 2) > 0.5:
        fail(f'abstract: clk at {placed["clk"][0]:.3f} um, not at the middle ({width / 2:.3f} um)')
    for upper, lower in ((12, 13), (14, 15)):
        upper_spots = [spot for name in placed if name.startswith(f'link{upper}_') for spot in placed[name]]
        lower_spots = [spot for name in placed if name.startswith(f'link{lower}_') for spot in placed[name]]
        if not upper_spots or not lower_spots:
            fail(f'abstract: pins of link {upper} or {lower} missing')
        elif min(upper_spots) <= max(lower_spots):
            fail(f'abstract: link {upper} is not above link {lower}')

    # supply pins
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = abstract.pins.get(net)
        if pin is None or pin.use != use:
            fail(f'abstract: no {net} pin of use {use}')
            continue
        layers = {shape[0] for shape in pin.shapes}
        if layers != {'M7'}:
            fail(f'abstract: {net} on {", ".join(sorted(layers))}, planned M7 only')
        reached = set().union(*(edges_of(shape, width, height) for shape in pin.shapes))
        for edge in ('north', 'south'):
            if edge not in reached:
                fail(f'abstract: {net} has no pin on the {edge} edge')
        straps = sum(1 for shape in pin.shapes if shape[2] < 0.001 and shape[4] > height - 0.001)
        print(f'abstract: {net} on {", ".join(sorted(layers))}, {straps} straps from edge to edge')
    others = [pin.name for pin in abstract.pins.values() if pin.use not in ('SIGNAL', 'CLOCK', 'POWER', 'GROUND')]
    for name in others:
        fail(f'abstract: pin {name} of unexpected use')
    return abstract


def read_liberty_pins(path):
    text = Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?nts"?\s*\)\s*\{', text)
    if not cell:
        raise ValueError(f'{path}: no cell nts')
    body = text[cell.end():]
    pins = {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body)}
    clocks = {}
    for clock in ('clk', 'pclk'):
        match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{(.*?)\n    \}' % clock, body, re.S)
        clocks[clock] = match.group(1) if match else ''
    return text.splitlines()[0], pins, clocks


def tree_range(block, kind):
    match = re.search(r'timing_type\s*:\s*%s_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"' % kind,
                      block, re.S)
    if not match:
        return None
    values = [float(value) for value in match.group(1).split(',')]
    return min(values), max(values)


def check_liberty(corner, path, abstract):
    try:
        first, pins, clocks = read_liberty_pins(path)
    except (OSError, ValueError) as error:
        fail(f'{corner} liberty: {error}')
        return
    if 'Generated by make views' not in first:
        fail(f'{corner} liberty: first line does not say how it is generated')
    if abstract:
        expected = {name: pin.direction.lower() for name, pin in abstract.pins.items()
                    if pin.use in ('SIGNAL', 'CLOCK')}
        for name in sorted(set(expected) - set(pins)):
            fail(f'{corner} liberty: no pin {name}')
        for name in sorted(set(pins) - set(expected)):
            fail(f'{corner} liberty: pin {name} is not in the abstract')
        for name in sorted(set(pins) & set(expected)):
            if pins[name] != expected[name]:
                fail(f'{corner} liberty: {name} is {pins[name]}, the abstract says {expected[name]}')
    for clock, block in clocks.items():
        if not re.search(r'clock\s*:\s*true', block):
            fail(f'{corner} liberty: {clock} is not a clock pin')
        early, late = tree_range(block, 'min'), tree_range(block, 'max')
        if early is None or late is None:
            fail(f'{corner} liberty: {clock} has no clock tree path arcs')
            continue
        print(f'{corner} liberty: {clock} insertion {early[0]:.1f} to {late[1]:.1f} ps (min and max clock tree path, '
              f'rise, over the slew index)')
    print(f'{corner} liberty: {len(pins)} pins')


def flat_figures(folder):
    path = Path(folder) / 'sta.tsv'
    rows = []
    references = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack':
                if len(fields) < 7:
                    raise ValueError(f'{path}: short slack row: {line.strip()}')
                rows.append((fields[1], float(fields[4]) * 1000, fields[5], fields[6]))
            elif fields[0] == 'reference':
                references[fields[1]] = float(fields[3]) * 1000
    if not rows or set(references) != {'clk', 'pclk'}:
        raise ValueError(f'{path}: no slack rows or no reference arrival of clk and pclk')
    return rows, references


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace('[', r'\[').replace(']', r'\]').replace('*', '.*'), name)
               for pattern in patterns.split())


def flat_ports(rows, side, start=None, end=None):
    found = {}
    for row_side, slack, endpoint, startpoint in rows:
        if row_side != side:
            continue
        if start == 'register':
            if '/' not in startpoint or not matches(endpoint, end):
                continue
            port = endpoint
        elif end == 'register':
            if '/' not in endpoint or not matches(startpoint, start):
                continue
            port = startpoint
        else:
            if not matches(startpoint, start or '*') or not matches(endpoint, end or '*'):
                continue
            port = f'{startpoint}>{endpoint}'
        found[port] = min(slack, found.get(port, slack))
    return found


def write_wrapper(abstract, path):
    buses = {}
    for name, pin in abstract.pins.items():
        if pin.use not in ('SIGNAL', 'CLOCK'):
            continue
        base, index = bus_name(name)
        direction = 'input' if pin.direction == 'INPUT' else 'output'
        entry = buses.setdefault(base, [direction, set()])
        if index is not None:
            entry[1].add(index)
    lines = ['module nts_top (']
    lines.append(',\n'.join(f'  {base}' for base in sorted(buses)))
    lines.append(');')
    for base, (direction, indices) in sorted(buses.items()):
        width = f' [{max(indices)}:{min(indices)}]' if indices else ''
        lines.append(f'  {direction}{width} {base};')
    connections = ',\n'.join(f'    .{base}({base})' for base in sorted(buses))
    lines.append(f'  nts u_nts (\n{connections}\n  );')
    lines.append('endmodule')
    Path(path).write_text('\n'.join(lines) + '\n')


BUDGET = {'cluster': 250, 'link': 320, 'step_sync': 320, 'APB': 4000}


def read_references(path):
    """Late and early reference arrival of each clock, from the arrival at a probe input."""
    references = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 7 or words[0] != 'port' or words[3] != 'late' or words[5] != 'early':
                raise ValueError(f'{path}: unread line: {line.strip()}')
            clock, port = words[1], words[2]
            group = next((group for group, _, inputs, _ in GROUPS if matches(port, inputs)), None)
            if group is None:
                raise ValueError(f'{path}: {port} is in no port group')
            # the probe's arrival is the reference arrival plus the input delay (max, or 0 for min)
            references[clock] = (float(words[4]) - BUDGET[group], float(words[6]))
    if set(references) != {'clk', 'pclk'}:
        raise ValueError(f'{path}: no reference arrival of clk and pclk')
    return references


def write_session(corner, model, kit, wrapper, path, derated, period):
    budget = BUDGET
    lines = [
        f'read_liberty {model}',
        f'read_liberty {kit}',
        f'read_verilog {wrapper}',
        'link_design nts_top',
        'set_cmd_units -time ps -capacitance fF',
        '',
        '# clocks at the block pins',
        f'create_clock -name clk -period {period:g} [get_ports clk]',
        'create_clock -name pclk -period 10000 [get_ports pclk]',
        'set_propagated_clock [all_clocks]',
        'set_clock_uncertainty -setup 25 [all_clocks]',
        'set_clock_uncertainty -hold 10 [all_clocks]',
        'set_case_analysis 0 [get_ports {scan_en test_mode}]',
        '',
        '# the same drive and load as the flat sign-off',
        'set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]',
        'set_load 10 [all_outputs]',
        '',
    ]
    if derated:
        lines += [
            "# the top's on-chip variation on the block's delay arcs; its check arcs carry it already",
            f'set_timing_derate -cell_delay -late {1 + TOP_DERATE} [get_cells u_nts]',
            f'set_timing_derate -cell_delay -early {1 - TOP_DERATE} [get_cells u_nts]',
            '',
        ]
    lines += [
        '# port budgets against the clock pins',
    ]
    for group, clock, inputs, outputs in GROUPS:
        for ports, command in ((inputs, 'set_input_delay'), (outputs, 'set_output_delay')):
            if ports:
                lines.append(f'{command} -clock {clock} -max {budget[group]} [get_ports {{{ports}}}]')
                lines.append(f'{command} -clock {clock} -min 0 [get_ports {{{ports}}}]')
    lines += [
        '',
        'proc worst {side args} {',
        '  set slacks {}',
        '  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {',
        '    lappend slacks [get_property $path slack]',
        '  }',
        '  if {![llength $slacks]} { return none }',
        '  return [tcl::mathfunc::min {*}$slacks]',
        '}',
        '',
        'set block_inputs [get_pins -of_objects [get_cells u_nts] -filter "direction == input"]',
    ]
    for check in CORNERS[corner][1]:
        side = 'max' if check == 'setup' else 'min'
        for group, clock, inputs, outputs in GROUPS:
            lines.append(f'foreach port [get_ports {{{inputs}}}] {{')
            lines.append(f'  puts "model {check} [get_full_name $port] [worst {side} -from $port -to $block_inputs]"')
            lines.append('}')
            if outputs:
                lines.append(f'foreach port [get_ports {{{outputs}}}] {{')
                lines.append(f'  puts "model {check} [get_full_name $port] [worst {side} -from [get_pins u_nts/{clock}] -to $port]"')
                lines.append('}')
        for start, end in ARCS:
            lines.append(f'puts "model {check} {start}>{end} [worst {side} -from [get_ports {start}] -to [get_ports {end}]]"')
    Path(path).write_text('\n'.join(lines) + '\n')


def run_model(name, work, timeout):
    corner = name
    session = work / f'{name}.tcl'
    log = work / f'{name}.log'
    try:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', str(session)], capture_output=True,
                                text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f'{corner} model session: {error}')
        return {}
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f'{corner} model session ended with {result.returncode} (see {log})')
    figures = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == 'model':
            # unread inputs (apb_paddr[1:0]) have no path, and are judged only where the flat reports have one
            if words[3] == 'none':
                continue
            figures[(words[1], words[2])] = float(words[3])
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith('Error')]
    for line in errors:
        fail(f'{corner} model session: {line}')
    return figures


def compare(corner, model, flat_folder, references, table, judged):
    flat_corner, checks = CORNERS[corner]
    try:
        rows, _ = flat_figures(Path(flat_folder) / flat_corner)
    except (OSError, ValueError) as error:
        fail(f'{corner} flat figures: {error}')
        return
    judge = fail if judged else (lambda message: None)
    for check in checks:
        side = 'max' if check == 'setup' else 'min'
        entries = []
        for group, clock, inputs, outputs in GROUPS:
            late, early = references[clock]
            shift = late if check == 'setup' else -early
            directions = [('in', flat_ports(rows, side, start=inputs, end='register'), shift)]
            if outputs:
                directions.append(('out', flat_ports(rows, side, start='register', end=outputs), -shift))
            for direction, flat, offset in directions:
                name = f'{group}_{direction}'
                # Only the ports that the flat reports give a path of this kind for are compared,
                # because those reports keep the worst path of each endpoint alone.
                ports = [port for port in flat if (check, port) in model]
                missing = [port for port in flat if (check, port) not in model]
                for port in missing:
                    judge(f'{corner} {check} {name}: no model figure for {port}')
                if not ports:
                    judge(f'{corner} {check} {name}: no port to compare')
                    continue
                worst_port = min(ports, key=lambda port: model[(check, port)])
                model[(check, name)] = model[(check, worst_port)]
                entries.append((f'{name} ({len(ports)})', min(flat[port] for port in ports), offset, name))
        bounds = {}
        for start, end in ARCS:
            arc = f'{start}>{end}'
            entries.append((arc, flat_ports(rows, side, start=start, end=end).get(arc), 0.0, arc))
            bounds[arc] = min(flat_ports(rows, side, end=end).values(), default=None)
        for name, flat, shift, key in entries:
            figure = model.get((check, key))
            if figure is None:
                judge(f'{corner} {check} {name}: no model figure')
                continue
            if flat is None and bounds.get(key) is not None:
                # The flat reports keep only the worst path of each endpoint, so an arc that is not
                # the worst into its output has only that endpoint's slack as a lower bound.
                bound = bounds[key]
                verdict = 'ok' if figure >= bound - TOLERANCE_PS else 'FAIL'
                if verdict == 'FAIL':
                    judge(f'{corner} {check} {name}: model {figure:.1f} ps, below the flat bound {bound:.1f} ps')
                if not judged:
                    verdict = 'not judged'
                table.append((corner, check, name, figure, None, bound, figure - bound, f'{verdict} (bound)'))
                continue
            if flat is None:
                judge(f'{corner} {check} {name}: no flat figure')
                continue
            expected = flat + shift
            difference = figure - expected
            verdict = 'ok' if abs(difference) <= TOLERANCE_PS else 'FAIL'
            if verdict == 'FAIL':
                judge(f'{corner} {check} {name}: model {figure:.1f} ps, flat {flat:.1f} ps shifted by {shift:.1f} '
                      f'to {expected:.1f} ps, {difference:+.1f} ps apart')
            if not judged:
                verdict = 'not judged'

            table.append((corner, check, name, figure, flat, expected, difference, verdict))


def main():
    parser = argparse.ArgumentParser(description='Reads the hand-off views back as the top would.')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--lib', action='append', required=True, metavar='CORNER=FILE')
    parser.add_argument('--kit-lib', action='append', required=True, metavar='CORNER=FILE',
                        help='Liberty of the driving cell at that corner')
    parser.add_argument('--flat', required=True, help='timing folder of the flat sign-off, one mode')
    parser.add_argument('--reference', action='append', required=True, metavar='CORNER=FILE',
                        help='reference arrivals of the flat timing at that corner (scripts/flat_reference.tcl)')
    parser.add_argument('--core', required=True, help='core size, WIDTHxHEIGHT in um')
    parser.add_argument('--work', required=True)
    parser.add_argument('--clk-period', type=float, default=714, help='functional clk period in ps')
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    libs = dict(item.split('=', 1) for item in args.lib)
    kits = dict(item.split('=', 1) for item in args.kit_lib)
    reference_files = dict(item.split('=', 1) for item in args.reference)
    if set(libs) != set(CORNERS) or set(kits) != set(CORNERS) or set(reference_files) != set(CORNERS):
        parser.error(f'--lib, --kit-lib and --reference need the corners {", ".join(CORNERS)}')
    core = tuple(float(value) for value in args.core.lower().split('x'))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    abstract = check_abstract(args.lef, core)
    tables = {True: [], False: []}
    for corner in CORNERS:
        check_liberty(corner, libs[corner], abstract)
        if abstract is None:
            fail(f'{corner} model: not timed without the abstract')
            continue
        try:
            references = read_references(reference_files[corner])
        except (OSError, ValueError) as error:
            fail(f'{corner} references: {error}')
            continue
        for clock, (late, early) in sorted(references.items()):
            print(f'{corner} flat reference: {clock} late {late:.1f} ps, early {early:.1f} ps')
        write_wrapper(abstract, work / 'nts_top.v')
        for judged in (False, True):
            name = corner if judged else f'{corner}_as_written'
            write_session(corner, Path(libs[corner]).resolve(), Path(kits[corner]).resolve(), work / 'nts_top.v',
                          work / f'{name}.tcl', derated=judged, period=args.clk_period)
            model = run_model(name, work, args.timeout)
            compare(corner, model, args.flat, references, tables[judged], judged)

    for judged, title in ((False, 'the model as written, not judged'),
                          (True, f"the model with the top's {TOP_DERATE:.0%} derate on its delay arcs, judged")):
        print()
        print(title)
        print(f'{"view":6} {"check":6} {"paths":26} {"model":>9} {"flat":>9} {"shifted":>9} {"apart":>7}')
        for corner, check, name, figure, flat, expected, difference, verdict in tables[judged]:
            flat_text = f'{"-":>9}' if flat is None else f'{flat:9.1f}'
            print(f'{corner:6} {check:6} {name:26} {figure:9.1f} {flat_text} {expected:9.1f} {difference:+7.1f}  '
                  f'{verdict}')
    print(f'slacks in ps; tolerance {TOLERANCE_PS:.0f} ps')

    if failures:
        print(f'READ-VIEWS FAIL: {len(failures)} problems')
        return 1
    print('READ-VIEWS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
