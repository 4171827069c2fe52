# Timing views against flat timing

import argparse
import os
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
CLOSE = re.compile(r'^\}\s*;?$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.+?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
CORNERS = {'slow': (1.08, 125.0), 'typ': (1.2, 25.0), 'fast': (1.32, -40.0)}
MODES = ('func', 'shift')
OPTIMISM_LIMIT = 0.020
PESSIMISM_LIMIT = 0.100

# The partition's views are written with the latest edge of the input budget for setup and the earliest for hold,
# and the top may deliver any edge between them. The partition's first stage spends up to 0.175 ns more at the
# latest edge than at an ideal one at the slow corner (P10's database), so the hierarchical model may be pessimistic
# by up to that much where the top's edge is sharp.
HIERARCHICAL_PESSIMISM_LIMIT = 0.200
TIME_UNITS = {'1ns': 1.0, '100ps': 0.1, '10ps': 0.01, '1ps': 0.001}
CLOCK_TREE = ('min_clock_tree_path', 'max_clock_tree_path')

PORT_GROUPS = (
    ('sensor<n>_*', lambda pin, kind: re.match(r'sensor\d+_', pin)),
    ('merged<n>_*', lambda pin, kind: re.match(r'merged\d+_', pin)),
    ('reg_* register port', lambda pin, kind: pin.startswith('reg_') and pin not in ('reg_rst_n', 'reg_clk')),
    ('scan_in, scan_out', lambda pin, kind: re.match(r'scan_(in|out)\[', pin)),
    ('scan_en, test_mode', lambda pin, kind: pin in ('scan_en', 'test_mode')),
    ('rst_n, reg_rst_n', lambda pin, kind: pin in ('rst_n', 'reg_rst_n')),
    ('clock tree paths', lambda pin, kind: kind in CLOCK_TREE),
)


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.simple = {}
        self.complex = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def logical_lines(path):
    with open(path) as file:
        pending = ''
        start = 0
        for number, raw in enumerate(file, 1):
            line = re.sub(r'/\*.*?\*/', '', raw).strip()
            if '/*' in line or '*/' in line:
                raise InputError(f'{path}:{number}: comment across lines, which this reader does not take')
            if not pending:
                start = number
            if line.endswith('\\'):
                pending += line[:-1] + ' '
                continue
            line = pending + line
            pending = ''
            if line:
                yield start, line
        if pending:
            raise InputError(f'{path}:{start}: continued line at the end of the file')


def parse(path):
    root = Group('file', '', 0)
    stack = [root]
    for number, line in logical_lines(path):
        if match := GROUP.match(line):
            group = Group(match.group(1), unquote(match.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise InputError(f'{path}:{number}: closing brace outside any group')
            stack.pop()
        elif match := COMPLEX.match(line):
            stack[-1].complex[match.group(1)] = match.group(2)
        elif match := SIMPLE.match(line):
            stack[-1].simple[match.group(1)] = unquote(match.group(2))
        else:
            raise InputError(f'{path}:{number}: cannot parse "{line}"')
    if len(stack) > 1:
        open_group = stack[-1]
        raise InputError(f'{path}: ends inside {open_group.kind} "{open_group.name}" opened at line {open_group.line}')
    libraries = root.groups('library')
    if len(libraries) != 1 or len(root.children) != 1:
        raise InputError(f'{path}: expected one library group, found {len(libraries)} among {len(root.children)} groups')
    return libraries[0]


def numbers(path, table, text):
    strings = re.findall(r'"([^"]*)"', text)
    if not strings or re.sub(r'"[^"]*"|[\s,]', '', text):
        raise InputError(f'{path}:{table.line}: {table.kind} has unquoted values "{text}"')
    try:
        return [float(value) for string in strings for value in string.split(',')]
    except ValueError:
        raise InputError(f'{path}:{table.line}: {table.kind} has a value that is not a number: "{text}"') from None


def pins_of(cell):
    for pin in cell.groups('pin'):
        yield pin
    for bus in cell.groups('bus'):
        yield from bus.groups('pin')


def read_arcs(path):
    library = parse(path)
    unit = library.simple.get('time_unit')
    if unit not in TIME_UNITS:
        raise InputError(f'{path}: time_unit "{unit}" is none of {", ".join(TIME_UNITS)}')
    scale = TIME_UNITS[unit]
    cells = library.groups('cell')
    if len(cells) != 1:
        raise InputError(f'{path}: expected one cell, found {len(cells)}')
    cell = cells[0]

    # Collect each table of each timing group
    arcs = {}
    for pin in pins_of(cell):
        for timing in pin.groups('timing'):
            kind = timing.simple.get('timing_type', 'combinational')
            related = timing.simple.get('related_pin', pin.name if kind in CLOCK_TREE else None)
            if related is None:
                raise InputError(f'{path}:{timing.line}: {kind} timing group of {pin.name} without related_pin')
            for table in timing.children:
                if table.kind not in TABLES:
                    raise InputError(f'{path}:{table.line}: unknown table {table.kind} in a timing group of {pin.name}')
                if 'values' not in table.complex:
                    raise InputError(f'{path}:{table.line}: {table.kind} of {pin.name} without values')
                key = (pin.name, related, kind, table.kind)
                if key in arcs:
                    raise InputError(f'{path}:{table.line}: {" ".join(key)} given twice')
                values = [value * scale for value in numbers(path, table, table.complex['values'])]
                index = [table.complex[name].replace(' ', '') for name in sorted(table.complex) if name.startswith('index_')]
                arcs[key] = (values, index, table.line)
    if not arcs:
        raise InputError(f'{path}: cell {cell.name} has no timing arcs')
    try:
        corner = (float(library.simple['nom_voltage']), float(library.simple['nom_temperature']))
    except (KeyError, ValueError):
        raise InputError(f'{path}: no nom_voltage and nom_temperature') from None
    return cell.name, corner, arcs


def port_group(pin, kind):
    for name, test in PORT_GROUPS:
        if test(pin, kind):
            return name
    return 'other ports'


def ns(value):
    text = f'{value:.3f}'
    return '0.000' if text == '-0.000' else text


def smaller_is_optimistic(kind, table, corner):
    if table.endswith('_constraint'):
        return True
    if kind == 'min_clock_tree_path':
        return corner == 'fast'
    return corner != 'fast'


def session_note(path):
    log = os.path.splitext(path)[0] + '.log'
    if not os.path.isfile(log):
        return f', and its session left no log {log}'
    with open(log, errors='replace') as file:
        said = [line.strip() for line in file if line.startswith('compare_views:')]
    return f', and its session ended with "{said[-1]}"' if said else f', and its session log {log} says nothing'


def load(path, cell_name, corner):
    if not os.path.isfile(path):
        raise InputError(f'{path} does not exist')
    print(f'compare_views: reading {path}', flush=True)
    cell, (voltage, temperature), arcs = read_arcs(path)
    if cell != cell_name:
        raise InputError(f'{path}: cell {cell}, expected {cell_name}')
    expected_voltage, expected_temperature = CORNERS[corner]
    if abs(voltage - expected_voltage) > 1e-6 or abs(temperature - expected_temperature) > 1e-6:
        raise InputError(f'{path}: written at {voltage:g} V and {temperature:g} C, while {corner} is '
                         f'{expected_voltage:g} V and {expected_temperature:g} C')
    return arcs


def read_latency(path):
    if not os.path.isfile(path):
        raise InputError(f'{path} does not exist')
    reports = []
    clock = edge = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.rstrip('\n')
            where = f'{path}:{number}'
            if not line.strip() or re.match(r'^-+$', line) or re.match(r'^\s+min\s+max$', line):
                continue
            try:
                if match := re.match(r'^Clock (\S+)$', line):
                    clock, edge = match.group(1), None
                    if not reports or clock in reports[-1]:
                        reports.append({})
                    reports[-1][clock] = {}
                elif match := re.match(r'^(rise|fall) -> (rise|fall)$', line):
                    if clock is None:
                        raise InputError(f'{where}: "{line}" outside a clock')
                    if match.group(1) != match.group(2):
                        raise InputError(f'{where}: "{line}" is an inverted clock, which the model\'s clock tree paths '
                                         f'do not tell apart')
                    edge = match.group(1)
                    reports[-1][clock][edge] = {'internal': (0.0, 0.0), 'pins': [None, None], 'network': [None, None]}
                elif edge is None:
                    raise InputError(f'{where}: cannot parse "{line}"')
                elif match := re.match(r'^\s*(\S+)\s+(\S+) source latency$', line):
                    reports[-1][clock][edge]['source'] = (float(match.group(1)), float(match.group(2)))
                elif match := re.match(r'^\s*(\S+) {9}network latency (\S+)$', line):
                    reports[-1][clock][edge]['network'][0] = float(match.group(1))
                    reports[-1][clock][edge]['pins'][0] = match.group(2)
                elif match := re.match(r'^ {8}(\S+) network latency (\S+)$', line):
                    reports[-1][clock][edge]['network'][1] = float(match.group(1))
                    reports[-1][clock][edge]['pins'][1] = match.group(2)
                elif match := re.match(r'^\s*(\S+)\s+(\S+) (internal clock latency|liberty clock tree delay)$', line):
                    reports[-1][clock][edge]['internal'] = (float(match.group(1)), float(match.group(2)))
                elif match := re.match(r'^\s*(\S+)\s+(\S+) latency$', line):
                    reports[-1][clock][edge]['latency'] = (float(match.group(1)), float(match.group(2)))
                elif not re.match(r'^\s+\S+ skew$', line):
                    raise InputError(f'{where}: cannot parse "{line}"')
            except ValueError:
                raise InputError(f'{where}: a value that is not a number in "{line}"') from None
    for report in reports:
        for clock, edges in report.items():
            for edge, entry in edges.items():
                if 'latency' not in entry or None in entry['pins']:
                    raise InputError(f'{path}: clock {clock}, {edge} edge, without its latency or its pins')
    return reports


def compose(hierarchical, reports, view, path):
    if len(reports) != 1:
        raise InputError(f'{path}: {len(reports)} reports, expected one with the partition view\'s clock tree paths')
    composed = reports[0]
    clocks = sorted({key[0] for key in hierarchical if key[2] in CLOCK_TREE})
    if sorted(composed) != clocks:
        raise InputError(f'{path}: clocks {", ".join(sorted(composed))} in the report, {", ".join(clocks)} in the model')

    # Check the report against the model, then take each edge's latency through the view
    result = dict(hierarchical)
    notes = []
    for clock in clocks:
        for edge, table in (('rise', 'cell_rise'), ('fall', 'cell_fall')):
            if edge not in composed[clock]:
                raise InputError(f'{path}: no {edge} edge of {clock}')
            for side, kind in ((0, 'min_clock_tree_path'), (1, 'max_clock_tree_path')):
                key = (clock, clock, kind, table)
                if key not in hierarchical:
                    raise InputError(f'the hierarchical model has no {kind} {table} on {clock}')
                values, index, line = hierarchical[key]
                if len(values) != 1:
                    raise InputError(f'{kind} {table} on {clock} has {len(values)} values, expected one')
                before = composed[clock][edge]['network'][side]
                pin = composed[clock][edge]['pins'][side]
                if abs(before - values[0]) > 0.0001:
                    raise InputError(f'{path}: {clock} {edge} {kind} {before:.5f} at {pin} in the report, '
                                     f'{values[0]:.5f} in the model')
                internal = composed[clock][edge]['internal'][side]
                if match := re.match(r'^u_channel\d+/(\S+)$', pin):
                    view_key = (match.group(1), match.group(1), kind, table)
                    if view_key not in view:
                        raise InputError(f'the partition view has no {kind} {table} on {match.group(1)}')
                    expected = view[view_key][0][0]
                    if abs(internal - expected) > 0.0001:
                        raise InputError(f'{path}: {internal:.5f} inside {pin} for {clock} {edge} {kind}, while the '
                                         f'partition view gives {expected:.5f}')
                    notes.append(f'{clock} {kind.split("_")[0]} {edge} {before:.3f} + {internal:.3f} at {pin}')
                elif internal != 0.0:
                    raise InputError(f'{path}: {internal:.5f} inside {pin}, which is no partition pin')
                result[key] = ([composed[clock][edge]['latency'][side]], index, line)
    if not notes:
        raise InputError(f'{path}: no clock latency runs through a partition view\'s clock tree path')
    return result, notes


def compare(model, flat, corner, pessimism_limit=PESSIMISM_LIMIT):
    rows = []
    problems = []
    for role, own, other in (('in the model alone', model, flat), ('in flat timing alone', flat, model)):
        alone = sorted(set(own) - set(other))
        if alone:
            listed = ', '.join(' '.join(key) for key in alone[:5])
            problems.append(f'{len(alone)} arcs {role} ({listed}{", ..." if len(alone) > 5 else ""})')
    for key in sorted(set(model) & set(flat)):
        pin, related, kind, table = key
        model_values, model_index, model_line = model[key]
        flat_values, flat_index, flat_line = flat[key]
        if model_index != flat_index or len(model_values) != len(flat_values):
            problems.append(f'{" ".join(key)} has other table axes in the model (line {model_line}) than in flat '
                            f'timing (line {flat_line})')
            continue
        sign = 1 if smaller_is_optimistic(kind, table, corner) else -1
        optimism = [sign * (f - m) for m, f in zip(model_values, flat_values)]
        worst_optimism, worst_pessimism = max(0.0, max(optimism)), max(0.0, -min(optimism))
        over = worst_optimism > OPTIMISM_LIMIT or worst_pessimism > pessimism_limit
        rows.append((port_group(pin, kind), pin, related, kind, table, max(model_values), max(flat_values),
                     worst_optimism, worst_pessimism, over))
    over = [row for row in rows if row[-1]]
    if over:
        problems.append(f'{len(over)} arcs beyond the limits')
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description='Compare the block view and the hierarchical model of the top with '
                                                 'flat timing at every corner and mode.')
    parser.add_argument('models', help='folder of the models written by compare_views.tcl, MODE/CORNER/MODEL.lib')
    parser.add_argument('handoff', help='hand-off folder with the block and partition views')
    parser.add_argument('--summary', required=True, help='file for the summary')
    parser.add_argument('--arcs', required=True, help='file for the list of arcs')
    parser.add_argument('--sessions-failed', action='store_true', help='make could not write every model')
    arguments = parser.parse_args()

    items = []

    def item(name, ok, detail):
        line = f'{"PASS" if ok else "FAIL"}  {name}: {detail}'
        print(line, flush=True)
        items.append(line)

    # Count a model that make could not write, which may be left from an earlier run
    item('sessions', not arguments.sessions_failed, 'make wrote every model' if not arguments.sessions_failed else
         'make could not write every model, as its messages above say')

    # Name the runs of the hand-off
    manifest = os.path.join(arguments.handoff, 'manifest.txt')
    runs = []
    try:
        with open(manifest) as file:
            runs = [line.strip() for line in file if re.match(r'^sarod_(top|channel): run ', line)]
        item('manifest', len(runs) == 2, f'{len(runs)} runs named in {manifest}')
    except OSError as error:
        item('manifest', False, str(error))

    # Read and compare each mode and corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            suffix = '' if mode == 'func' else '_shift'
            models = os.path.join(arguments.models, mode, corner)
            flat_path = os.path.join(models, 'flat.lib')
            hierarchical_path = os.path.join(models, 'hierarchical.lib')
            block_path = os.path.join(arguments.handoff, f'sarod_top{suffix}_{corner}.lib')
            view_path = os.path.join(arguments.handoff, f'sarod_channel{suffix}_{corner}.lib')
            latency_path = os.path.join(models, 'hierarchical.latency')

            flat = None
            try:
                flat = load(flat_path, 'sarod_top', corner)
                item(f'flat/{mode}/{corner}', True, f'{len(flat)} arcs in {flat_path}')
            except (OSError, InputError) as error:
                note = session_note(flat_path) if not os.path.isfile(flat_path) else ''
                item(f'flat/{mode}/{corner}', False, f'{error}{note}')

            hierarchical = None
            try:
                hierarchical = load(hierarchical_path, 'sarod_top', corner)
                view = load(view_path, 'sarod_channel', corner)
                hierarchical, notes = compose(hierarchical, read_latency(latency_path), view, latency_path)
                item(f'composition/{mode}/{corner}', True, f'clock tree paths of {hierarchical_path} through the '
                                                           f'partition view: {"; ".join(notes)}')
            except (OSError, InputError) as error:
                note = session_note(hierarchical_path) if not os.path.isfile(hierarchical_path) else ''
                item(f'composition/{mode}/{corner}', False, f'{error}{note}')
                hierarchical = None

            block = None
            try:
                block = load(block_path, 'sarod_top', corner)
            except (OSError, InputError) as error:
                item(f'B/{mode}/{corner}', False, str(error))

            for label, model in (('B', block), ('H', hierarchical)):
                if model is None:
                    if label == 'H':
                        item(f'H/{mode}/{corner}', False, 'no hierarchical model to compare')
                    continue
                if flat is None:
                    item(f'{label}/{mode}/{corner}', False, 'no flat model to compare with')
                    continue
                compared, problems = compare(model, flat, corner,
                                             HIERARCHICAL_PESSIMISM_LIMIT if label == "H" else PESSIMISM_LIMIT)
                for row in compared:
                    rows.append((row[0], corner, mode, label) + row[1:])
                detail = f'{len(compared)} arcs'
                for column, name in ((7, 'optimism'), (8, 'pessimism')):
                    if compared:
                        worst = max(compared, key=lambda row: row[column])
                        place = f' at {worst[1]} {worst[3]} {worst[4]}' if ns(worst[column]) != '0.000' else ''
                        detail += f', {name} {ns(worst[column])}{place}'
                item(f'{label}/{mode}/{corner}', not problems and bool(compared),
                     detail + ''.join(f'; {problem}' for problem in problems))

    # Write the full list
    order = [name for name, test in PORT_GROUPS] + ['other ports']
    corner_order, mode_order = list(CORNERS), list(MODES)
    rows.sort(key=lambda row: (order.index(row[0]), corner_order.index(row[1]), mode_order.index(row[2]), row[3:8]))
    with open(arguments.arcs, 'w') as file:
        file.write('# Times in ns. model, flat: largest table entry; optimism, pessimism: worst table entry of the '
                   'model against flat\n')
        file.write(f'{"ports":<20} {"corner":<6} {"mode":<5} {"model":<5} {"pin":<26} {"related":<8} '
                   f'{"timing_type":<20} {"table":<16} {"model":>9} {"flat":>9} {"optimism":>9} {"pessimism":>9}\n')
        for group, corner, mode, label, pin, related, kind, table, model_max, flat_max, optimism, pessimism, over in rows:
            file.write(f'{group:<20} {corner:<6} {mode:<5} {label:<5} {pin:<26} {related:<8} {kind:<20} {table:<16} '
                       f'{model_max:9.5f} {flat_max:9.5f} {optimism:9.5f} {pessimism:9.5f}{"  beyond" if over else ""}\n')
    print(f'compare_views: {len(rows)} arcs compared, list in {arguments.arcs}', flush=True)

    # Summarize by port group, corner, mode and model
    summary = {}
    for group, corner, mode, label, pin, related, kind, table, model_max, flat_max, optimism, pessimism, over in rows:
        entry = summary.setdefault((group, corner, mode, label), [0, (0.0, '-'), (0.0, '-'), 0])
        arc = f'{pin} {kind} {table}'
        entry[0] += 1
        entry[1] = max(entry[1], (optimism, arc), key=lambda pair: pair[0])
        entry[2] = max(entry[2], (pessimism, arc), key=lambda pair: pair[0])
        entry[3] += over
    lines = [
        'Models against flat timing (F) at the top\'s ports, in ns, each arc by its worst table entry.',
        f'Hand-off {arguments.handoff}:',
    ] + [f'  {run}' for run in runs] + [
        '',
        'B: the block view in the hand-off. H: the top with the partition\'s view, its clock tree paths taken',
        'on through the view\'s own.',
        '',
        'A setup or hold constraint smaller than flat is optimistic. At slow and typ a delay or transition',
        '(clock to output, combinational, max_clock_tree_path) smaller than flat is optimistic, at fast a',
        'larger one. A min_clock_tree_path larger than flat is optimistic at slow and typ, a smaller one at fast.',
        f'An arc fails beyond {OPTIMISM_LIMIT * 1000:.0f} ps of optimism, or beyond {PESSIMISM_LIMIT * 1000:.0f} ps of '
        f'pessimism in B and {HIERARCHICAL_PESSIMISM_LIMIT * 1000:.0f} ps in H, whose partition views carry the',
        'whole input transition budget.',
        '',
        f'{"Ports":<20} {"Corner":<6} {"Mode":<5} {"Model":<5} {"Arcs":>5} {"Optimism":>9}  {"at":<52} '
        f'{"Pessimism":>9}  {"at":<52} {"Beyond":>6}',
    ]
    for (group, corner, mode, label), (count, optimism, pessimism, over) in summary.items():
        lines.append(f'{group:<20} {corner:<6} {mode:<5} {label:<5} {count:>5} {ns(optimism[0]):>9}  '
                     f'{optimism[1] if ns(optimism[0]) != "0.000" else "-":<52} {ns(pessimism[0]):>9}  '
                     f'{pessimism[1] if ns(pessimism[0]) != "0.000" else "-":<52} {over:>6}')
    passed = sum(line.startswith('PASS') for line in items)
    failed = len(items) - passed
    lines += [''] + items + [f'{passed} passed, {failed} failed']
    print()
    print('\n'.join(lines), flush=True)
    with open(arguments.summary, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    sys.exit(1 if failed or not passed else 0)


if __name__ == '__main__':
    main()
