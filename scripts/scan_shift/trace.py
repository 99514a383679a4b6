"""Scan chains traced through gate netlists, from each scan_in bit to its scan_out bit, and
through a level's own chain between scan_top_in and scan_top_out"""

import re

from netlist import Nets


class ChainError(Exception):
    pass


# A level's own chain outside the scan_in and scan_out buses, by its input and output port
OWN_CHAINS = {'scan_top_in': 'scan_top_out'}
CHAIN_OUTPUTS = set(OWN_CHAINS.values())


class Tracer:
    """Follows SI and QN connections through buffers, inverters, lockup latches and
    hardened blocks, and counts each chain's flops and inversions."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traced = {}

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            names = self.modules[master].bits(pin)
            if len(names) != count:
                raise ChainError(f'{master}.{pin} has {len(names)} bits but {count} are connected')
            return names
        if count == 1:
            return [pin]
        return [f'{pin}[{index}]' for index in range(count - 1, -1, -1)]

    def is_input(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin) == 'input'
        if master in self.cells:
            return self.cells[master].pins.get(pin) == 'input'
        return False

    def role(self, cell, pin):
        """What a chain signal arriving at this pin passes through, with its inversion."""
        others = {name: 0 for name in cell.inputs if name != pin}
        if len(cell.outputs) != 1:
            return None, None
        output = cell.outputs[0]
        if cell.kind == 'ff' and pin == 'SI' and 'SE' in cell.pins:
            others['SE'] = 1
            return 'flop', cell.follows(output, pin, others)
        if cell.kind == 'latch' and pin in cell.data_pins():
            return 'latch', cell.follows(output, pin, others)
        if cell.kind == 'logic' and cell.inputs == [pin]:
            inversion = cell.follows(output, pin, others)
            if inversion is not None:
                return 'buffer', inversion
        return None, None

    def next_elements(self, nets, start):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        stack = [(start, 0)]
        visited = set()
        while stack:
            net, inversion = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in nets.output_ports.get(net, []):
                if port in CHAIN_OUTPUTS or re.fullmatch(r'scan_out\[\d+\]', port):
                    found.append(('end', None, port, port, inversion))
            for master, instance, pin in nets.loads.get(net, []):
                if master in self.modules:
                    match = re.fullmatch(r'scan_in\[(\d+)\]', pin)
                    if match:
                        found.append(('block', master, instance, int(match.group(1)), inversion))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    continue
                role, polarity = self.role(cell, pin)
                if role in ('flop', 'latch'):
                    found.append((role, master, instance, pin, inversion ^ polarity))
                elif role == 'buffer':
                    output_net = nets.pin_nets.get((instance, cell.outputs[0]))
                    if output_net is not None:
                        stack.append((output_net, inversion ^ polarity))
        return found

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        nets = Nets(module)
        nets.connect(self.pin_bits, self.is_input)

        inputs = module.bits('scan_in')
        if inputs == ['scan_in']:
            raise ChainError(f'{name} has no scan_in bus')
        chains = []
        on_chain = set()
        for index in sorted(int(re.search(r'\[(\d+)\]', bit).group(1)) for bit in inputs):
            chains.append(self.walk(name, nets, str(index), f'scan_in[{index}]', f'scan_out[{index}]', on_chain))
            chains[-1]['index'] = index
        for source, sink in OWN_CHAINS.items():
            if source in module.ports:
                if sink not in module.ports:
                    raise ChainError(f'{name} has {source} but no {sink}')
                chains.append(self.walk(name, nets, 'top', source, sink, on_chain))
                chains[-1]['index'] = None
        for bit, chain in enumerate(chains):
            chain['bit'] = bit

        # scan flops on no chain
        scan_flops = []
        for master, instance, pins in module.instances:
            cell = self.cells.get(master)
            if cell is not None and cell.kind == 'ff' and 'SI' in cell.pins:
                scan_flops.append(instance)
        missing = [instance for instance in scan_flops if instance not in on_chain]
        if missing:
            shown = ', '.join(missing[:5])
            raise ChainError(f'{name}: {len(missing)} scan flops are on no chain, among them {shown}')

        result = {'module': name, 'scan_flops': len(scan_flops), 'chains': chains}
        self.traced[name] = result
        return result

    def walk(self, name, nets, label, source, sink, on_chain):
        net = nets.find(source)
        flops = 0
        parity = 0
        latches = []
        blocks = []
        while True:
            found = self.next_elements(nets, net)
            if not found:
                raise ChainError(f'{name}: chain {label} stops at net {net} after {flops} flops')
            if len(found) > 1:
                targets = ', '.join(f'{kind} {instance}' for kind, _, instance, _, _ in found[:4])
                raise ChainError(f'{name}: chain {label} branches at net {net} into {targets}')
            kind, master, instance, detail, inversion = found[0]
            parity ^= inversion
            if kind == 'end':
                if detail != sink:
                    raise ChainError(f'{name}: chain {label} ends at {detail}')
                break
            element = f'{instance}/scan_in[{detail}]' if kind == 'block' else instance
            if element in on_chain:
                raise ChainError(f'{name}: chain {label} meets {element} a second time')
            on_chain.add(element)

            if kind == 'block':
                inner = next(chain for chain in self.trace(master)['chains'] if chain['index'] == detail)
                flops += inner['flops']
                parity ^= inner['parity']
                latches += [f'{instance}/{latch}' for latch in inner['latches']]
                blocks.append(instance)
                output = f'scan_out[{detail}]'
            else:
                flops += kind == 'flop'
                if kind == 'latch':
                    latches.append(instance)
                output = self.cells[master].outputs[0]
            net = nets.pin_nets.get((instance, output))
            if net is None:
                raise ChainError(f'{name}: chain {label} stops at the open {output} of {instance}')

        return {'name': label, 'input': source, 'output': sink, 'flops': flops, 'parity': parity,
                'latches': latches, 'blocks': blocks}
