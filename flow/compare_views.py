# Top timing view against flat timing

import argparse
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
CLOSE = re.compile(r'^\}\s*;?$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.+?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
TIME_UNITS = {'1ns': 1.0, '100ps': 0.1, '10ps': 0.01, '1ps': 0.001}
CLOCK_TREE = ('min_clock_tree_path', 'max_clock_tree_path')

PORT_GROUPS = (
    ('sensor<n>_*', lambda pin, kind: re.match(r'sensor\d+_', pin)),
    ('merged<n>_*', lambda pin, kind: re.match(r'merged\d+_', pin)),
    ('reg_* register port', lambda pin, kind: pin.startswith('reg_') and pin not in ('reg_rst_n', 'reg_clk')),
    ('scan_in, scan_out', lambda pin, kind: re.match(r'scan_(in|out)\[', pin)),
    ('rst_n, reg_rst_n', lambda pin, kind: pin in ('rst_n', 'reg_rst_n')),
    ('clock tree paths', lambda pin, kind: kind in CLOCK_TREE),
)


class LibertyError(Exception):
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
                raise LibertyError(f'{path}:{number}: comment across lines, which this reader does not take')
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
            raise LibertyError(f'{path}:{start}: continued line at the end of the file')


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
                raise LibertyError(f'{path}:{number}: closing brace outside any group')
            stack.pop()
        elif match := COMPLEX.match(line):
            stack[-1].complex[match.group(1)] = match.group(2)
        elif match := SIMPLE.match(line):
            stack[-1].simple[match.group(1)] = unquote(match.group(2))
        else:
            raise LibertyError(f'{path}:{number}: cannot parse "{line}"')
    if len(stack) > 1:
        open_group = stack[-1]
        raise LibertyError(f'{path}: ends inside {open_group.kind} "{open_group.name}" opened at line {open_group.line}')
    libraries = root.groups('library')
    if len(libraries) != 1 or len(root.children) != 1:
        raise LibertyError(f'{path}: expected one library group, found {len(libraries)} among {len(root.children)} groups')
    return libraries[0]


def numbers(path, table, text):
    strings = re.findall(r'"([^"]*)"', text)
    if not strings or re.sub(r'"[^"]*"|[\s,]', '', text):
        raise LibertyError(f'{path}:{table.line}: {table.kind} has unquoted values "{text}"')
    try:
        return [float(value) for string in strings for value in string.split(',')]
    except ValueError:
        raise LibertyError(f'{path}:{table.line}: {table.kind} has a value that is not a number: "{text}"') from None


def pins_of(cell):
    for pin in cell.groups('pin'):
        yield pin
    for bus in cell.groups('bus'):
        yield from bus.groups('pin')


def read_arcs(path):
    library = parse(path)
    unit = library.simple.get('time_unit')
    if unit not in TIME_UNITS:
        raise LibertyError(f'{path}: time_unit "{unit}" is none of {", ".join(TIME_UNITS)}')
    scale = TIME_UNITS[unit]
    cells = library.groups('cell')
    if len(cells) != 1:
        raise LibertyError(f'{path}: expected one cell, found {len(cells)}')
    cell = cells[0]

    # Collect each table of each timing group
    arcs = {}
    for pin in pins_of(cell):
        for timing in pin.groups('timing'):
            kind = timing.simple.get('timing_type', 'combinational')
            related = timing.simple.get('related_pin', pin.name if kind in CLOCK_TREE else None)
            if related is None:
                raise LibertyError(f'{path}:{timing.line}: {kind} timing group of {pin.name} without related_pin')
            for table in timing.children:
                if table.kind not in TABLES:
                    raise LibertyError(f'{path}:{table.line}: unknown table {table.kind} in a timing group of {pin.name}')
                if 'values' not in table.complex:
                    raise LibertyError(f'{path}:{table.line}: {table.kind} of {pin.name} without values')
                key = (pin.name, related, kind, table.kind)
                if key in arcs:
                    raise LibertyError(f'{path}:{table.line}: {" ".join(key)} given twice')
                values = [value * scale for value in numbers(path, table, table.complex['values'])]
                index = [table.complex[name].replace(' ', '') for name in sorted(table.complex) if name.startswith('index_')]
                arcs[key] = (values, index, table.line)
    if not arcs:
        raise LibertyError(f'{path}: cell {cell.name} has no timing arcs')
    corner = f'{library.simple.get("nom_voltage", "?")} V and {library.simple.get("nom_temperature", "?")} C'
    return cell.name, corner, arcs


def port_group(pin, kind):
    for name, test in PORT_GROUPS:
        if test(pin, kind):
            return name
    return 'other ports'


def ns(value):
    text = f'{value:+.3f}'
    return '0.000' if text in ('+0.000', '-0.000') else text


def main():
    parser = argparse.ArgumentParser(description='Compare the top timing view with a model written from flat timing.')
    parser.add_argument('view', help='timing model written with the partition views')
    parser.add_argument('flat', help='timing model written with the partition netlists and parasitics')
    parser.add_argument('--arcs', required=True, help='file for the full list of arcs')
    arguments = parser.parse_args()

    # Read both models
    models = {}
    for role in ('view', 'flat'):
        path = getattr(arguments, role)
        print(f'compare_views: reading the {role} model {path}', flush=True)
        try:
            models[role] = read_arcs(path)
        except (OSError, LibertyError) as error:
            sys.exit(f'compare_views: error: {error}')
        cell, corner, arcs = models[role]
        print(f'compare_views: {len(arcs)} arcs in cell {cell} at {corner}', flush=True)
    (view_cell, view_corner, view), (flat_cell, flat_corner, flat) = models['view'], models['flat']
    if view_cell != flat_cell:
        sys.exit(f'compare_views: error: the view is cell {view_cell} and the flat model cell {flat_cell}')
    if view_corner != flat_corner:
        sys.exit(f'compare_views: error: the view is written at {view_corner} and the flat model at {flat_corner}')

    # Stop on arcs of one model alone
    for role, own, other in (('view', view, flat), ('flat', flat, view)):
        alone = sorted(set(own) - set(other))
        if alone:
            listed = '\n'.join('  ' + ' '.join(key) for key in alone[:20])
            more = f'\n  and {len(alone) - 20} more' if len(alone) > 20 else ''
            sys.exit(f'compare_views: error: {len(alone)} arcs only in the {role} model:\n{listed}{more}')

    # Take each arc's largest table entry
    rows = []
    for key in sorted(view):
        pin, related, kind, table = key
        view_values, view_index, view_line = view[key]
        flat_values, flat_index, flat_line = flat[key]
        if view_index != flat_index or len(view_values) != len(flat_values):
            sys.exit(f'compare_views: error: {" ".join(key)} has other table axes in the view (line {view_line}) '
                     f'than in the flat model (line {flat_line})')
        entries = [v - f for v, f in zip(view_values, flat_values)]
        rows.append((port_group(pin, kind), related, kind, table, pin,
                     max(view_values), max(flat_values), max(view_values) - max(flat_values), min(entries), max(entries)))

    # Write the full list
    order = [name for name, test in PORT_GROUPS] + ['other ports']
    rows.sort(key=lambda row: (order.index(row[0]), row[1:5]))
    with open(arguments.arcs, 'w') as file:
        file.write('# Times in ns. view, flat: largest table entry; difference: view minus flat of those; '
                   'entries: range of view minus flat entry by entry\n')
        file.write(f'{"ports":<20} {"pin":<26} {"related":<8} {"timing_type":<20} {"table":<16} '
                   f'{"view":>9} {"flat":>9} {"difference":>10} {"entries":>19}\n')
        for group, related, kind, table, pin, view_max, flat_max, difference, low, high in rows:
            file.write(f'{group:<20} {pin:<26} {related:<8} {kind:<20} {table:<16} '
                       f'{view_max:9.5f} {flat_max:9.5f} {difference:+10.5f} {low:+9.5f} {high:+9.5f}\n')
    print(f'compare_views: {len(rows)} arcs compared, list in {arguments.arcs}')

    # Summarize by port group and arc kind
    summary = {}
    for group, related, kind, table, pin, view_max, flat_max, difference, low, high in rows:
        summary.setdefault((group, related, kind, table), []).append((difference, pin))
    print()
    print(f'View minus flat at {view_corner}, in ns, from each arc\'s largest table entry.')
    print('Negative: the view asks for less than flat timing.')
    print()
    print(f'{"Ports":<20} {"Clock":<8} {"timing_type":<20} {"Table":<16} {"Arcs":>5}  {"View minus flat":<19}  Widest at')
    for (group, related, kind, table), differences in summary.items():
        low, high = ns(min(differences)[0]), ns(max(differences)[0])
        widest_difference, widest = max(differences, key=lambda item: abs(item[0]))
        widest = widest if ns(widest_difference) != '0.000' else '-'
        span = low if low == high else f'{low} to {high}'
        print(f'{group:<20} {related:<8} {kind:<20} {table:<16} {len(differences):>5}  {span:<19}  {widest}')


if __name__ == '__main__':
    main()
