#!/usr/bin/env python3
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HELD = {'clk': 'clk', 'reg_clk': 'reg_clk', 'test_mode': "1'b1", 'rst_n': "1'b1", 'reg_rst_n': "1'b1",
        'test_scan_en': 'scan_enable', 'test_scan_in': "8'd0"}
NOT_DETECTED = ('undetected', 'tied', 'unused', 'synchronizer', 'sram', 'blocked', 'redundant')


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def read_pattern_file(path):
    header, patterns, current = {}, [], None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] in ('design', 'inputs', 'outputs', 'chains'):
            header[words[0]] = words[1:]
        elif words[0] == 'pattern':
            current = {'load': {}, 'unload': {}}
        elif words[0] in ('pi', 'po'):
            current[words[0]] = words[1]
        elif words[0] in ('load', 'unload'):
            current[words[0]][int(words[1])] = words[2]
        elif words[0] == 'end':
            patterns.append(current)
    return header, patterns


def read_ports(netlist_text):
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);', netlist_text, re.S)
    ports = []
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);',
                                              netlist_text, re.M):
        high = int(re.findall(r'\d+', width)[0]) if width else None
        for name in names.split(','):
            ports.append((direction, name.strip(), high))
    return module.group(1), ports


# FAULTY NETLIST
# The faulted pin is taken off its net and tied to the constant. An output pin leaves its net, which the constant
# then drives, so that every load sees the stuck value.
def faulty_netlist(text, instance, pin, value, output):
    head = re.compile(r'\n\s*\w+\s+' + re.escape(escaped(instance)).replace('\\ ', r'\s') + r'\s*\(')
    match = head.search(text)
    if not match:
        raise SystemExit(f'instance {instance} not found in the netlist')
    end = text.index(';', match.end())
    statement = text[match.start():end]
    bus = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
    name = bus.group(1) if bus else pin
    connection = re.search(r'\.' + name + r'\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', statement)
    if not connection:
        raise SystemExit(f'pin {pin} of {instance} is not connected in the netlist')
    nets = connection.group(1)
    constant = f"1'b{value}"
    extra = ''
    if bus:
        parts = re.findall(r'\\\S+\s|[^,\s{}]+', nets[1:-1])
        position = len(parts) - 1 - int(bus.group(2))
        net = parts[position].strip()
        parts[position] = 'stuck_at_open' if output else constant
        replacement = '{' + ', '.join(p.strip() if not p.startswith('\\') else p for p in parts) + '}'
    else:
        net = nets
        replacement = 'stuck_at_open' if output else constant
    if output:
        target = net if not net.startswith('\\') else net + ' '
        extra = f' wire stuck_at_open;\n assign {target} = {constant};\n'
    statement = statement[:connection.start(1)] + replacement + statement[connection.end(1):]
    text = text[:match.start()] + statement + text[end:]
    last = text.rindex('endmodule')
    return text[:last] + extra + text[last:]


# LOAD PORT
# Every chained flop's SI pin is taken through a multiplexer from a new port, so that one edge with the scan enable
# high loads every state at once. With the load select low the pin sees its own net again, which a flop with its
# scan enable stuck high then captures.
def with_load_port(text, flops):
    index = {name: k for k, name in enumerate(flops)}
    module = re.search(r'\bmodule\s+\S+\s*\(', text)
    text = text[:module.end()] + 'stuck_at_load, stuck_at_select, ' + text[module.end():]
    body = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.S).end()
    statements = text[body:].split(';')
    sources = [None] * len(flops)
    for position, statement in enumerate(statements):
        head = re.match(r'\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', statement)
        if not head:
            continue
        name = head.group(1).lstrip('\\')
        if name not in index:
            continue
        connection = re.search(r'\.SI\s*\(\s*([^()]*?)\s*\)', statement)
        if not connection:
            raise SystemExit(f'{name} has no SI connection')
        k = index[name]
        source = connection.group(1)
        sources[k] = source + ' ' if source.startswith('\\') else source
        statements[position] = (statement[:connection.start(1)] + f'stuck_at_si[{k}]' +
                                statement[connection.end(1):])
    missing = [flops[k] for k, source in enumerate(sources) if source is None]
    if missing:
        raise SystemExit(f'{len(missing)} chained flops not found in the netlist, first {missing[0]}')
    text = text[:body] + ';'.join(statements)
    declarations = [f'\n input [{len(flops) - 1}:0] stuck_at_load;', ' input stuck_at_select;',
                    f' wire [{len(flops) - 1}:0] stuck_at_si;']
    declarations += [f' assign stuck_at_si[{k}] = stuck_at_select ? stuck_at_load[{k}] : {source};'
                     for k, source in enumerate(sources)]
    last = text.rindex('endmodule')
    return text[:last] + '\n'.join(declarations) + '\n' + text[last:]


# BENCH
def write_bench(path, top, ports, chains, inputs, outputs, data, count):
    free = {name: index for index, name in enumerate(inputs)}
    flops = [name for chain in chains for name, _ in chain]
    lines = ['`timescale 1ns/1ps', 'module stuck_at_tb;', '',
             f'  localparam int PATTERNS = {count};', f'  localparam int FLOPS = {len(flops)};',
             f'  localparam int INPUTS = {len(inputs)};', '',
             '  logic clk = 1\'b0;', '  logic reg_clk = 1\'b0;', '  logic scan_enable = 1\'b1;',
             '  logic select = 1\'b1;',
             '  logic [FLOPS-1:0] loads [PATTERNS];', '  logic [INPUTS-1:0] values [PATTERNS];',
             '  logic [FLOPS-1:0] state;', '  logic [INPUTS-1:0] pi;', '']
    connections = ['    .stuck_at_load(state)', '    .stuck_at_select(select)']
    for direction, name, high in ports:
        if direction == 'output':
            width = f'[{high}:0] ' if high is not None else ''
            lines.append(f'  wire {width}out_{name};')
            connections.append(f'    .{name}(out_{name})')
        elif name in HELD:
            connections.append(f'    .{name}({HELD[name]})')
        else:
            bits = [f'{name}[{b}]' for b in range(high, -1, -1)] if high is not None else [name]
            connections.append(f'    .{name}({{{", ".join(f"pi[{free[b]}]" for b in bits)}}})')
    lines += ['', f'  {top} dut (', ',\n'.join(connections), '  );', '']
    lines.append('  function automatic string captured();')
    lines.append('    string text = "";')
    for name in flops:
        lines.append(f'    text = {{text, bit_text(~dut.{escaped(name)}.QN)}};')
    lines.append('    return text;')
    lines.append('  endfunction')
    lines.append('  function automatic string strobed();')
    lines.append('    string text = "";')
    for name in outputs:
        port = name.split('[')[0]
        index = name[len(port):]
        lines.append(f'    text = {{text, bit_text(out_{port}{index})}};')
    lines.append('    return text;')
    lines.append('  endfunction')
    lines += ['', '  function automatic string bit_text(logic value);',
              '    return value === 1\'b1 ? "1" : value === 1\'b0 ? "0" : "X";', '  endfunction', '',
              '  int out;', '  initial begin',
              f'    $readmemb("{data}/loads.mem", loads);', f'    $readmemb("{data}/inputs.mem", values);',
              '    out = $fopen("responses.txt", "w");',
              '    for (int p = 0; p < PATTERNS; p++) begin',
              '      state = loads[p];', '      pi = values[p];', '      scan_enable = 1\'b1;', '      select = 1\'b1;',
              '      #5 clk = 1\'b1; reg_clk = 1\'b1;', '      #5 clk = 1\'b0; reg_clk = 1\'b0;',
              '      scan_enable = 1\'b0;', '      select = 1\'b0;', '      #10;',
              '      $fwrite(out, "%s ", strobed());',
              '      #5 clk = 1\'b1;', '      #5 clk = 1\'b0;', '      #5 clk = 1\'b1;', '      #5 clk = 1\'b0;',
              '      #5 reg_clk = 1\'b1;', '      #5 reg_clk = 1\'b0;', '      #5;',
              '      $fwrite(out, "%s\\n", captured());', '    end', '    $fclose(out);', '    $finish;', '  end',
              '', 'endmodule']
    Path(path).write_text('\n'.join(lines) + '\n')


def run_simulation(folder, bench, netlist):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / 'sim.log'
    with open(log, 'w') as handle:
        status = subprocess.run([str(ROOT / 'tools/simulate.sh'), str(folder / 'build'), 'stuck_at_tb', str(bench),
                                 str(ROOT / 'sim/fakeram_256x64.sv'), str(netlist)], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=3600).returncode
    responses = folder / 'responses.txt'
    if status or not responses.exists():
        raise SystemExit(f'the simulation in {folder} ended with exit {status}, see {log}')
    # Each run's build folder takes about 300 MB, and 21 of them filled the disk once
    shutil.rmtree(folder / 'build', ignore_errors=True)
    if netlist.parent == folder:
        netlist.unlink()
    return [line.split() for line in responses.read_text().splitlines()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('results', help='build folder of a stuck_at.py run')
    parser.add_argument('out')
    parser.add_argument('--sample', type=int, default=20)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patterns', type=int, default=128, help='kept patterns to simulate')
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()

    # Absolute, since each simulation runs in its own folder
    results, out = Path(args.results).resolve(), Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    header, patterns = read_pattern_file(results / 'patterns.txt')
    chains = json.loads((results / 'chains.json').read_text())
    text = Path(args.netlist).read_text()
    top, ports = read_ports(text)

    # SAMPLE
    # Half detected in capture, half not detected or untestable, drawn with the seed
    faults = []
    for line in (results / 'faults.txt').read_text().splitlines():
        name, stuck, direction, result, capture, _, possible = line.split()
        instance, pin = name.rsplit('/', 1)
        faults.append((instance, pin, int(stuck[-1]), result, int(capture), direction == 'output',
                       possible == 'possible'))
    draw = random.Random(args.seed)
    detected = [f for f in faults if f[3] == 'detected']
    others = [f for f in faults if f[3] in NOT_DETECTED]
    sample = draw.sample(detected, args.sample // 2) + draw.sample(others, args.sample - args.sample // 2)

    # Patterns: those that first detect the sampled faults, then others drawn with the seed
    chosen = sorted({f[4] for f in sample if f[3] == 'detected'})
    rest = [p for p in range(len(patterns)) if p not in chosen]
    chosen = sorted(chosen + draw.sample(rest, min(len(rest), max(0, args.patterns - len(chosen)))))
    with open(out / 'loads.mem', 'w') as handle:
        for p in chosen:
            bits = ''.join(patterns[p]['load'][c] for c in range(len(chains)))
            handle.write(bits[::-1] + '\n')
    with open(out / 'inputs.mem', 'w') as handle:
        for p in chosen:
            handle.write(patterns[p]['pi'][::-1] + '\n')
    flops = [name for chain in chains for name, _ in chain]
    bench = out / 'stuck_at_tb.sv'
    write_bench(bench, top, ports, chains, header['inputs'], header['outputs'], out.resolve(), len(chosen))

    # RUNS
    (out / 'good').mkdir(parents=True, exist_ok=True)
    good_netlist = out / 'good' / 'netlist.v'
    good_netlist.write_text(with_load_port(text, flops))
    jobs = [('good', out / 'good', good_netlist)]
    for index, (instance, pin, value, _, _, output, _) in enumerate(sample):
        folder = out / f'fault{index:02d}'
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / 'faulty.v'
        netlist.write_text(with_load_port(faulty_netlist(text, instance, pin, value, output), flops))
        jobs.append((f'fault{index:02d}', folder, netlist))
    with ThreadPoolExecutor(args.jobs) as pool:
        runs = dict(zip([j[0] for j in jobs], pool.map(lambda j: run_simulation(j[1], bench, j[2]), jobs)))

    # GOOD MACHINE
    good = runs['good']
    expected = [(patterns[p]['po'], ''.join(patterns[p]['unload'][c] for c in range(len(chains)))) for p in chosen]
    mismatches = known = 0
    for (po, unload), (sim_po, sim_unload) in zip(expected, good):
        for want, got in zip(po + unload, sim_po + sim_unload):
            if want != 'X':
                known += 1
                mismatches += want != got
    simulator_known = sum(c != 'X' for line in good for c in ''.join(line))
    rows = [f'good machine: {len(chosen)} patterns, {known} expected bits not X, {mismatches} differ from the '
            f'simulator; the simulator gives {simulator_known} known bits in all']

    # FAULTS
    failures = mismatches > 0
    rows.append('| fault | tool | differences at expected bits | differences at X bits | agree |')
    rows.append('|---|---|---|---|---|')
    for index, (instance, pin, value, result, _, _, possible) in enumerate(sample):
        faulty = runs[f'fault{index:02d}']
        at_known = at_unknown = 0
        for (po, unload), (g_po, g_unload), (f_po, f_unload) in zip(expected, good, faulty):
            for want, g, f in zip(po + unload, g_po + g_unload, f_po + f_unload):
                if g != f and 'X' not in (g, f):
                    if want != 'X':
                        at_known += 1
                    else:
                        at_unknown += 1
        # A fault whose faulty value was unknown to the tool where the good one was known may show a difference
        # in the simulator, whose SRAMs keep data from earlier patterns
        agree = (at_known > 0) == (result == 'detected') or (possible and result != 'detected')
        failures |= not agree
        claim = result + (', possibly detected' if possible else '')
        rows.append(f'| {instance}/{pin} stuck-at-{value} | {claim} | {at_known} | {at_unknown} | '
                    f'{"yes" if agree else "NO"} |')
    report = '\n'.join(rows)
    (out / 'report.md').write_text(report + '\n')
    print(report)
    print(('FAIL' if failures else 'PASS') + ' stuck_at_check')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
