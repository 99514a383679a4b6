#!/usr/bin/env python3
"""Clock-to-output arcs of a Liberty timing view moved from the late to the early analysis.

Usage: early_view.py VIEW ARRIVALS [OUT]

VIEW is a view written by write_timing_model at one corner, ARRIVALS the file that
write_output_arrivals (scripts/view_arrivals.tcl) wrote in the same session. Every clocked
output arc (timing_type rising_edge or falling_edge) must have an arrival for each of its
output edges, and its delay table, read at the output's own capacitance, must give the late
arrival to within 0.05 ps; anything else stops the script with an error. With OUT, the view is
written there with each cell_rise and cell_fall table of those arcs shifted by the early arrival
less the late one. Without OUT, the view is only checked. Either way the script prints the
number of arcs and the largest and smallest shift.

write_timing_model evaluates the output's driver along the load axis and adds the arrival, so
a table's load dependence stays that of the late analysis; only its offset moves. Transition
tables are left as written.
"""

import re
import sys

TOLERANCE_PS = 0.05

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*([a-z_]+)\s*;\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|'
                   r'rise_constraint|fall_constraint)\(([^)]*)\)\s*\{\s*$')
INDEX_1 = re.compile(r'^\s*index_1\("([^"]*)"\)\s*;\s*$')
INDEX_OTHER = re.compile(r'^\s*index_[23]\(')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\)\s*;\s*$')


def fail(message):
    sys.exit(f"early_view: {message}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ('rise', 'fall'):
                fail(f"{path}:{number}: unparsed line: {line}")
            try:
                early, late = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
            key = (fields[0], fields[1])
            if key in arrivals:
                fail(f"{path}:{number}: {fields[0]} {fields[1]} given twice")
            if early > late:
                fail(f"{path}:{number}: early arrival {early} after late {late}")
            arrivals[key] = (early, late)
    if not arrivals:
        fail(f"{path}: no arrivals")
    return arrivals


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(' ', '').split(',')]
    except ValueError:
        fail(f"{where}: unparsed numbers: {text}")


def interpolate(index, values, x):
    """Linear in the load, extrapolated from the end segments, as the timer reads a 1-D table."""
    if len(index) != len(values) or len(index) < 2:
        fail("a delay table without a load axis of two points or more")
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def main(argv):
    if len(argv) not in (3, 4):
        fail(__doc__.splitlines()[2])
    view, arrival_path = argv[1], argv[2]
    out_path = argv[3] if len(argv) == 4 else None
    arrivals = read_arrivals(arrival_path)
    with open(view) as handle:
        lines = handle.read().split('\n')

    pin = None
    capacitance = None
    timing = None          # dict for the current timing group
    table = None           # (kind, index) inside a table group
    used = set()
    shifts = []
    out = []
    for number, line in enumerate(lines, 1):
        where = f"{view}:{number}"
        match = PIN.match(line)
        if match:
            pin, capacitance, timing, table = match.group(1), None, None, None
            out.append(line)
            continue
        match = CAPACITANCE.match(line)
        if match and pin is not None and timing is None:
            capacitance = float(match.group(1))
        if TIMING.match(line):
            timing = {'related': None, 'type': None}
        elif timing is not None:
            match = RELATED.match(line)
            if match:
                timing['related'] = match.group(1)
            match = TYPE.match(line)
            if match:
                timing['type'] = match.group(1)
            match = TABLE.match(line)
            if match:
                table = {'kind': match.group(1), 'index': None}
            elif table is not None:
                if INDEX_OTHER.match(line):
                    if timing['type'] in ('rising_edge', 'falling_edge'):
                        fail(f"{where}: a clocked output table with more than one axis")
                match = INDEX_1.match(line)
                if match:
                    table['index'] = numbers(match.group(1), where)
                match = VALUES.match(line)
                clocked = timing['type'] in ('rising_edge', 'falling_edge')
                if match and clocked and table['kind'] in ('cell_rise', 'cell_fall'):
                    if pin is None or capacitance is None:
                        fail(f"{where}: a clocked arc outside a pin with a capacitance")
                    if table['index'] is None:
                        fail(f"{where}: {pin} {table['kind']} has no load index")
                    edge = 'rise' if table['kind'] == 'cell_rise' else 'fall'
                    key = (pin, edge)
                    if key not in arrivals:
                        fail(f"{where}: no arrival for {pin} {edge}")
                    if key in used:
                        fail(f"{where}: {pin} {edge} has more than one clocked arc")
                    used.add(key)
                    early, late = arrivals[key]
                    values = numbers(match.group(2), where)
                    at_pin = interpolate(table['index'], values, capacitance)
                    if abs(at_pin - late) > TOLERANCE_PS:
                        fail(f"{where}: {pin} {edge}: the table gives {at_pin:.3f} ps at "
                             f"{capacitance} fF, the late arrival is {late:.3f} ps")
                    shift = early - late
                    shifts.append((shift, pin, edge))
                    moved = ','.join(f"{value + shift:.5f}" for value in values)
                    line = f'{match.group(1)}values("{moved}");'
                if line.strip() == '}':
                    table = None
                    out.append(line)
                    continue
            if table is None and line.strip() == '}' and not TABLE.match(line):
                timing = None
        out.append(line)

    unused = sorted(set(arrivals) - used)
    if unused:
        fail(f"{len(unused)} arrivals match no clocked arc, first {unused[0][0]} {unused[0][1]}")
    if not shifts:
        fail(f"{view}: no clocked output arc")
    shifts.sort()
    largest, smallest = shifts[0], shifts[-1]
    print(f"early_view: {len(shifts)} clocked output tables in {view}; early less late "
          f"from {largest[0]:.2f} ps ({largest[1]} {largest[2]}) "
          f"to {smallest[0]:.2f} ps ({smallest[1]} {smallest[2]})")
    if out_path:
        text = '\n'.join(out)
        note = ('/* Clock-to-output tables of rising_edge and falling_edge arcs moved to the '
                'early analysis by scripts/early_view.py */\n')
        with open(out_path, 'w') as handle:
            handle.write(note + text)
        print(f"early_view: wrote {out_path}")


if __name__ == '__main__':
    main(sys.argv)
