#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's gate netlist.

The netlist is written from the layout database, and each chain is traced from scan_in to
scan_out, or from scan_top_in to scan_top_out, through its flops, buffers, lockup latches and
hardened blocks. A pseudo-random
sequence shifted into every chain must then leave it after exactly the traced number of
cycles, with the traced inversion and no unknown bit."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from liberty import Cell, kit_files, read_cells
from netlist import read_modules
from trace import ChainError, Tracer

HERE = os.path.dirname(os.path.abspath(__file__))


def log(message):
    print(message, flush=True)


def run(command, log_path, environment=None):
    """Run a tool with its output in a log, and stop with the log's end if it fails."""
    with open(log_path, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    if result.returncode != 0:
        with open(log_path) as handle:
            sys.stdout.write(''.join(handle.readlines()[-30:]))
        raise SystemExit(f'FAIL {command[0]} exited with {result.returncode}, see {log_path}')


def write_netlist(database, netlist, out):
    if not os.path.isfile(database):
        raise SystemExit(f'FAIL no database {database}')
    name = os.path.splitext(os.path.basename(netlist))[0]
    run(['openroad', '-no_init', '-exit', os.path.join(HERE, 'write_netlist.tcl')],
        os.path.join(out, f'{name}_netlist.log'), {'SCAN_DB': database, 'SCAN_NETLIST': netlist})


def design(name):
    with open(os.path.join('designs', f'{name}.json')) as handle:
        return json.load(handle)


def write_models(modules, model_files, path):
    """Models of exactly the cells that the netlists use, from the kit's Liberty functions."""
    modelled = set()
    for model in model_files:
        with open(model) as handle:
            modelled |= set(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    wanted = masters - set(modules) - modelled

    groups = read_cells(kit_files(), wanted)
    missing = wanted - set(groups)
    if missing:
        raise SystemExit(f'FAIL no Liberty or model for {", ".join(sorted(missing))}')
    cells = {name: Cell(name, group) for name, group in groups.items()}
    with open(path, 'w') as handle:
        handle.write('// Cell models generated from the kit\'s Liberty functions\n\n')
        handle.write('`timescale 1ns / 1ps\n\n')
        for name in sorted(cells):
            handle.write(cells[name].verilog() + '\n')
    return cells


def write_instance(module, clocks, chains, path):
    """The bench's instance: clocks on the shift clock, scan_en high, each chain's input and
    output on its bit of the bench's vectors, every other input low."""
    missing = [port for port in clocks + ['scan_en', 'scan_in', 'scan_out'] if port not in module.ports]
    if missing:
        raise SystemExit(f'FAIL {module.name} has no port {", ".join(missing)}')
    bench_bits = {}
    for chain in chains:
        bench_bits[chain['input']] = f'scan_in_bits[{chain["bit"]}]'
        bench_bits[chain['output']] = f'scan_out_bits[{chain["bit"]}]'
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        if port in clocks:
            signal = 'shift_clock'
        elif port == 'scan_en':
            signal = "1'b1"
        elif all(bit in bench_bits for bit in bits):
            signal = '{' + ', '.join(bench_bits[bit] for bit in bits) + '}'
        elif any(bit in bench_bits for bit in bits):
            raise SystemExit(f'FAIL {module.name}.{port} carries chains on only some of its bits')
        elif module.directions[port] == 'input':
            signal = "'0"
        else:
            signal = ''
        connections.append(f'    .{port}({signal})')
    with open(path, 'w') as handle:
        handle.write(f'  {module.name} dut (\n' + ',\n'.join(connections) + '\n  );\n')


def write_stand_in(module, traced, clock, path):
    """A block with each chain as a shift register of its traced length and inversion,
    shifting while scan_en is high, and every other output left open."""
    ports = ', '.join(module.ports)
    lines = [f'module {module.name} ({ports});']
    for port in module.ports:
        span = module.ranges.get(port)
        width = f' [{span[0]}:{span[1]}]' if span else ''
        lines.append(f'  {module.directions[port]}{width} {port};')
    for chain in traced['chains']:
        bit = chain['bit']
        source = chain['input']
        sink = chain['output']
        length = chain['flops']
        inversion = f"1'b{chain['parity']}"
        if length == 0:
            lines.append(f'  assign {sink} = {source} ^ {inversion};')
            continue
        shifted = f'{{chain_{bit}[{length - 2}:0], {source}}}' if length > 1 else source
        lines.append(f'  reg [{length - 1}:0] chain_{bit};')
        lines.append(f'  always @(posedge {clock}) if (scan_en) chain_{bit} <= {shifted};')
        lines.append(f'  assign {sink} = chain_{bit}[{length - 1}] ^ {inversion};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('// Stand-in of a hardened block with its traced scan chains\n\n')
        handle.write('\n'.join(lines) + '\n')


def simulate_icarus(files, out, name, chains, cycles):
    binary = os.path.join(out, f'{name}.vvp')
    record = os.path.join(out, f'{name}.txt')
    run(['iverilog', '-g2012', '-o', binary, '-s', 'scan_bench', f'-Pscan_bench.Chains={chains}',
         '-I', out] + files, os.path.join(out, f'{name}_compile.log'))
    run(['vvp', '-n', binary, f'+cycles={cycles}', f'+record={record}'],
        os.path.join(out, f'{name}_simulate.log'))
    return record


def simulate_verilator(files, blocks, out, name, chains, cycles):
    """Each block is verilated once and shared by its copies, and every register
    starts at a random value, since two-state simulation has no unknown. The C++
    is built one job at a time: with parallel jobs, the hierarchical makefile
    builds a block's library and verilates the top at once, the top's own build
    compiles the same library beside it, and the two collide on its precompiled
    header (seen once as 'Vamt_port__pch.h.fast: No such file or directory')."""
    build = os.path.join(out, name)
    record = os.path.join(out, f'{name}.txt')
    configuration = os.path.join(out, 'blocks.vlt')
    with open(configuration, 'w') as handle:
        handle.write('`verilator_config\n')
        for block in blocks:
            handle.write(f'hier_block -module "{block}"\n')
    run(['verilator', '--binary', '--timing', '--hierarchical', '--verilate-jobs', '4', '--build-jobs', '1',
         '-Wno-fatal', '-Wno-lint',
         '-Wno-style', '--top-module', 'scan_bench', f'-GChains={chains}', '--Mdir', build,
         '-o', 'scan_bench', f'-I{out}', configuration] + files, os.path.join(out, f'{name}_compile.log'))
    run([os.path.join(build, 'scan_bench'), '+verilator+rand+reset+2', '+verilator+seed+7',
         f'+cycles={cycles}', f'+record={record}'], os.path.join(out, f'{name}_simulate.log'))
    return record


def observed_latency(inputs, outputs):
    """The delay and inversion at which the output repeats the input to its end, over at
    least 64 bits, if any."""
    inverse = inputs.translate(str.maketrans('01', '10'))
    for latency in range(len(outputs) - 63):
        for parity, source in ((0, inputs), (1, inverse)):
            if outputs[latency:] == source[:len(outputs) - latency]:
                return latency, parity
    return None


def judge(chains, record, run_name):
    with open(record) as handle:
        lines = [line.split() for line in handle if line.strip()]
    width = len(lines[0][0])
    failures = 0
    for chain in chains:
        column = width - 1 - chain['bit']
        inputs = ''.join(line[0][column] for line in lines)
        outputs = ''.join(line[1][column] for line in lines)
        length = chain['flops']
        parity = chain['parity']
        window = outputs[length:]
        unknown = sum(bit not in '01' for bit in window)
        expected = inputs[:len(window)]
        if parity:
            expected = expected.translate(str.maketrans('01', '10'))
        wrong = sum(seen != wanted for seen, wanted in zip(window, expected))
        label = f'{run_name}, chain {chain["name"]}: {length} flops, {"inverting" if parity else "not inverting"}'
        if len(window) < length or unknown or wrong:
            failures += 1
            found = observed_latency(inputs, outputs)
            seen = 'no delay matches' if found is None else \
                f'output repeats the input after {found[0]} cycles, {"inverted" if found[1] else "not inverted"}'
            log(f'FAIL {label}: {wrong} of {len(window)} bits wrong, {unknown} unknown; {seen}')
        else:
            known = ', none unknown' if run_name.startswith('four') else ''
            log(f'pass {label}: {len(window)} bits after {length} cycles as traced{known}')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, help='top module of the database')
    parser.add_argument('--db', required=True, help='layout database of the level')
    parser.add_argument('--block', action='append', default=[], metavar='DB',
                        help='layout database of a hardened block inside the level')
    parser.add_argument('--model', action='append', default=[], help='Verilog model of a macro')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()

    # netlists
    netlists = [os.path.join(arguments.out, f'{arguments.level}.v')]
    write_netlist(arguments.db, netlists[0], arguments.out)
    for index, database in enumerate(arguments.block):
        netlists.append(os.path.join(arguments.out, f'block{index}.v'))
        write_netlist(database, netlists[-1], arguments.out)
    modules = {}
    for netlist in netlists:
        modules.update(read_modules(netlist))
    if arguments.level not in modules:
        raise SystemExit(f'FAIL no module {arguments.level} in {netlists[0]}')
    level = modules[arguments.level]
    log(f'netlists written and read: {len(modules)} modules, {time.time() - started:.0f} s')

    # cell models and chains
    models = os.path.join(arguments.out, 'cell_models.v')
    cells = write_models(modules, arguments.model, models)
    try:
        tracer = Tracer(modules, cells)
        traced = tracer.trace(arguments.level)
    except ChainError as error:
        log(f'FAIL {error}')
        return 1
    with open(os.path.join(arguments.out, 'chains.json'), 'w') as handle:
        json.dump(traced, handle, indent=1)
    chains = traced['chains']
    for chain in chains:
        route = ' '.join(chain['latches'] + chain['blocks'])
        log(f'chain {chain["name"]} traced: {chain["flops"]} flops, parity {chain["parity"]}'
            + (f', through {route}' if route else ''))
    log(f'{traced["scan_flops"]} scan flops of {arguments.level} on its chains, {time.time() - started:.0f} s')

    # simulation
    # Without blocks the level runs flat in four states. With blocks it runs flat in two
    # states, since four-state simulation of every copy takes hours, and in four states
    # with each block replaced by a stand-in of its traced chains.
    clocks = [clock['port'] for clock in design(arguments.level)['clocks']]
    write_instance(level, clocks, chains, os.path.join(arguments.out, 'scan_instance.svh'))
    cycles = 2 * max(chain['flops'] for chain in chains) + 64
    bench = os.path.join(HERE, 'scan_bench.sv')
    records = {}
    blocks = sorted(set(modules) - {arguments.level})
    if blocks:
        files = [models] + netlists + arguments.model + [bench]
        records['flat two-state'] = simulate_verilator(files, blocks, arguments.out, 'flat', len(chains), cycles)
        log(f'{cycles} shift cycles of the flat netlist in Verilator, {time.time() - started:.0f} s')
        stand_ins = []
        for block in blocks:
            stand_ins.append(os.path.join(arguments.out, f'{block}_stand_in.v'))
            block_clock = design(block)['clocks'][0]['port']
            write_stand_in(modules[block], tracer.trace(block), block_clock, stand_ins[-1])
        files = [models, netlists[0]] + stand_ins + arguments.model + [bench]
    else:
        files = [models] + netlists + arguments.model + [bench]
    records['four-state'] = simulate_icarus(files, arguments.out, 'four_state', len(chains), cycles)
    log(f'{cycles} shift cycles in four states in Icarus, {time.time() - started:.0f} s')

    failures = sum(judge(chains, record, name) for name, record in records.items())
    if failures:
        log(f'FAIL scan shift of {arguments.level}: {failures} chain runs missed')
        return 1
    log(f'PASS scan shift of {arguments.level}: {len(chains)} chains, runs {", ".join(records)}, '
        f'{time.time() - started:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
