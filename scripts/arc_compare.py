#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TIME_UNITS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1e6}
CAPACITANCE_UNITS = {'ff': 1.0, 'pf': 1000.0}
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
TIMING_ATTRIBUTES = ('related_pin', 'timing_type', 'timing_sense', 'sdf_cond', 'when')
DELAY_TYPES = ('rising_edge', 'falling_edge', 'combinational', 'combinational_rise', 'combinational_fall')
SETUP_TYPES = ('setup_rising', 'setup_falling', 'recovery_rising', 'recovery_falling')
HOLD_TYPES = ('hold_rising', 'hold_falling', 'removal_rising', 'removal_falling')
CLOCK_TYPES = ('min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path')
CORNERS = ('slow', 'fast')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        values = [value for key, value, _ in self.simple if key == name]
        if len(values) > 1:
            raise LibertyError(f'line {self.line}: {name} is given {len(values)} times in {self.kind}')
        return values[0] if values else default


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokens(text):
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = text.replace('\\\n', ' \n')
    found = []
    for number, line in enumerate(text.split('\n'), 1):
        for match in TOKEN.finditer(line):
            found.append((match.group(0), number))
    return found


def parse(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position][0] if position < len(items) else None

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise LibertyError('unexpected end of file')
        token, line = items[position]
        if expected is not None and token != expected:
            raise LibertyError(f"line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token, line

    def arguments():
        take('(')
        found = []
        while peek() != ')':
            token, line = take()
            if token == ',':
                continue
            if token in '{}:;(':
                raise LibertyError(f"line {line}: unexpected '{token}' among arguments")
            found.append(unquote(token))
        take(')')
        return found

    def body(group):
        while True:
            token = peek()
            if token is None:
                raise LibertyError(f'line {group.line}: {group.kind} is not closed')
            if token == '}':
                take('}')
                return
            name, line = take()
            if not re.match(r'^[A-Za-z_][A-Za-z0-9_.]*$', name):
                raise LibertyError(f"line {line}: unexpected '{name}'")
            if peek() == ':':
                take(':')
                parts = []
                while peek() not in (';', '}', None) and items[position][1] == line:
                    parts.append(take()[0])
                if not parts:
                    raise LibertyError(f'line {line}: {name} has no value')
                if peek() == ';':
                    take(';')
                group.simple.append((name, unquote(' '.join(parts)), line))
            elif peek() == '(':
                args = arguments()
                if peek() == '{':
                    take('{')
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ';':
                        take(';')
                    group.complex.append((name, args, line))
            else:
                raise LibertyError(f"line {line}: '{name}' is neither an attribute nor a group")

    name, line = take()
    if name != 'library':
        raise LibertyError(f'line {line}: the file does not start with a library group')
    library = Group(name, arguments(), line)
    take('{')
    body(library)
    if position != len(items):
        raise LibertyError(f'line {items[position][1]}: text after the library group')
    return library


def numbers(text, line):
    try:
        return [float(item) for item in text.replace('\\', ' ').replace(',', ' ').split()]
    except ValueError:
        raise LibertyError(f'line {line}: not a list of numbers: {text}')


def units(library):
    time_unit = library.attribute('time_unit')
    match = re.fullmatch(r'\s*([0-9.]+)\s*(fs|ps|ns|us)\s*', time_unit or '')
    if not match:
        raise LibertyError(f'time_unit {time_unit!r} is not understood')
    time_scale = float(match.group(1)) * TIME_UNITS[match.group(2)]
    loads = [args for name, args, _ in library.complex if name == 'capacitive_load_unit']
    if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f'capacitive_load_unit {loads} is not understood')
    capacitance_scale = float(loads[0][0]) * CAPACITANCE_UNITS[loads[0][1].lower()]
    return time_scale, capacitance_scale


def scale_of(variable, time_scale, capacitance_scale):
    if variable.endswith('transition'):
        return time_scale
    if variable.endswith('capacitance'):
        return capacitance_scale
    raise LibertyError(f'table variable {variable} is not understood')


def templates(library, time_scale, capacitance_scale):
    found = {}
    for group in library.groups:
        if group.kind != 'lu_table_template':
            continue
        variables = []
        indexes = []
        for number in (1, 2, 3):
            variable = group.attribute(f'variable_{number}')
            index = [args for name, args, _ in group.complex if name == f'index_{number}']
            if variable is None:
                if index:
                    raise LibertyError(f'line {group.line}: index_{number} without variable_{number}')
                break
            if len(index) != 1:
                raise LibertyError(f'line {group.line}: variable_{number} without one index_{number}')
            scale = scale_of(variable, time_scale, capacitance_scale)
            variables.append(variable)
            indexes.append([value * scale for value in numbers(index[0][0], group.line)])
        found[group.args[0]] = (tuple(variables), indexes)
    return found


def table(group, shapes, time_scale, capacitance_scale):
    name = group.args[0] if group.args else ''
    if name == 'scalar':
        variables, indexes = (), []
    elif name in shapes:
        variables, indexes = shapes[name]
        indexes = list(indexes)
    else:
        raise LibertyError(f'line {group.line}: table template {name!r} is not defined')
    for number in range(1, len(variables) + 1):
        override = [args for key, args, _ in group.complex if key == f'index_{number}']
        if override:
            scale = scale_of(variables[number - 1], time_scale, capacitance_scale)
            indexes[number - 1] = [value * scale for value in numbers(override[0][0], group.line)]
    rows = [args for key, args, _ in group.complex if key == 'values']
    if len(rows) != 1:
        raise LibertyError(f'line {group.line}: {group.kind} has {len(rows)} values attributes')
    rows = [numbers(row, group.line) for row in rows[0]]
    if len(variables) > 2:
        raise LibertyError(f'line {group.line}: {group.kind} has three variables')
    if len(variables) == 2:
        if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
            raise LibertyError(f'line {group.line}: {group.kind} values do not fit the index')
        values = [[value * time_scale for value in row] for row in rows]
    else:
        flat = [value for row in rows for value in row]
        expected = len(indexes[0]) if variables else 1
        if len(flat) != expected:
            raise LibertyError(f'line {group.line}: {group.kind} values do not fit the index')
        values = [[value * time_scale] for value in flat] if variables else [[flat[0] * time_scale]]
    return {'variables': variables, 'indexes': indexes, 'values': values, 'line': group.line}


def read_liberty(path):
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except OSError as error:
        raise LibertyError(f'{path}: {error.strerror}')
    except LibertyError as error:
        raise LibertyError(f'{path}: {error}')
    try:
        return cell_view(library)
    except LibertyError as error:
        raise LibertyError(f'{path}: {error}')


def cell_view(library):
    time_scale, capacitance_scale = units(library)
    shapes = templates(library, time_scale, capacitance_scale)
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells, expected one')
    cell = cells[0]
    pins = {}

    def add_pin(group, inherited):
        for name in group.args:
            if name in pins:
                raise LibertyError(f'line {group.line}: pin {name} is given twice')
            pins[name] = pin_view(group, inherited, shapes, time_scale, capacitance_scale)

    for group in cell.groups:
        if group.kind == 'pin':
            add_pin(group, None)
        elif group.kind == 'bus':
            if any(child.kind == 'timing' for child in group.groups):
                raise LibertyError(f'line {group.line}: timing at bus level is not read')
            for child in group.groups:
                if child.kind != 'pin':
                    raise LibertyError(f'line {child.line}: {child.kind} in a bus is not read')
                add_pin(child, group.attribute('direction'))
        elif group.kind not in ('pg_pin', 'leakage_power'):
            raise LibertyError(f'line {group.line}: {group.kind} in the cell is not read')
    if not pins:
        raise LibertyError('the cell has no pins')
    return {'cell': cell.args[0], 'pins': pins}


def pin_view(group, inherited, shapes, time_scale, capacitance_scale):
    direction = group.attribute('direction', inherited)
    if direction not in ('input', 'output', 'inout'):
        raise LibertyError(f'line {group.line}: pin {group.args[0]} has no direction')
    capacitance = {}
    for name in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
        value = group.attribute(name)
        if value is not None:
            capacitance[name] = numbers(value, group.line)[0] * capacitance_scale
    arcs = {}
    for timing in group.groups:
        if timing.kind in ('internal_power',):
            continue
        if timing.kind != 'timing':
            raise LibertyError(f'line {timing.line}: {timing.kind} in a pin is not read')
        unknown = [name for name, _, _ in timing.simple if name not in TIMING_ATTRIBUTES]
        if unknown or timing.complex:
            raise LibertyError(f'line {timing.line}: timing attributes {unknown} are not read')
        key = tuple(timing.attribute(name, '') for name in TIMING_ATTRIBUTES)
        if key in arcs:
            raise LibertyError(f'line {timing.line}: two timing groups of {group.args[0]} share {key}')
        tables = {}
        for child in timing.groups:
            if child.kind not in TABLES:
                raise LibertyError(f'line {child.line}: {child.kind} in a timing group is not read')
            if child.kind in tables:
                raise LibertyError(f'line {child.line}: {child.kind} is given twice')
            tables[child.kind] = table(child, shapes, time_scale, capacitance_scale)
        if not tables:
            raise LibertyError(f'line {timing.line}: timing group without tables')
        arcs[key] = tables
    return {'direction': direction, 'clock': group.attribute('clock', 'false') == 'true',
            'capacitance': capacitance, 'arcs': arcs}


def shown(value):
    return 'none' if value is None else f'{value:.2f}'.replace('-0.00', '0.00')


def arc_label(key):
    related, timing_type, sense, condition, when = key
    words = [related or '-', timing_type or 'combinational']
    if sense:
        words.append(sense)
    if condition:
        words.append(f'sdf_cond {condition}')
    if when:
        words.append(f'when {when}')
    return ' '.join(words)


def lookup(axis, point):
    # linear interpolation, and extrapolation beyond the ends, as the timer reads a table
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return place, place + 1, (point - axis[place]) / (axis[place + 1] - axis[place])


def evaluate(entry, point):
    values = entry['values']
    if not entry['variables']:
        return values[0][0]
    first, second, weight = lookup(entry['indexes'][0], point[0])
    if len(entry['variables']) == 1:
        return values[first][0] * (1 - weight) + values[second][0] * weight
    left, right, across = lookup(entry['indexes'][1], point[1])
    low = values[first][left] * (1 - across) + values[first][right] * across
    high = values[second][left] * (1 - across) + values[second][right] * across
    return low * (1 - weight) + high * weight


def compared_axis(old, new, gap, reach):
    """Points of one index to compare at, and the offsets of each table to them.

    reach is None for the whole index, or for a load index the largest load
    outside the partition and the pin capacitance of each view. The timer
    adds the output pin's own capacitance to the load, so the two tables are
    compared at equal outside loads."""
    span = old[-1] - old[0]
    if new[0] - old[0] > gap * span + 1e-9 or old[-1] - new[-1] > gap * span + 1e-9:
        return None
    if reach is None:
        return sorted({value for value in old + new if old[0] - 1e-9 <= value <= old[-1] + 1e-9}), 0.0, 0.0
    outside, old_pin, new_pin = reach
    points = {value - old_pin for value in old} | {value - new_pin for value in new} | {0.0, outside}
    return sorted(point for point in points if 0.0 <= point <= outside), old_pin, new_pin


def table_change(old, new, gap, reaches):
    """Smallest and largest change new - old, and where.

    Two layouts seldom share an index: the last transition point is the pin's
    max_transition and the load points come from the driving cell. Both tables
    are read as the timer reads them, interpolated and beyond their ends
    extrapolated, at every index point of either. The change between two such
    tables is largest at one of those points."""
    if old['variables'] != new['variables']:
        old_names = ', '.join(old['variables']) or 'scalar'
        new_names = ', '.join(new['variables']) or 'scalar'
        return None, f'variables {new_names} against {old_names}'
    axes = []
    for number, (old_axis, new_axis, reach) in enumerate(zip(old['indexes'], new['indexes'], reaches), 1):
        axis = compared_axis(old_axis, new_axis, gap, reach)
        if axis is None:
            return None, (f'index_{number} covers {new_axis[0]:g} to {new_axis[-1]:g} '
                          f'against {old_axis[0]:g} to {old_axis[-1]:g}')
        axes.append(axis)
    points = [((), (), ())]
    for axis, old_offset, new_offset in axes:
        points = [(point + (value,), old_point + (value + old_offset,), new_point + (value + new_offset,))
                  for point, old_point, new_point in points for value in axis]
    changes = [(evaluate(new, new_point) - evaluate(old, old_point), point) for point, old_point, new_point in points]
    return (min(changes), max(changes)), None


def reaches(variables, name, corner, old_pin, new_pin, loads, args):
    """How far along each index to compare; None for the whole index.

    Only the load index is cut, at a margin above the largest load that the
    top puts on the output. The driving cells of two layouts can differ by
    100 ps at the table's 92 fF, a load that no partition output sees."""
    found = []
    for variable in variables:
        if args.whole_table or variable != 'total_output_net_capacitance':
            found.append(None)
            continue
        load = loads.get(name, {}).get(corner)
        if load is None:
            raise LibertyError(f'no load of {name} at the {corner} corner in the bounds')
        old_cap = old_pin['capacitance'].get('capacitance', 0.0)
        new_cap = new_pin['capacitance'].get('capacitance', 0.0)
        found.append((args.window_margin * max(load - old_cap, 0.0), old_cap, new_cap))
    return found


def read_bounds(path, checks):
    try:
        with open(path) as handle:
            data = json.load(handle)
        bounds = data.get('bounds')
        loads = data.get('loads')
        shared = data.get('shared')
    except (OSError, ValueError, AttributeError) as error:
        raise LibertyError(f'{path}: {error}')
    if not isinstance(bounds, dict) or not bounds or not isinstance(loads, dict) or not isinstance(shared, dict):
        raise LibertyError(f'{path}: no bounds, loads or shared inputs')
    for port, entry in bounds.items():
        for check in checks:
            if check not in entry:
                raise LibertyError(f'{path}: {port} has no {check} bound')
    return bounds, loads, shared


def input_shifts(name, corner, old_pin, new_pin, copies, args, found):
    """How much later and how much earlier the top's signal reaches an input pin whose load changed.

    The delay per fF counts the top driver's own delay and its slew, which
    moves the partition's constraint at the pin. Every copy of the port on
    the same top net adds its change."""
    problems = []
    changes = []
    for attribute, value in sorted(old_pin['capacitance'].items()):
        if attribute not in new_pin['capacitance']:
            problems.append(f'{name} {corner}: {attribute} missing from the candidate')
            continue
        change = new_pin['capacitance'][attribute] - value
        changes.append(change)
        found['capacitance'].append({'pin': name, 'corner': corner, 'attribute': attribute, 'change_ff': change})
        if abs(change) > args.max_cap_change:
            problems.append(f"{name} {corner}: {attribute} {'grows' if change > 0 else 'shrinks'} "
                            f'{abs(change):.3f} fF')
    if not changes:
        problems.append(f'{name} {corner}: no input capacitance')
        return (0.0, 0.0), problems
    if old_pin['clock']:
        per_femtofarad = args.clock_load_delay_slow if corner == 'slow' else args.clock_load_delay_fast
    else:
        per_femtofarad = args.load_delay_slow if corner == 'slow' else args.load_delay_fast
    per_femtofarad *= copies
    return (per_femtofarad * max(max(changes), 0.0), per_femtofarad * max(-min(changes), 0.0)), problems


def limits(timing_type, name, related, corner, low, high, later, earlier, args):
    """(check, table change, slack taken) for each bound that a table answers to."""
    # Late cell delays carry the mode files' 5% derate, so an increase of the
    # arc or of the top driver's delay costs 1.05 times its size in setup.
    # The early derate is left out, which errs on the safe side.
    derate = args.late_derate
    if timing_type in DELAY_TYPES:
        if corner == 'slow':
            return [('setup_slow', high, derate * (high + later.get(related, 0.0))),
                    ('hold_slow', low, -low + earlier.get(related, 0.0))]
        return [('hold_fast', low, -low + earlier.get(related, 0.0))]
    if timing_type in SETUP_TYPES:
        if corner != 'slow':
            return []
        return [('setup_slow', high, high + derate * later.get(name, 0.0) + earlier.get(related, 0.0))]
    if timing_type in HOLD_TYPES:
        check = 'hold_slow' if corner == 'slow' else 'hold_fast'
        return [(check, high, high + earlier.get(name, 0.0) + later.get(related, 0.0))]
    raise LibertyError(f'timing type {timing_type} is not read')


def compare_pin(name, corner, old_pin, new_pin, bounds, loads, shifts, args, found):
    problems = []
    if old_pin['direction'] != new_pin['direction']:
        problems.append(f"direction {new_pin['direction']} against {old_pin['direction']}")
    bounded = not old_pin['clock'] and any(key[1] not in CLOCK_TYPES for key in old_pin['arcs'])
    if bounded and name not in bounds:
        problems.append('no bound for this pin')
    for key in sorted(set(old_pin['arcs']) - set(new_pin['arcs'])):
        problems.append(f'arc {arc_label(key)} missing from the candidate')
    for key in sorted(set(new_pin['arcs']) - set(old_pin['arcs'])):
        problems.append(f'arc {arc_label(key)} only in the candidate')
    for key in sorted(set(old_pin['arcs']) & set(new_pin['arcs'])):
        label = arc_label(key)
        timing_type = key[1] or 'combinational'
        old_tables = old_pin['arcs'][key]
        new_tables = new_pin['arcs'][key]
        for kind in sorted(set(old_tables) ^ set(new_tables)):
            problems.append(f'{label} {kind} in one view only')
        for kind in sorted(set(old_tables) & set(new_tables)):
            found['tables'] += 1
            try:
                reach = reaches(old_tables[kind]['variables'], name, corner, old_pin, new_pin, loads, args)
                change, problem = table_change(old_tables[kind], new_tables[kind], args.index_gap, reach)
                if problem:
                    raise LibertyError(problem)
                (low, low_at), (high, high_at) = change
                entry = {'pin': name, 'corner': corner, 'arc': label, 'table': kind, 'low_ps': low, 'high_ps': high,
                         'outside_load_ff': next((item[0] for item in reach if item), None)}
                if kind.endswith('transition') or timing_type in CLOCK_TYPES:
                    found['unbounded'].append(entry)
                    continue
                answers = limits(timing_type, name, key[0], corner, low, high, *shifts, args)
            except LibertyError as error:
                problems.append(f'{label} {kind}: {error}')
                continue
            for check, difference, taken in answers:
                bound = bounds.get(name, {}).get(check) if bounded else None
                slack = bound['slack'] if bound else None
                margin = None if slack is None else slack - taken
                at = low_at if timing_type in DELAY_TYPES and check.startswith('hold') else high_at
                found['checks'].append(dict(entry, check=check, change_ps=difference, taken_ps=taken, bound_ps=slack,
                                            margin_ps=margin, worst_at=list(at),
                                            bound_from=bound and f"{bound['pin']} {bound['mode']}"))
                if margin is not None and margin < 0:
                    problems.append(f'{label} {kind} takes {taken:.2f} ps of {check} slack {slack:.2f} ps')
    return [f'{name} {corner}: {text}' for text in problems]


def main():
    parser = argparse.ArgumentParser(description="Change of the partition view's timing arcs against the top's slack.")
    parser.add_argument('--reference-slow', required=True)
    parser.add_argument('--reference-fast', required=True)
    parser.add_argument('--candidate-slow', required=True)
    parser.add_argument('--candidate-fast', required=True)
    parser.add_argument('--bounds', required=True, help='bounds of boundary_bounds.py')
    parser.add_argument('--json', required=True)
    parser.add_argument('--late-derate', type=float, default=1.05)

    # Some partition inputs are driven by HB1xp67, the weakest driver in the
    # top: 8.7 ps of delay and 17.1 ps of slew per fF at SS, and the views'
    # constraints move by up to 0.34 ps per ps of slew, so 8.7 + 17.1 x 0.34 =
    # 14.6 ps per fF. At FF 4.1 + 7.8 x 0.28 = 6.3.
    parser.add_argument('--load-delay-slow', type=float, default=14.6,
                        help='ps per fF of load on the top net of a data input, at SS')
    parser.add_argument('--load-delay-fast', type=float, default=6.3, help='the same at FF')

    # The clock pins sit at the ends of the 150 um branches, whose resistance
    # rules. One fF more on a branch net delays its pins by 0.81 ps at SS and
    # 0.73 ps at FF and slows their slew by 2.05 and 2.07 ps (1.3 top, 1.0
    # and 1.5 views). With the views' 0.31 and 0.25 ps per ps of clock slew
    # that is 1.44 and 1.25 ps per fF.
    parser.add_argument('--clock-load-delay-slow', type=float, default=1.44,
                        help='ps per fF of load on the top net of a clock pin, at SS')
    parser.add_argument('--clock-load-delay-fast', type=float, default=1.25, help='the same at FF')

    # An input buffer's pin is 0.5 to 1 fF and the median input 1.2 fF, so a
    # change of more than 4 fF means a buffer was lost or added. Smaller
    # changes are counted in the port's checks through the delay per fF.
    parser.add_argument('--max-cap-change', type=float, default=4.0,
                        help='change of an input pin either way, fF')
    parser.add_argument('--window-margin', type=float, default=1.25,
                        help="load tables are compared up to this multiple of the top's largest load on the output")
    parser.add_argument('--whole-table', action='store_true', help='compare every table over its whole index')
    parser.add_argument('--index-gap', type=float, default=0.25,
                        help='part of the reference index that the candidate may leave to extrapolation at either end')
    parser.add_argument('--rows', type=int, default=30)
    args = parser.parse_args()

    try:
        views = {(side, corner): read_liberty(getattr(args, f'{side}_{corner}'))
                 for side in ('reference', 'candidate') for corner in CORNERS}
        bounds, loads, shared = read_bounds(args.bounds, ('hold_fast', 'hold_slow', 'setup_slow'))
    except LibertyError as error:
        print(f'FAIL {error}')
        return 1

    failures = []
    found = {'tables': 0, 'checks': [], 'unbounded': [], 'capacitance': []}
    for corner in CORNERS:
        old = views[('reference', corner)]
        new = views[('candidate', corner)]
        if old['cell'] != new['cell']:
            failures.append(f"{corner}: cell {new['cell']} against {old['cell']}")
        for name in sorted(set(old['pins']) - set(new['pins'])):
            failures.append(f'{name} {corner}: pin missing from the candidate')
        for name in sorted(set(new['pins']) - set(old['pins'])):
            failures.append(f'{name} {corner}: pin only in the candidate')
        for name in sorted(set(bounds) - set(old['pins'])):
            failures.append(f'{name} {corner}: a bound for a pin that the view does not have')
        common = sorted(set(old['pins']) & set(new['pins']))

        # input loads
        # A heavier input slows the top's driver, a lighter one speeds it up.
        # On the clock pin this moves every arc of the partition.
        later = {}
        earlier = {}
        for name in common:
            if old['pins'][name]['direction'] != 'input':
                continue
            if name not in shared:
                failures.append(f'{name}: no count of the copies on its top net in the bounds')
                continue
            (later[name], earlier[name]), problems = input_shifts(name, corner, old['pins'][name], new['pins'][name],
                                                                  shared[name], args, found)
            failures.extend(problems)

        for name in common:
            failures.extend(compare_pin(name, corner, old['pins'][name], new['pins'][name], bounds, loads,
                                        (later, earlier), args, found))

    # largest changes against their bounds
    checks = sorted(found['checks'], key=lambda entry: (entry['margin_ps'] is None, entry['margin_ps'] or 0.0))
    print(f"{'port':<22} {'corner':<6} {'check':<10} {'arc':<34} {'table':<16} "
          f"{'change':>8} {'taken':>8} {'bound':>8} {'margin':>8}")
    for entry in checks[:args.rows]:
        print(f"{entry['pin']:<22} {entry['corner']:<6} {entry['check']:<10} {entry['arc']:<34} "
              f"{entry['table']:<16} {shown(entry['change_ps']):>8} {shown(entry['taken_ps']):>8} "
              f"{shown(entry['bound_ps']):>8} {shown(entry['margin_ps']):>8}")
    for entry in sorted(found['unbounded'], key=lambda entry: -max(abs(entry['low_ps']), abs(entry['high_ps'])))[:5]:
        print(f"no bound: {entry['pin']} {entry['corner']} {entry['arc']} {entry['table']} "
              f"changes {shown(entry['low_ps'])} to {shown(entry['high_ps'])} ps")
    for entry in sorted(found['capacitance'], key=lambda entry: -abs(entry['change_ff']))[:3]:
        print(f"input capacitance change {entry['change_ff']:.3f} fF at {entry['pin']} {entry['corner']} "
              f"{entry['attribute']}, limit {args.max_cap_change:.3f} fF either way")
    for text in failures:
        print(f'FAIL {text}')
    bounded = sum(1 for entry in checks if entry['bound_ps'] is not None)
    print(f"{len(views[('reference', 'slow')]['pins'])} pins, {found['tables']} tables, {bounded} changes against "
          f"a bound, {len(checks) - bounded} against an unconstrained pin, {len(failures)} failures")

    report = {'reference': {corner: getattr(args, f'reference_{corner}') for corner in CORNERS},
              'candidate': {corner: getattr(args, f'candidate_{corner}') for corner in CORNERS},
              'bounds': args.bounds,
              'settings': {key: value for key, value in vars(args).items()
                           if key not in ('json', 'rows', 'bounds') and not key.startswith(('reference', 'candidate'))},
              'tables': found['tables'], 'failures': failures, 'checks': checks, 'unbounded': found['unbounded'],
              'capacitance': sorted(found['capacitance'], key=lambda entry: -abs(entry['change_ff'])),
              'result': 'fail' if failures else 'pass'}
    with open(args.json, 'w') as handle:
        json.dump(report, handle, indent=1)
    print('FAIL arc comparison' if failures else 'PASS arc comparison')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
