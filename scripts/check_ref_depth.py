#!/usr/bin/env python3
"""Elaboration of the partition at each ring depth: 16, 32 and 64 elaborate, 24 must stop."""

import argparse
import json
import os
import subprocess
import sys

MESSAGE = 'REF_DEPTH must be 16, 32 or 64'
DEPTHS = {16: True, 32: True, 64: True, 24: False}

# The clock gate cell and the SRAM macro as empty modules, since only elaboration is judged
STUBS = '''module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule
module fakeram_256x64(output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                      input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
'''


def run(command, log_path):
    with open(log_path, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='designs/amt_port.json')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.design) as handle:
        design = json.load(handle)
    stubs = os.path.join(arguments.out, 'stubs.v')
    with open(stubs, 'w') as handle:
        handle.write(STUBS)

    failures = 0
    for depth, legal in DEPTHS.items():
        yosys_script = (f'read_verilog -sv -lib {stubs}; '
                        f'read_slang --top {design["top"]} -G REF_DEPTH={depth} {" ".join(design["files"])}; '
                        f'hierarchy -check -top {design["top"]}')
        commands = {
            'yosys': ['yosys', '-p', yosys_script],
            'verilator': ['verilator', '--lint-only', '-Wno-lint', '-Wno-style', '--top-module', design['top'],
                          f'-GREF_DEPTH={depth}', stubs] + design['files'],
        }
        for tool, command in commands.items():
            log_path = os.path.join(arguments.out, f'{tool}_{depth}.log')
            status, log = run(command, log_path)
            stopped = status != 0
            named = MESSAGE in log
            if legal and (stopped or named):
                failures += 1
                print(f'FAIL {tool}: REF_DEPTH {depth} does not elaborate, see {log_path}')
            elif not legal and not (stopped and named):
                failures += 1
                print(f'FAIL {tool}: REF_DEPTH {depth} '
                      + ('stops without the guard\'s message' if stopped else 'elaborates')
                      + f', see {log_path}')
            else:
                print(f'ok   {tool}: REF_DEPTH {depth} ' + ('elaborates' if legal else 'stops with the guard\'s message'))

    if failures:
        print(f'FAIL REF_DEPTH check: {failures} of {2 * len(DEPTHS)} elaborations went the wrong way')
        return 1
    print(f'PASS REF_DEPTH check: 16, 32 and 64 elaborate in Yosys and Verilator, and 24 stops in both')
    return 0


if __name__ == '__main__':
    sys.exit(main())
