#!/usr/bin/env python3
"""Partition power by unit, cell class and register group, from a sign-off run's power folder."""

import argparse
import collections
import re
import sys

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CLOCK_HZ = 1.0e9


def fail(message):
    raise SystemExit(f'power_breakdown: {message}')


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            fail(f'{path}: header {header} is not {COLUMNS}')
        for number, line in enumerate(file, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                fail(f'{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}')
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f'{path}:{number}: a power field is not a number')
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                fail(f'{path}:{number}: total is not the sum of its parts')
            rows.append((fields[0], fields[1], watts[3]))
    if not rows:
        fail(f'{path}: no instances')
    return rows


# set "::so::activity(u_hist.name\[0\]\$_DFFE_PP_.QN)" {599042 0.988019}, then the loop that applies them
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            if line.startswith('foreach '):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f'{path}:{number}: unparsed line')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f'{path}: no activity')
    return activity


def cell_class(instance, cell):
    if cell.startswith('fakeram'):
        return 'SRAM'
    if cell.startswith(('SDFH', 'DFF', 'DHL', 'DLL')):
        return 'flop or latch'
    if cell.startswith('ICG'):
        return 'clock gate'
    if re.match(r'clkbuf_', instance):
        return 'clock buffer'
    if re.search(r'(^|/)hold\d+$', instance):
        return 'hold buffer'
    if cell.startswith(('FILLER', 'TAPCELL', 'DECAP')):
        return 'fill and tap'
    return 'other'


def unit_of(instance, kind):
    if kind == 'clock buffer':
        return 'clock tree'
    return instance.split('/')[0] if '/' in instance else '(partition)'


# u_sampler/g_lane[3].lane_samples[17]$_SDFFE_PP0P_ -> u_sampler/g_lane[*].lane_samples
def register_group(instance):
    base = instance.split('$')[0]
    base = re.sub(r'\[\d+\]$', '', base)
    return re.sub(r'\[\d+\]', '[*]', base)


def has_enable(instance):
    kind = instance.split('$')[1] if '$' in instance else ''
    return 'E' in kind.split('_')[1] if kind.count('_') >= 2 else False


def activity_name(instance, pin):
    return instance.replace('/', '.') + '.' + pin


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print('  '.join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help="a sign-off run's folder, e.g. build/signoff/amt_port")
    parser.add_argument('--groups', type=int, default=40, help='register groups to list')
    args = parser.parse_args()

    rows = read_instances(f'{args.run}/power/instances.tsv')
    activity = read_activity(f'{args.run}/activity/activity.tcl')
    total = sum(watts for _, _, watts in rows)
    print(f'total {total * 1e3:.2f} mW over {len(rows)} instances\n')

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: {'flops': 0, 'watts': 0.0, 'rates': [], 'enable': 0})
    srams = []
    clock_buffers = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, watts in rows:
        kind = cell_class(instance, cell)
        by_class[kind][0] += 1
        by_class[kind][1] += watts
        unit = unit_of(instance, kind)
        by_unit[unit][0] += 1
        by_unit[unit][1] += watts
        if kind == 'clock buffer':
            family = re.sub(r'\[\d+\]', '[*]', re.sub(r'_\d+', '_N', instance))
            clock_buffers[family][0] += 1
            clock_buffers[family][1] += watts
        if kind == 'SRAM':
            pin = activity_name(instance, 'ce_in')
            if pin not in activity:
                fail(f'no activity for {pin}')
            srams.append((instance, watts, activity[pin][1]))
        if kind == 'flop or latch' and '$' in instance:
            pin = activity_name(instance, 'QN')
            if pin not in activity:
                fail(f'no activity for {pin}')
            group = groups[register_group(instance)]
            group['flops'] += 1
            group['watts'] += watts
            group['rates'].append(activity[pin][0] / CLOCK_HZ)
            group['enable'] += has_enable(instance)

    def share(watts):
        return f'{100 * watts / total:.1f}'

    table('By cell class', ['class', 'cells', 'mW', '%'],
          [[kind, count, f'{watts * 1e3:.2f}', share(watts)]
           for kind, (count, watts) in sorted(by_class.items(), key=lambda item: -item[1][1])])
    table('By unit', ['unit', 'cells', 'mW', '%'],
          [[unit, count, f'{watts * 1e3:.2f}', share(watts)]
           for unit, (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1])])
    table('Clock buffers by tree level and net', ['buffers', 'count', 'mW'],
          [[family, count, f'{watts * 1e3:.2f}']
           for family, (count, watts) in sorted(clock_buffers.items(), key=lambda item: -item[1][1])])
    table('SRAMs (chip enable high: share of the workload)', ['instance', 'mW', 'ce high'],
          [[name, f'{watts * 1e3:.2f}', f'{probability:.3f}'] for name, watts, probability in sorted(srams)])

    # A flop's output changes at most once a cycle, so its change rate is a lower bound on its
    # register's load rate. The group's figure is its busiest bit.
    listed = sorted(groups.items(), key=lambda item: -item[1]['watts'])
    flop_watts = sum(group['watts'] for group in groups.values())
    table(f'Register groups by power (first {args.groups} of {len(groups)}, {flop_watts * 1e3:.2f} mW in all)',
          ['group', 'flops', 'with enable', 'mW', 'uW a flop', 'changes a cycle, busiest bit', 'mean bit'],
          [[name, group['flops'], group['enable'], f'{group["watts"] * 1e3:.3f}',
            f'{group["watts"] * 1e6 / group["flops"]:.2f}', f'{max(group["rates"]):.4f}',
            f'{sum(group["rates"]) / len(group["rates"]):.4f}']
           for name, group in listed[:args.groups]])

    enabled = [group for group in groups.values() if group['enable']]
    print(f'flops with a hold enable: {sum(group["enable"] for group in enabled)} of '
          f'{sum(group["flops"] for group in groups.values())}, '
          f'{sum(group["watts"] for group in enabled) * 1e3:.2f} mW')


if __name__ == '__main__':
    sys.exit(main())
