#!/usr/bin/env python3
"""Capacitance and clock tree path of the clock pins in Liberty views written by write_timing_model.

    python3 scripts/view_clock_pins.py --pins clk,axi_clk build/amt_top/views/amt_top_*.lib
"""
import argparse
import re
import sys


def group_body(text, start):
    """The text between the brace that opens at or after start and the one that closes it."""
    opening = text.index('{', start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError('a group does not close')


def groups(text, name):
    """The bodies of the groups of one kind directly or further inside text, with their argument."""
    for match in re.finditer(r'\b' + name + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        yield match.group(1), group_body(text, match.end() - 1)


def tree_path(pin_body, kind):
    """The rise value of the pin's min_clock_tree_path or max_clock_tree_path arc, in ps."""
    for _, timing in groups(pin_body, 'timing'):
        if not re.search(r'timing_type\s*:\s*' + kind + r'\s*;', timing):
            continue
        for _, rise in groups(timing, 'cell_rise'):
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', rise)
            if values:
                numbers = [float(value) for value in values.group(1).split(',')]
                if len(numbers) != 1:
                    raise ValueError(f'{kind} has a table of {len(numbers)} values, not one')
                return numbers[0]
    return None


def read_view(path, pins):
    with open(path) as handle:
        text = handle.read()
    failures = []
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        failures.append('its time unit is not 1ps')
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)', text):
        failures.append('its capacitance unit is not 1 fF')
    found = {name: body for name, body in groups(text, 'pin')}
    rows = []
    for pin in pins:
        if pin not in found:
            failures.append(f'it has no pin {pin}')
            continue
        body = found[pin]
        capacitance = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;', body)
        if not capacitance:
            failures.append(f'pin {pin} has no capacitance')
            continue
        if not re.search(r'clock\s*:\s*true', body):
            failures.append(f'pin {pin} is not a clock')
            continue
        try:
            low = tree_path(body, 'min_clock_tree_path')
            high = tree_path(body, 'max_clock_tree_path')
        except ValueError as error:
            failures.append(f'pin {pin}: {error}')
            continue
        if low is None or high is None:
            failures.append(f'pin {pin} lacks a min or max clock tree path')
            continue
        rows.append((pin, float(capacitance.group(1)), low, high))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--pins', required=True, help='clock pins, separated by commas')
    parser.add_argument('views', nargs='+')
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.views:
        rows, failures = read_view(path, arguments.pins.split(','))
        for pin, capacitance, low, high in rows:
            print(f'{path}: {pin} {capacitance:.2f} fF, clock tree path {low:.1f} to {high:.1f} ps (rise)')
        for failure in failures:
            print(f'FAIL  {path}: {failure}')
        failed += len(failures)
    if failed:
        print(f'view_clock_pins: FAIL, {failed} failed')
        sys.exit(1)
    print(f'view_clock_pins: {len(arguments.views)} views read')


if __name__ == '__main__':
    main()
