#!/usr/bin/env python3
"""Each lane's histogram base, overflow counter and out-of-span counter over four runs of one partition."""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'reset_x'))
sys.path.insert(0, os.path.join(HERE, '..', 'scan_shift'))

from reset_x import run, write_kit_models

BENCH = os.path.join(HERE, 'lane_runs_bench.sv')
SRAM_MODEL = 'tb/fakeram_256x64.sv'
VERDICT = 'PASS lane runs:'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='designs/amt_port.json')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.design) as handle:
        design = json.load(handle)
    models = os.path.join(arguments.out, 'kit_models.v')
    write_kit_models(design['files'], models)

    objects = os.path.join(arguments.out, 'obj')
    run(['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
         '--top-module', 'lane_runs_bench', '--Mdir', objects, '-o', 'bench', '-j', '2',
         models, SRAM_MODEL] + design['files'] + [BENCH],
        os.path.join(arguments.out, 'build.log'))

    log_path = os.path.join(arguments.out, 'simulate.log')
    with open(log_path, 'w') as handle:
        result = subprocess.run([os.path.join(objects, 'bench')], stdout=handle, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(('ERROR', 'FAIL', 'PASS', 'cycles')) or '%Error' in line:
            print(line)
    passed = result.returncode == 0 and any(line.startswith(VERDICT) for line in lines)
    if not passed:
        print(f'FAIL lane runs check: see {log_path}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
