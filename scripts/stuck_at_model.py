import gzip
import re
from pathlib import Path

LIBERTY_ITEM = re.compile(
    r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class NetlistError(Exception):
    pass


# LIBERTY

def liberty_groups(text):
    """Yield (path, attributes) for every group, with path the list of (kind, name) from the library down."""
    stack = []
    for match in LIBERTY_ITEM.finditer(COMMENT.sub('', text)):
        kind, name, close, key, value = match.groups()
        if kind:
            stack.append((kind, name.replace('"', '').strip(), {}))
        elif close:
            if stack:
                done = stack.pop()
                yield [(k, n) for k, n, _ in stack] + [(done[0], done[1])], done[2]
        elif stack:
            value = value.strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1][2].setdefault(key, value.replace('\\\n', ' '))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        names = set(re.findall(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text))
        if not names & wanted:
            continue
        bus_types = {}
        for groups, attributes in liberty_groups(text):
            kinds = [k for k, _ in groups]
            if kinds == ['library', 'type']:
                bus_types[groups[-1][1]] = int(attributes.get('bit_width', '1'))
                continue
            if len(groups) < 2 or groups[1][0] != 'cell' or groups[1][1] not in wanted:
                continue
            cell = cells.setdefault(groups[1][1], {'pins': {}, 'buses': {}, 'seq': None, 'attributes': {},
                                                  'memory': False})
            if len(groups) == 2:
                cell['attributes'] = attributes
            elif len(groups) == 3:
                kind, name = groups[2]
                if kind == 'pin':
                    cell['pins'][name] = attributes
                elif kind == 'bus':
                    width = bus_types.get(attributes.get('bus_type'))
                    if width is None:
                        raise NetlistError(f'bus {name} of {groups[1][1]} has no type width')
                    cell['buses'][name] = dict(attributes, width=width)
                elif kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                    cell['seq'] = (kind, name, attributes)
                elif kind == 'memory':
                    cell['memory'] = True
    missing = wanted - set(cells)
    if missing:
        raise NetlistError('cells without a Liberty description: ' + ' '.join(sorted(missing)))
    return cells


# BOOLEAN FUNCTIONS

def parse_function(text, variables):
    """Return a function of a dict of variable values, from a Liberty function string."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&|+^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            node = expression()
            if take() != ')':
                raise NetlistError(f'unbalanced function {text}')
        elif token == '!':
            node = ('not', primary())
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token in variables:
            node = ('var', token)
        else:
            raise NetlistError(f'unknown name {token} in function {text}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise NetlistError(f'unparsed function {text}')

    def evaluate(node, values):
        kind = node[0]
        if kind == 'var':
            return values[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return 1 - evaluate(node[1], values)
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


def truth_table(function, inputs):
    table = 0
    for minterm in range(1 << len(inputs)):
        values = {name: (minterm >> index) & 1 for index, name in enumerate(inputs)}
        if function(values):
            table |= 1 << minterm
    return table


def prime_implicants(table, count):
    """Every prime implicant of the on-set, as (care mask, value mask). The full set of primes gives an exact
    three-valued evaluation, which a smaller cover would not."""
    size = 3 ** count
    implicant = bytearray(size)
    digits = []
    for code in range(size):
        rest, cube = code, []
        for _ in range(count):
            cube.append(rest % 3)
            rest //= 3
        digits.append(cube)
    powers = [3 ** index for index in range(count)]
    for code in range(size):
        cube = digits[code]
        if 2 not in cube:
            minterm = sum(bit << index for index, bit in enumerate(cube))
            implicant[code] = (table >> minterm) & 1
        else:
            index = cube.index(2)
            base = code - 2 * powers[index]
            implicant[code] = implicant[base] & implicant[base + powers[index]]
    primes = []
    for code in range(size):
        if not implicant[code]:
            continue
        cube = digits[code]
        if any(cube[index] != 2 and implicant[code + (2 - cube[index]) * powers[index]] for index in range(count)):
            continue
        care = sum(1 << index for index in range(count) if cube[index] != 2)
        value = sum(1 << index for index in range(count) if cube[index] == 1)
        primes.append((care, value))
    return primes


def simple_kind(table, count):
    """BUF, INV, AND, NAND, OR or NOR where the table is one of them, for fault collapsing."""
    full = (1 << (1 << count)) - 1
    if count == 1:
        return {0b10: 'buf', 0b01: 'inv'}.get(table)
    if count < 2:
        return None
    top = 1 << ((1 << count) - 1)
    if table == top:
        return 'and'
    if table == full ^ top:
        return 'nand'
    if table == full ^ 1:
        return 'or'
    if table == 1:
        return 'nor'
    return None


# CELL MODELS

def cell_models(liberty):
    models = {}
    for name, cell in liberty.items():
        pins = cell['pins']
        directions = {pin: attributes.get('direction') for pin, attributes in pins.items()}
        inputs = [pin for pin, direction in directions.items() if direction == 'input']
        outputs = [pin for pin, direction in directions.items() if direction == 'output']
        model = {'name': name, 'inputs': inputs, 'outputs': outputs}
        if cell['memory'] or (cell['buses'] and not any('function' in pins[pin] for pin in outputs)):
            ins, outs = [], []
            for pin, attributes in list(pins.items()):
                (ins if attributes.get('direction') == 'input' else outs).append((pin, 1))
            for bus, attributes in cell['buses'].items():
                (ins if attributes.get('direction') == 'input' else outs).append((bus, attributes['width']))
            model.update(kind='macro', ports_in=ins, ports_out=outs)
            model['inputs'] = [f'{pin}[{bit}]' if width > 1 else pin for pin, width in ins
                               for bit in range(width)]
            model['outputs'] = [f'{pin}[{bit}]' if width > 1 else pin for pin, width in outs
                                for bit in range(width)]
        elif cell['attributes'].get('clock_gating_integrated_cell') == 'latch_posedge_precontrol':
            role = {}
            for pin, attributes in pins.items():
                for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                            'clock_gate_out_pin'):
                    if attributes.get(key) == 'true':
                        role[key] = pin
            if len(role) != 4:
                raise NetlistError(f'clock gate {name} lacks a clock, enable, test or output pin')
            model.update(kind='icg', inputs=[role['clock_gate_clock_pin'], role['clock_gate_enable_pin'],
                                             role['clock_gate_test_pin']],
                         outputs=[role['clock_gate_out_pin']])
        elif cell['seq'] is not None:
            kind, variables, attributes = cell['seq']
            if kind != 'ff' or set(attributes) - {'clocked_on', 'next_state', 'power_down_function'}:
                raise NetlistError(f'sequential cell {name} is not a plain rising-edge flop ({kind})')
            state, inverse = [v.strip() for v in variables.split(',')]
            clock = attributes['clocked_on'].strip()
            if clock not in inputs:
                raise NetlistError(f'flop {name} is clocked on {clock}, which is not a plain input pin')
            data = [pin for pin in inputs if pin != clock]
            next_table = truth_table(parse_function(attributes['next_state'], data), data)
            output_inverted = []
            for pin in outputs:
                function = pins[pin].get('function', '').strip()
                if function not in (state, inverse):
                    raise NetlistError(f'flop {name} output {pin} is {function}, not {state} or {inverse}')
                output_inverted.append(int(function == inverse))
            model.update(kind='flop', clock=clock, data=data, next_table=next_table,
                         next_on=prime_implicants(next_table, len(data)),
                         next_off=prime_implicants(((1 << (1 << len(data))) - 1) ^ next_table, len(data)),
                         output_inverted=output_inverted)
        else:
            covers, tables = [], []
            for pin in outputs:
                if 'function' not in pins[pin]:
                    raise NetlistError(f'output {pin} of {name} has no function')
                table = truth_table(parse_function(pins[pin]['function'], inputs), inputs)
                full = (1 << (1 << len(inputs))) - 1
                tables.append(table)
                covers.append((prime_implicants(table, len(inputs)), prime_implicants(full ^ table, len(inputs))))
            model.update(kind='comb', covers=covers, tables=tables,
                         simple=simple_kind(tables[0], len(inputs)) if len(outputs) == 1 else None)
        models[name] = model
    return models


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r'//[^\n]*', '', COMMENT.sub('', text))
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        raise NetlistError(f'no module in {path}')
    body = module.group(3)
    name_pattern = r'(\\\S+\s|[A-Za-z_][\w$]*)'
    ports = []
    statements = [s.strip() for s in body.split(';')]
    instances, assigns = [], []
    for statement in statements:
        if not statement:
            continue
        head = re.match(r'(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
        if head:
            if head.group(1) == 'inout':
                raise NetlistError('inout ports are not supported')
            for port in head.group(5).split(','):
                port = port.strip()
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    step = 1 if high >= low else -1
                    bits = [f'{port}[{bit}]' for bit in range(low, high + step, step)] if step == 1 else \
                        [f'{port}[{bit}]' for bit in range(low, high - 1, -1)]
                    bits = sorted(bits, key=lambda b: int(b[b.rindex('[') + 1:-1]))
                    ports.append((head.group(1), port, bits))
                else:
                    ports.append((head.group(1), port, [port]))
            continue
        if re.match(r'(wire|reg|supply0|supply1|tri)\b', statement):
            continue
        if statement.startswith('assign'):
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
            assigns.append((normal_net(match.group(1)), normal_net(match.group(2))))
            continue
        match = re.match(r'([A-Za-z_]\w*)\s+' + name_pattern + r'\s*\((.*)\)$', statement, re.S)
        if not match:
            raise NetlistError(f'unparsed statement: {statement[:120]}')
        cell, instance, connections = match.group(1), match.group(2).strip(), match.group(3)
        if instance.startswith('\\'):
            instance = instance[1:]
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections):
            if nets.startswith('{'):
                pins[pin] = [normal_net(n) for n in split_concat(nets[1:-1])]
            elif nets:
                pins[pin] = [normal_net(nets)]
        instances.append((cell, instance, pins))
    return module.group(1), ports, instances, assigns


def split_concat(text):
    return [part.strip() for part in re.findall(r'\\\S+\s|[^,\s]+', text) if part.strip() and part.strip() != ',']


def normal_net(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    if re.fullmatch(r"1'b[01]", name):
        return 'const' + name[-1]
    if re.fullmatch(r"\d+'[bhd]\w+", name):
        raise NetlistError(f'multi-bit constant {name} in a connection')
    return name
