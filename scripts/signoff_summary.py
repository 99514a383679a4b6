#!/usr/bin/env python3
"""Summary of one `make signoff` run, as reStructuredText for the run records.

Reads the run's console log (the lines that flow/signoff.mk prints for each step: 'start',
'done', 'FAIL' and 'SKIP' with the time of day) and the report.json that each `signoff run`
leaves under build/signoff/NAME, and prints each step's start, end and minutes, each
configuration's verdict, and the main figures of each. It stops with an error where a step
that the graph names has no line, or where a report or a figure it prints is missing. The
graph's steps come from flow/signoff.mk:

    make signoff-summary SIGNOFF_LOG=LOG
    python3 scripts/signoff_summary.py LOG BUILD STEP...
"""
import json
import os
import re
import sys

RUNS = ['amt_port', 'amt_port_revb', 'amt_top', 'amt_top_revb']
# figure, heading, scale, format
FIGURES = [('setup_slack_func_SS_ns', 'Setup SS (ps)', 1000, '{:+.1f}'),
           ('hold_slack_func_FF_ns', 'Hold FF, func (ps)', 1000, '{:+.1f}'),
           ('hold_slack_shift_FF_ns', 'Hold FF, shift (ps)', 1000, '{:+.1f}'),
           ('utilisation_pct', 'Utilization (%)', 1, '{:.1f}'),
           ('placed_cells', 'Cells', 1, '{:,.0f}'),
           ('cell_area_um2', 'Cell area (um2)', 1, '{:,.0f}'),
           ('port_skew_ns', 'Port skew (ps)', 1000, '{:.1f}'),
           ('clock_slew_ps', 'Clock slew (ps)', 1, '{:.1f}'),
           ('ir_drop_pct', 'IR drop (%)', 1, '{:.2f}'),
           ('drc_violations', 'DRC', 1, '{:.0f}'),
           ('power_mw', 'Power (mW)', 1, '{:.1f}')]


def minutes(start, end):
    """Minutes between two times of day, across midnight."""
    h0, m0 = map(int, start.split(':'))
    h1, m1 = map(int, end.split(':'))
    return (h1 * 60 + m1 - h0 * 60 - m0) % (24 * 60)


def steps(log, names):
    started, ended = {}, {}
    pattern = re.compile(r'^(start|done|FAIL|SKIP) +([a-z-]+)(?: at (\d\d:\d\d))?')
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            kind, step, time = match.groups()
            # The run ends with a list of every step and its state ('done    STEP'), without a
            # time. Only a step's own end line, which has the time, counts; a skipped step's
            # line has none.
            if time is None and kind in ('done', 'FAIL'):
                continue
            if kind == 'start':
                started[step] = time
            else:
                ended[step] = (kind, time, line.rstrip())
    rows = []
    for step in names:
        if step not in ended:
            raise SystemExit(f'signoff_summary: step {step} has no end line in {log}')
        kind, end, line = ended[step]
        if kind == 'SKIP':
            rows.append((step, '', '', '', 'skipped: ' + line.split(':', 1)[1].strip()))
            continue
        start = started[step]
        verdict = 'passed' if kind == 'done' else 'FAILED'
        rows.append((step, start, end, str(minutes(start, end)), verdict))
    return rows


def table(headings, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [headings] + rows:
        lines.append('   * - ' + (row[0] or ' '))
        lines += ['     - ' + (cell or ' ') for cell in row[1:]]
    return '\n'.join(lines)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    log, build, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(table(['Step', 'Start', 'End', 'Minutes', 'Result'], [list(row) for row in steps(log, names)]))
    print()
    rows = []
    reports = {}
    for name in RUNS:
        path = os.path.join(build, 'signoff', name, 'report.json')
        if not os.path.exists(path):
            raise SystemExit(f'signoff_summary: {path} is missing')
        with open(path) as handle:
            reports[name] = json.load(handle)
    rows.append(['Verdict'] + [reports[name]['verdict'] for name in RUNS])
    for figure, heading, scale, form in FIGURES:
        row = [heading]
        for name in RUNS:
            value = reports[name]['figures'].get(figure)
            if value is None:
                raise SystemExit(f'signoff_summary: {name} has no figure {figure}')
            row.append(form.format(value * scale))
        rows.append(row)
    print(table(['Figure'] + [f'``{name}``' for name in RUNS], rows))


if __name__ == '__main__':
    main()
