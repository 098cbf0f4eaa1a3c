#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pickle
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stuck_at_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
LIBRARY = FLOW_HOME / 'platforms/asap7/lib/NLDM'

# Ports held by the protocol in capture, and their roles in the engine
CLOCK, REG_CLOCK, HELD_ONE, SCAN_ENABLE, SCAN_IN, FREE = 1, 2, 3, 4, 5, 0
HELD_PORTS = {'clk': CLOCK, 'reg_clk': REG_CLOCK, 'test_mode': HELD_ONE, 'rst_n': HELD_ONE,
              'reg_rst_n': HELD_ONE, 'test_scan_en': SCAN_ENABLE, 'test_scan_in': SCAN_IN}
RESET_PORTS = ('rst_n', 'reg_rst_n')
CAPTURE_HELD = {'test_mode': 1, 'rst_n': 1, 'reg_rst_n': 1, 'test_scan_en': 0}
SHIFT_HELD = {'test_mode': 1, 'rst_n': 1, 'reg_rst_n': 1, 'test_scan_en': 1}
KIND_CODE = {'comb': 0, 'flop': 1, 'icg': 2, 'macro': 3}
CLASSES = ['detected', 'chain', 'tied', 'unused', 'synchronizer', 'sram', 'blocked', 'redundant', 'undetected']
UNTESTABLE = ['tied', 'unused', 'synchronizer', 'sram', 'blocked']


def liberty_files():
    files = []
    for flavour in ('RVT', 'LVT', 'SLVT'):
        files += [LIBRARY / f'asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz',
                  LIBRARY / f'asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz',
                  LIBRARY / f'asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz',
                  LIBRARY / f'asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz',
                  LIBRARY / f'asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib']
    return files + [LIBRARY / 'fakeram_256x64.lib']


def cell_library(wanted, build):
    """Cell models from Liberty, cached in the build folder by the files' names, sizes and times."""
    files = liberty_files()
    for path in files:
        if not path.exists():
            raise model.NetlistError(f'missing Liberty file {path}')
    key = hashlib.sha256(repr([(str(p), p.stat().st_size, p.stat().st_mtime) for p in files]).encode() +
                         repr(sorted(wanted)).encode()).hexdigest()[:16]
    cache = build / f'cells_{key}.pickle'
    if cache.exists():
        return pickle.loads(cache.read_bytes())
    models = model.cell_models(model.read_liberty(files, wanted))
    cache.write_bytes(pickle.dumps(models))
    return models


# DESIGN

class Design:
    def __init__(self, netlist, build):
        self.top, self.ports, instances, assigns = model.read_netlist(netlist)
        models = cell_library({cell for cell, _, _ in instances}, build)

        # Nets, with assigned names joined
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in assigns:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.net_id, self.net_name = {}, []

        def net(name):
            name = find(name)
            if name not in self.net_id:
                self.net_id[name] = len(self.net_name)
                self.net_name.append(name)
            return self.net_id[name]

        self.net = net
        self.inputs, self.outputs = [], []
        for direction, _, bits in self.ports:
            (self.inputs if direction == 'input' else self.outputs).extend(bits)
        for bit in self.inputs + self.outputs:
            net(bit)

        # Instances and pins
        self.instances, self.models = [], models
        self.pin_instance, self.pin_name, self.pin_net, self.pin_output = [], [], [], []
        for cell, name, connections in instances:
            cell_model = models[cell]
            nets = {}
            for pin, connected in connections.items():
                if cell_model['kind'] == 'macro':
                    widths = dict(cell_model['ports_in'] + cell_model['ports_out'])
                    if pin not in widths:
                        raise model.NetlistError(f'{name}: cell {cell} has no pin {pin}')
                    if len(connected) != widths[pin]:
                        raise model.NetlistError(f'{name}: pin {pin} takes {widths[pin]} bits, not {len(connected)}')
                    if widths[pin] == 1:
                        nets[pin] = connected[0]
                    else:
                        for position, bit_net in enumerate(connected):
                            nets[f'{pin}[{widths[pin] - 1 - position}]'] = bit_net
                else:
                    if pin not in cell_model['inputs'] + cell_model['outputs']:
                        raise model.NetlistError(f'{name}: cell {cell} has no pin {pin}')
                    if len(connected) != 1:
                        raise model.NetlistError(f'{name}: pin {pin} takes one bit')
                    nets[pin] = connected[0]
            first = len(self.pin_net)
            for pin in cell_model['inputs'] + cell_model['outputs']:
                self.pin_instance.append(len(self.instances))
                self.pin_name.append(pin)
                self.pin_output.append(pin in cell_model['outputs'])
                # An open pin gets a net of its own
                self.pin_net.append(net(nets.get(pin, f'{name}/{pin} (open)')))
            self.instances.append({'name': name, 'cell': cell, 'model': cell_model, 'first': first,
                                   'inputs': len(cell_model['inputs']), 'outputs': len(cell_model['outputs'])})
        self.net_count = len(self.net_name)

        self.driver = [None] * self.net_count
        self.loads = [[] for _ in range(self.net_count)]
        for pin, net_index in enumerate(self.pin_net):
            if self.pin_output[pin]:
                if self.driver[net_index] is not None:
                    raise model.NetlistError(f'net {self.net_name[net_index]} has two drivers')
                self.driver[net_index] = pin
            else:
                self.loads[net_index].append(pin)
        self.input_nets = {bit: self.net_id[find(bit)] for bit in self.inputs}
        self.output_nets = {bit: self.net_id[find(bit)] for bit in self.outputs}
        for bit, net_index in self.input_nets.items():
            if self.driver[net_index] is not None:
                raise model.NetlistError(f'input {bit} is driven inside the block')
        self.order = self.levelize()

    def kind(self, instance):
        return self.instances[instance]['model']['kind']

    def instance_pins(self, instance):
        record = self.instances[instance]
        first, count = record['first'], record['inputs']
        return list(range(first, first + count)), list(range(first + count, first + count + record['outputs']))

    def levelize(self):
        pending = [0] * len(self.instances)
        ready = []
        for index in range(len(self.instances)):
            if self.kind(index) not in ('comb', 'icg'):
                continue
            for pin in self.instance_pins(index)[0]:
                driver = self.driver[self.pin_net[pin]]
                if driver is not None and self.kind(self.pin_instance[driver]) in ('comb', 'icg'):
                    pending[index] += 1
            if not pending[index]:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for pin in self.instance_pins(index)[1]:
                for load in self.loads[self.pin_net[pin]]:
                    other = self.pin_instance[load]
                    if self.kind(other) in ('comb', 'icg'):
                        pending[other] -= 1
                        if pending[other] == 0:
                            ready.append(other)
        if len(order) != sum(1 for i in range(len(self.instances)) if self.kind(i) in ('comb', 'icg')):
            raise model.NetlistError('the netlist has a combinational loop')
        return order

    def simple(self, instance):
        cell_model = self.instances[instance]['model']
        return cell_model.get('simple') if cell_model['kind'] == 'comb' else None


# CHAINS

def trace_chains(design):
    """Each chain from its scan-in port through buffers, inverters and SI pins to its scan-out port, as lists of
    (flop instance, inversions from the scan-in port to the flop's state)."""
    scan_out_nets = {design.output_nets[bit]: bit for bit in design.outputs if bit.startswith('test_scan_out')}
    chains = []
    index = 0
    while f'test_scan_in[{index}]' in design.input_nets:
        net_index = design.input_nets[f'test_scan_in[{index}]']
        inversions, cells, seen = 0, [], set()
        while True:
            stops = []
            frontier = [(net_index, 0)]
            while frontier:
                current, passed = frontier.pop()
                if current in scan_out_nets:
                    stops.append(('port', scan_out_nets[current], passed))
                for pin in design.loads[current]:
                    instance = design.pin_instance[pin]
                    record = design.instances[instance]
                    if record['model']['kind'] == 'flop' and design.pin_name[pin] == 'SI':
                        stops.append(('flop', instance, passed))
                    elif design.simple(instance) in ('buf', 'inv'):
                        output = design.pin_net[design.instance_pins(instance)[1][0]]
                        frontier.append((output, passed + (design.simple(instance) == 'inv')))
            if len(stops) != 1:
                raise model.NetlistError(f'chain {index}: {len(stops)} next stops after {len(cells)} cells')
            kind, stop, passed = stops[0]
            inversions += passed
            if kind == 'port':
                if stop != f'test_scan_out[{index}]':
                    raise model.NetlistError(f'chain {index} ends at {stop}')
                chains.append({'cells': cells, 'out_parity': inversions % 2})
                break
            if stop in seen:
                raise model.NetlistError(f'chain {index} reaches {design.instances[stop]["name"]} twice')
            seen.add(stop)
            cells.append((stop, inversions % 2))
            # The flop's only output is the complement of its state
            outputs = design.instance_pins(stop)[1]
            flop_model = design.instances[stop]['model']
            inversions += state_inverted(flop_model) ^ flop_model['output_inverted'][0]
            net_index = design.pin_net[outputs[0]]
        index += 1
    return chains


def read_chain_file(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'chain':
            current = {'index': int(words[1]), 'length': int(words[words.index('length') + 1]), 'cells': []}
            chains.append(current)
        elif words[0] == 'cell':
            current['cells'].append(words[2])
    return chains


# STRUCTURE

class Structure:
    """Constants, observability and control of every net and pin, from which the untestable classes follow."""

    def __init__(self, design, chains):
        self.design = design
        self.chained = {flop for chain in chains for flop, _ in chain['cells']}
        self.flops = [i for i in range(len(design.instances)) if design.kind(i) == 'flop']
        self.sensitive_cache = {}

    def constants(self, held):
        design = self.design
        value = [None] * design.net_count
        for port, bit_value in held.items():
            for bit, net_index in design.input_nets.items():
                if bit == port or bit.startswith(port + '['):
                    value[net_index] = bit_value
        for index in design.order:
            record = design.instances[index]
            inputs, outputs = design.instance_pins(index)
            known = [value[design.pin_net[pin]] for pin in inputs]
            if record['model']['kind'] == 'icg':
                if known[0] == 0:
                    value[design.pin_net[outputs[0]]] = 0
                continue
            for k, pin in enumerate(outputs):
                on, off = record['model']['covers'][k]
                value[design.pin_net[pin]] = evaluate_cover(on, off, known)
        return value

    def sensitive(self, table, count, position, known):
        key = (table, count, position, tuple(known))
        if key in self.sensitive_cache:
            return self.sensitive_cache[key]
        result = False
        fixed_mask = sum(1 << k for k, v in enumerate(known) if v is not None and k != position)
        fixed_value = sum(1 << k for k, v in enumerate(known) if v == 1 and k != position)
        for minterm in range(1 << count):
            if minterm >> position & 1 or (minterm & fixed_mask) != fixed_value:
                continue
            if (table >> minterm & 1) != (table >> (minterm | 1 << position) & 1):
                result = True
                break
        self.sensitive_cache[key] = result
        return result

    def flop_sensitive(self, instance, position, known):
        cell_model = self.design.instances[instance]['model']
        inputs = cell_model['inputs']
        if inputs[position] == cell_model['clock']:
            return True
        data = cell_model['data']
        data_known = [known[inputs.index(pin)] for pin in data]
        return self.sensitive(cell_model['next_table'], len(data), data.index(inputs[position]), data_known)

    def observability(self, constants, output_nets, transparent=False, opaque=frozenset()):
        """Nets and pins from which a change can reach an output or a chained flop's state with the given
        constants on the other inputs of every cell on the way."""
        design = self.design
        known = constants if constants is not None else [None] * design.net_count
        net_seen = bytearray(design.net_count)
        pin_seen = bytearray(len(design.pin_net))
        work = []

        def mark_pin(pin):
            if not pin_seen[pin]:
                pin_seen[pin] = 1
                net_index = design.pin_net[pin]
                if not net_seen[net_index]:
                    net_seen[net_index] = 1
                    work.append(net_index)

        for net_index in output_nets:
            if not net_seen[net_index]:
                net_seen[net_index] = 1
                work.append(net_index)
        for flop in self.chained:
            inputs = design.instance_pins(flop)[0]
            values = [known[design.pin_net[pin]] for pin in inputs]
            for position, pin in enumerate(inputs):
                if self.flop_sensitive(flop, position, values):
                    mark_pin(pin)
        while work:
            net_index = work.pop()
            driver = design.driver[net_index]
            if driver is None:
                continue
            instance = design.pin_instance[driver]
            record = design.instances[instance]
            kind = record['model']['kind']
            inputs, outputs = design.instance_pins(instance)
            values = [known[design.pin_net[pin]] for pin in inputs]
            if kind == 'comb':
                table = record['model']['tables'][outputs.index(driver)]
                for position, pin in enumerate(inputs):
                    if self.sensitive(table, len(inputs), position, values):
                        mark_pin(pin)
            elif kind == 'flop':
                if instance in self.chained or instance in opaque:
                    continue
                for position, pin in enumerate(inputs):
                    if self.flop_sensitive(instance, position, values):
                        mark_pin(pin)
            elif kind == 'icg':
                mark_pin(inputs[0])
                if values[2] != 1:
                    mark_pin(inputs[1])
                if values[1] != 1:
                    mark_pin(inputs[2])
            elif kind == 'macro' and transparent:
                for pin in inputs:
                    mark_pin(pin)
        return net_seen, pin_seen

    def reached(self, sources, through_macros=False):
        """Nets reached forward from the source nets through every cell but the macros."""
        design = self.design
        seen = bytearray(design.net_count)
        work = list(sources)
        for net_index in work:
            seen[net_index] = 1
        while work:
            net_index = work.pop()
            for pin in design.loads[net_index]:
                instance = design.pin_instance[pin]
                if design.kind(instance) == 'macro' and not through_macros:
                    continue
                for output in design.instance_pins(instance)[1]:
                    target = design.pin_net[output]
                    if not seen[target]:
                        seen[target] = 1
                        work.append(target)
        return seen


def evaluate_cover(on, off, known):
    for care, value in on:
        if all(known[k] == (value >> k & 1) for k in range(len(known)) if care >> k & 1):
            return 1
    for care, value in off:
        if all(known[k] == (value >> k & 1) for k in range(len(known)) if care >> k & 1):
            return 0
    return None


def synchronizer_flops(design, structure):
    """Flops off the chains whose data comes from a reset port through buffers, inverters and such flops."""
    reached = set(design.input_nets[port] for port in RESET_PORTS)
    flops = set()
    changed = True
    while changed:
        changed = False
        for net_index in list(reached):
            for pin in design.loads[net_index]:
                instance = design.pin_instance[pin]
                kind = design.kind(instance)
                follow = design.simple(instance) in ('buf', 'inv')
                if kind == 'flop' and instance not in structure.chained and design.pin_name[pin] != \
                        design.instances[instance]['model']['clock']:
                    follow = True
                    if instance not in flops:
                        flops.add(instance)
                        changed = True
                if follow:
                    for output in design.instance_pins(instance)[1]:
                        if design.pin_net[output] not in reached:
                            reached.add(design.pin_net[output])
                            changed = True
    return flops


# FAULTS

def collapse(design):
    """Equivalence classes of the stuck-at faults of every pin: a simple gate's inputs with its output, and a
    fanout-free net's driver with its load. Fault 2 * pin + value."""
    parent = list(range(2 * len(design.pin_net)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    for index in range(len(design.instances)):
        kind = design.simple(index)
        if kind is None:
            continue
        inputs, outputs = design.instance_pins(index)
        out = outputs[0]
        for pin in inputs:
            if kind == 'buf':
                join(2 * pin, 2 * out)
                join(2 * pin + 1, 2 * out + 1)
            elif kind == 'inv':
                join(2 * pin, 2 * out + 1)
                join(2 * pin + 1, 2 * out)
            elif kind == 'and':
                join(2 * pin, 2 * out)
            elif kind == 'nand':
                join(2 * pin, 2 * out + 1)
            elif kind == 'or':
                join(2 * pin + 1, 2 * out + 1)
            elif kind == 'nor':
                join(2 * pin + 1, 2 * out)
    output_nets = set(design.output_nets.values())
    for net_index in range(design.net_count):
        driver = design.driver[net_index]
        if driver is not None and len(design.loads[net_index]) == 1 and net_index not in output_nets:
            load = design.loads[net_index][0]
            join(2 * driver, 2 * load)
            join(2 * driver + 1, 2 * load + 1)
    return [find(fault) for fault in range(2 * len(design.pin_net))]


def classify(design, structure, chains, representatives):
    """The structural class of each representative fault, or None where it is testable, with the rule's name."""
    capture_outputs = [net for bit, net in design.output_nets.items() if not bit.startswith('test_scan_out')]
    scan_outputs = [net for bit, net in design.output_nets.items() if bit.startswith('test_scan_out')]
    tie_constants = structure.constants({})
    capture_constants = structure.constants(CAPTURE_HELD)
    shift_constants = structure.constants(SHIFT_HELD)
    capture_nets, capture_pins = structure.observability(capture_constants, capture_outputs)
    shift_nets, shift_pins = structure.observability(shift_constants, scan_outputs)
    all_outputs = capture_outputs + scan_outputs
    topology_nets, topology_pins = structure.observability(None, all_outputs, transparent=True)
    opaque_nets, opaque_pins = structure.observability(None, all_outputs)
    synchronizers = synchronizer_flops(design, structure)
    cut_nets, cut_pins = structure.observability(None, all_outputs, transparent=True, opaque=frozenset(synchronizers))

    free_sources = [net for bit, net in design.input_nets.items() if bit.split('[')[0] not in HELD_PORTS]
    free_sources += [design.pin_net[design.instance_pins(flop)[1][0]] for flop in structure.chained]
    free_sources += [net for bit, net in design.input_nets.items() if bit.startswith('test_scan_in')]
    controlled = structure.reached(free_sources)
    macro_outputs = [design.pin_net[pin] for i in range(len(design.instances)) if design.kind(i) == 'macro'
                     for pin in design.instance_pins(i)[1]]
    from_macros = structure.reached(macro_outputs)

    # Synchronizer region: the flops' pins, the nets after them through buffers and inverters with every pin on
    # those nets, and every pin whose only route to an observed point runs through them
    region_nets = set()
    work = [design.pin_net[pin] for flop in synchronizers for pin in design.instance_pins(flop)[1]]
    while work:
        net_index = work.pop()
        if net_index in region_nets:
            continue
        region_nets.add(net_index)
        for pin in design.loads[net_index]:
            instance = design.pin_instance[pin]
            if design.simple(instance) in ('buf', 'inv'):
                work.append(design.pin_net[design.instance_pins(instance)[1][0]])
    synchronizer_pins = set()
    for flop in synchronizers:
        synchronizer_pins.update(sum(design.instance_pins(flop), []))
    for net_index in region_nets:
        synchronizer_pins.update(design.loads[net_index])
        if design.driver[net_index] is not None:
            synchronizer_pins.add(design.driver[net_index])

    def observed(pin, nets, pins):
        return nets[design.pin_net[pin]] if design.pin_output[pin] else pins[pin]

    classes, shift_flags = {}, {}
    for fault in representatives:
        pin, value = fault // 2, fault % 2
        net_index = design.pin_net[pin]
        capture_untestable = capture_constants[net_index] == value or not observed(pin, capture_nets, capture_pins)
        shift_untestable = shift_constants[net_index] == value or not observed(pin, shift_nets, shift_pins)
        shift_flags[fault] = not shift_untestable
        if tie_constants[net_index] == value:
            classes[fault] = 'tied'
        elif not observed(pin, topology_nets, topology_pins):
            classes[fault] = 'unused'
        elif capture_untestable and shift_untestable and (
                pin in synchronizer_pins or not observed(pin, cut_nets, cut_pins)):
            classes[fault] = 'synchronizer'
        elif not observed(pin, opaque_nets, opaque_pins) or (not controlled[net_index] and from_macros[net_index]):
            classes[fault] = 'sram'
        elif capture_untestable and shift_untestable:
            classes[fault] = 'blocked'
        else:
            classes[fault] = None
    facts = {'synchronizer_flops': sorted(design.instances[f]['name'] for f in synchronizers),
             'tied_nets': sum(1 for v in tie_constants if v is not None),
             'capture_constant_nets': sum(1 for v in capture_constants if v is not None),
             'shift_constant_nets': sum(1 for v in shift_constants if v is not None)}
    return classes, shift_flags, facts


# ENGINE

def engine_binary(build):
    source = ROOT / 'scripts/stuck_at_engine.cpp'
    binary = build / 'stuck_at_engine'
    if not binary.exists() or binary.stat().st_mtime < source.stat().st_mtime:
        subprocess.run(['g++', '-O2', '-std=c++17', '-o', str(binary), str(source), '-lcadical'], check=True)
    return binary


def write_model(design, chains, faults, shift_flags, path):
    types, type_index = [], {}
    lines = []
    for record in design.instances:
        cell = record['cell']
        if cell not in type_index:
            type_index[cell] = len(types)
            types.append(record['model'])
    lines.append(f'types {len(types)}')
    for cell_model in types:
        kind = cell_model['kind']
        words = ['type', str(KIND_CODE[kind]), str(len(cell_model['inputs'])), str(len(cell_model['outputs']))]
        if kind == 'comb':
            for on, off in cell_model['covers']:
                for cover in (on, off):
                    words.append(str(len(cover)))
                    words += [f'{care} {value}' for care, value in cover]
        elif kind == 'flop':
            inputs = cell_model['inputs']
            words += [str(inputs.index(cell_model['clock'])), str(len(cell_model['data']))]
            words += [str(inputs.index(pin)) for pin in cell_model['data']]
            for cover in (cell_model['next_on'], cell_model['next_off']):
                words.append(str(len(cover)))
                words += [f'{care} {value}' for care, value in cover]
            words += [str(v) for v in cell_model['output_inverted']]
            words.append(str(state_inverted(cell_model)))
        lines.append(' '.join(words))
    lines.append(f'nets {design.net_count}')
    lines.append(f'instances {len(design.instances)}')
    for record in design.instances:
        first = record['first']
        nets = design.pin_net[first:first + record['inputs'] + record['outputs']]
        lines.append(' '.join([str(type_index[record['cell']])] + [str(n) for n in nets]))
    inputs = primary_inputs(design)
    lines.append(f'inputs {len(inputs)}')
    lines += [f'{design.input_nets[bit]} {role}' for bit, role in inputs]
    outputs = [(design.output_nets[bit], 0) for bit in capture_outputs(design)]
    outputs += [(design.output_nets[bit], 1) for bit in design.outputs if bit.startswith('test_scan_out')]
    lines.append(f'outputs {len(outputs)}')
    lines += [f'{net} {kind}' for net, kind in outputs]
    cells = [flop for chain in chains for flop, _ in chain['cells']]
    lines.append(f'chained {len(cells)}')
    lines += [str(flop) for flop in cells]
    lines.append(f'faults {len(faults)}')
    lines += [f'{fault // 2} {fault % 2} {int(shift_flags[fault])}' for fault in faults]
    lines.append('end')
    Path(path).write_text('\n'.join(lines) + '\n')


def state_inverted(cell_model):
    """1 where the stored variable is the complement of the state (the value D or SI had at the edge)."""
    data = cell_model['data']
    values = {pin: 0 for pin in data}
    values['D'] = 1
    minterm = sum(values[pin] << k for k, pin in enumerate(data))
    return 1 - (cell_model['next_table'] >> minterm & 1)


def primary_inputs(design):
    """Every input bit with its role; the free ones in the order of the pattern file."""
    roles = []
    for bit in design.inputs:
        port = bit.split('[')[0]
        roles.append((bit, HELD_PORTS.get(port, FREE)))
    return roles


def free_inputs(design):
    return [bit for bit, role in primary_inputs(design) if role == FREE]


def capture_outputs(design):
    return [bit for bit in design.outputs if not bit.startswith('test_scan_out')]


# PATTERN FILE

def write_patterns(design, chains, raw_path, pattern_path, note):
    lengths = [len(chain['cells']) for chain in chains]
    lines = [f'# {note}', '# Stuck-at patterns for the full-scan capture of the protocol: load, strobe the outputs,',
             '# clk twice, reg_clk once, unload. Expected values are 0, 1 or X (masked).',
             f'design {design.top}', 'inputs ' + ' '.join(free_inputs(design)),
             'outputs ' + ' '.join(capture_outputs(design)), f'chains {len(chains)}']
    raw = Path(raw_path).read_text().split('\n')
    count = 0
    for index in range(0, len(raw) - 1, 2):
        _, state, free = raw[index].split()
        _, outputs, unload = raw[index + 1].split()
        lines += [f'pattern {count}', f'pi {free}', f'po {outputs}']
        start = 0
        for chain_index, length in enumerate(lengths):
            lines.append(f'load {chain_index} {state[start:start + length]}')
            start += length
        start = 0
        for chain_index, length in enumerate(lengths):
            lines.append(f'unload {chain_index} {unload[start:start + length]}')
            start += length
        lines.append('end')
        count += 1
    Path(pattern_path).write_text('\n'.join(lines) + '\n')
    return count


def read_patterns(design, chains, pattern_path, raw_path):
    """The protocol's pattern file back into the engine's form, checking its header against the design."""
    lengths = [len(chain['cells']) for chain in chains]
    header, patterns, current = {}, [], None
    for number, line in enumerate(Path(pattern_path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key in ('design', 'inputs', 'outputs', 'chains'):
            header[key] = words[1:]
        elif key == 'pattern':
            current = {'load': {}, 'unload': {}}
        elif key in ('pi', 'po'):
            current[key] = words[1] if len(words) > 1 else ''
        elif key in ('load', 'unload'):
            current[key][int(words[1])] = words[2] if len(words) > 2 else ''
        elif key == 'end':
            patterns.append(current)
            current = None
        else:
            raise model.NetlistError(f'{pattern_path}:{number}: unknown line {key}')
    if header.get('design') != [design.top] or header.get('inputs') != free_inputs(design) or \
            header.get('outputs') != capture_outputs(design) or header.get('chains') != [str(len(chains))]:
        raise model.NetlistError(f'{pattern_path}: header does not match the design')
    lines = []
    for index, pattern in enumerate(patterns):
        for key in ('load', 'unload'):
            if sorted(pattern[key]) != list(range(len(chains))) or \
                    [len(pattern[key][c]) for c in range(len(chains))] != lengths:
                raise model.NetlistError(f'{pattern_path}: pattern {index} has a {key} of the wrong shape')
        state = ''.join(pattern['load'][c] for c in range(len(chains)))
        unload = ''.join(pattern['unload'][c] for c in range(len(chains)))
        lines += [f'P {state} {pattern["pi"]}', f'E {pattern["po"]} {unload}']
    Path(raw_path).write_text('\n'.join(lines) + '\n')
    return len(patterns)


# REPORT

def read_status(path):
    status = {}
    for line in Path(path).read_text().splitlines():
        index, flags, capture, shift = (int(w) for w in line.split())
        status[index] = (flags, capture, shift)
    return status


def result_of(flags, structural, proven):
    if flags & 2:
        return 'chain'
    if flags & 1:
        return 'detected'
    return structural or ('redundant' if proven else 'undetected')


def summarize(design, faults, classes, status, pin_count, proven):
    counts = Counter()
    conflicts = []
    possible = 0
    for index, fault in enumerate(faults):
        flags = status[index][0]
        structural = classes[fault]
        if flags & 3 and (structural or fault in proven):
            conflicts.append((fault, structural or 'redundant', flags))
        counts[result_of(flags, structural, fault in proven)] += 1
        possible += bool(flags & 4 and not flags & 3)
    collapsed = len(faults)
    untestable = sum(counts[c] for c in UNTESTABLE)
    detected = counts['detected'] + counts['chain']
    return {'faults': 2 * pin_count, 'collapsed': collapsed,
            'classes': {c: counts[c] for c in CLASSES}, 'untestable': untestable,
            'testable_coverage': 100.0 * detected / max(1, collapsed - untestable),
            'testable_coverage_without_redundant': 100.0 * detected / max(1, collapsed - untestable -
                                                                           counts['redundant']),
            'fault_coverage': 100.0 * detected / max(1, collapsed),
            'possibly_detected': possible,
            'conflicts': [(design.instances[design.pin_instance[f // 2]]['name'] + '/' + design.pin_name[f // 2],
                           f % 2, s, fl) for f, s, fl in conflicts]}


def fault_name(design, fault):
    pin = fault // 2
    return f'{design.instances[design.pin_instance[pin]]["name"]}/{design.pin_name[pin]} stuck-at-{fault % 2}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('build')
    parser.add_argument('--chains', help='chain description to check the traced chains against')
    parser.add_argument('--patterns', help='grade this pattern file in place of generating one')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--max-patterns', type=int, default=32768)
    parser.add_argument('--stall', type=int, default=16, help='batches of 64 without a new detection before stopping')
    parser.add_argument('--one-percent', type=int, default=50, help='share of ones in the random bits')
    parser.add_argument('--atpg-seconds', type=int, default=900, help='time of each test generation job, 0 for none')
    parser.add_argument('--atpg-jobs', type=int, default=4)
    parser.add_argument('--conflicts', type=int, default=5000, help="the SAT solver's limit for one fault")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    netlist_hash = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    try:
        design = Design(args.netlist, build)
        chains = trace_chains(design)
        if args.chains:
            described = read_chain_file(args.chains)
            traced = [[design.instances[f]['name'] for f, _ in chain['cells']] for chain in chains]
            if [c['cells'] for c in described] != traced:
                raise model.NetlistError(f'{args.chains} does not match the chains traced in the netlist')
        structure = Structure(design, chains)
        pin_count = len(design.pin_net)
        representative = collapse(design)
        faults = sorted(set(representative))
        classes, shift_flags, facts = classify(design, structure, chains, faults)
    except model.NetlistError as error:
        print(f'FAIL stuck_at: {error}')
        return 1
    setup = time.time() - start
    print(f'design: {len(design.instances)} cells, {pin_count} pins, {len(chains)} chains of '
          f'{sum(len(c["cells"]) for c in chains)} flops, {len(faults)} collapsed faults; set up in {setup:.0f} s')

    binary = engine_binary(build)
    model_path = build / 'model.txt'
    testable = [f for f in faults if classes[f] is None]
    write_model(design, chains, faults, shift_flags, model_path)
    pattern_path = build / 'patterns.txt'
    if not args.patterns:
        generate_model = build / 'model_testable.txt'
        write_model(design, chains, testable, shift_flags, generate_model)
        run = subprocess.run([str(binary), 'generate', str(generate_model), str(args.seed), str(args.max_patterns),
                              str(args.stall), str(args.one_percent), str(build / 'kept.raw'),
                              str(build / 'generate_status.txt')])
        if run.returncode:
            print(f'FAIL stuck_at: pattern generation ended with exit {run.returncode}')
            return 1
        note = f'random patterns, seed {args.seed}, {args.one_percent}% ones'
        raw = build / 'kept.raw'
        if args.atpg_seconds > 0:
            jobs = []
            for shard in range(args.atpg_jobs):
                log = open(build / f'atpg_{shard}.log', 'w')
                jobs.append(subprocess.Popen(
                    [str(binary), 'atpg', str(generate_model), str(raw), str(args.seed + 1 + shard),
                     str(args.conflicts), str(build / f'atpg_{shard}.raw'), str(build / f'atpg_{shard}.txt'),
                     str(shard), str(args.atpg_jobs), str(args.atpg_seconds)], stderr=log))
            failed = [job.wait() for job in jobs]
            if any(failed):
                print(f'FAIL stuck_at: test generation ended with exits {failed}, see {build}/atpg_*.log')
                return 1
            combined = build / 'combined.raw'
            with open(combined, 'w') as out:
                out.write(raw.read_text())
                for shard in range(args.atpg_jobs):
                    out.write((build / f'atpg_{shard}.raw').read_text())
            raw = combined
            note += f', then SAT-generated tests ({args.atpg_jobs} jobs of {args.atpg_seconds} s)'
        write_patterns(design, chains, raw, pattern_path, note)
    else:
        pattern_path = Path(args.patterns)

    # Faults that the generator proved untestable in capture; a proof holds for any pattern file
    proven = set()
    for shard in range(args.atpg_jobs):
        results = build / f'atpg_{shard}.txt'
        if not results.exists():
            continue
        lines = results.read_text().splitlines()
        if len(lines) != len(testable):
            print(f'FAIL stuck_at: {results} is from another fault list')
            return 1
        for line in lines:
            index, outcome, _ = (int(w) for w in line.split())
            if outcome == 1:
                proven.add(testable[index])

    # Every collapsed fault against the pattern file as written, which also checks its expected values
    try:
        count = read_patterns(design, chains, pattern_path, build / 'graded.raw')
    except model.NetlistError as error:
        print(f'FAIL stuck_at: {error}')
        return 1
    run = subprocess.run([str(binary), 'grade', str(model_path), str(build / 'graded.raw'),
                          str(build / 'status.txt')])
    if run.returncode:
        print(f'FAIL stuck_at: grading {pattern_path} ended with exit {run.returncode}')
        return 1
    status = read_status(build / 'status.txt')
    summary = summarize(design, faults, classes, status, pin_count, proven)
    summary.update(netlist=str(args.netlist), netlist_sha256=netlist_hash, patterns=count, seconds=round(time.time() - start),
                   pattern_file=str(pattern_path), chains=[len(c['cells']) for c in chains], **facts)
    (build / 'summary.json').write_text(json.dumps(summary, indent=1) + '\n')
    (build / 'chains.json').write_text(json.dumps(
        [[[design.instances[f]['name'], parity] for f, parity in chain['cells']] for chain in chains]) + '\n')
    with open(build / 'faults.txt', 'w') as out:
        for index, fault in enumerate(faults):
            flags = status[index][0]
            result = result_of(flags, classes[fault], fault in proven)
            direction = 'output' if design.pin_output[fault // 2] else 'input'
            possible = 'possible' if flags & 4 and not flags & 3 else '-'
            out.write(f'{fault_name(design, fault)} {direction} {result} {status[index][1]} {status[index][2]} '
                      f'{possible}\n')
    print(json.dumps({k: summary[k] for k in ('faults', 'collapsed', 'classes', 'testable_coverage',
                                              'testable_coverage_without_redundant', 'fault_coverage', 'patterns',
                                              'seconds')}))
    if summary['conflicts']:
        print(f'FAIL stuck_at: {len(summary["conflicts"])} faults of an untestable class were detected, '
              f'first {summary["conflicts"][0]}')
        return 1
    print(f'PASS stuck_at: {count} patterns, testable coverage {summary["testable_coverage"]:.2f}%, '
          f'fault coverage {summary["fault_coverage"]:.2f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
