import glob
import gzip
import os
import random
import re
import subprocess

REGISTER = re.compile(r'^(DFF|SDF)')
TIE = re.compile(r'^TIE(HI|LO)')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


def function_key(master):
    return re.sub(r'x\d+(p\d+)?f?_ASAP7_75t_S?[LR]$', '', master)


# liberty

class Library:
    def __init__(self, flow_home, flavours=('L', 'SL')):
        self.cells = {}
        folder = os.path.join(flow_home, 'platforms/asap7/lib/NLDM')
        paths = []
        for flavour in flavours:
            for kind in ('SIMPLE', 'INVBUF', 'AO', 'OA', 'SEQ'):
                paths += glob.glob(os.path.join(folder, f'asap7sc7p5t_{kind}_{flavour}VT_SS_nldm_*.lib*'))
        paths += glob.glob(os.path.join(folder, 'fakeregfile_*.lib'))
        for path in sorted(paths):
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = self.cells.setdefault(match.group(1), {'inputs': [], 'outputs': {}})
                    pin = None
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                if cell is None or pin is None:
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match:
                    if match.group(1) == 'output':
                        cell['outputs'].setdefault(pin, None)
                    elif match.group(1) == 'input' and pin not in cell['inputs']:
                        cell['inputs'].append(pin)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and pin in cell['outputs']:
                    cell['outputs'][pin] = match.group(1)

    def function(self, master, pin):
        text = self.cells.get(master, {}).get('outputs', {}).get(pin)
        if text is None or re.search(r'\bI?QN?\b|IQ', text):
            return None
        return text

    def is_output(self, master, pin):
        base = re.sub(r'\[\d+\]$', '', pin)
        return base in self.cells.get(master, {}).get('outputs', {})


def python_expression(text):
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b1\b', ' MASK ', text)
    text = re.sub(r'\b0\b', ' 0 ', text)
    return text.strip()


def verilog_expression(text, pins):
    text = text.replace('*', ' & ').replace('+', ' | ').replace('!', ' ~')
    text = re.sub(r'\b1\b', "1'b1", text)
    text = re.sub(r'\b0\b', "1'b0", text)
    return re.sub(r'\b([A-Z]\w*)\b', lambda match: pins.get(match.group(1), match.group(1)), text)


# verilog netlists as written by yosys and openroad

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:.,=;#]|\S")


def unescape(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.parse(TOKEN.findall(text))
        self.connect()

    def parse(self, tokens):
        index = 0
        statement = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == ';':
                self.statement(statement)
                statement = []
            elif token in ('endmodule',):
                statement = []
            elif token == 'module':
                while tokens[index] != ';':
                    index += 1
                index += 1
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ('input', 'output', 'inout', 'wire'):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ',':
                    continue
                name = unescape(token)
                if width:
                    self.widths[name] = width
                if head != 'wire':
                    self.ports[name] = head
            return
        if head == 'assign':
            position = tokens.index('=')
            left, _ = self.expression(tokens, 1)
            right, _ = self.expression(tokens, position + 1)
            for bit, (target, source) in enumerate(zip(left, right)):
                self.cells[f'assign_{len(self.cells)}_{bit}'] = {
                    'master': 'assign', 'pins': {'A': source, 'Y': target}}
            return
        master = head
        position = 1
        if tokens[position] == '#':
            depth = 0
            while True:
                if tokens[position] == '(':
                    depth += 1
                elif tokens[position] == ')':
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = unescape(tokens[position])
        position += 2
        pins = {}
        while position < len(tokens) and tokens[position] == '.':
            pin = unescape(tokens[position + 1])
            bits, position = self.expression(tokens, position + 3)
            position += 1
            if tokens[position] == ',':
                position += 1
            if len(bits) == 1 and not master.startswith('fakeregfile'):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
        self.cells[name] = {'master': master, 'pins': pins}

    def expression(self, tokens, position):
        if tokens[position] == ')':
            return [None], position
        if tokens[position] == '{':
            bits = []
            position += 1
            while tokens[position] != '}':
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == ',':
                    position += 1
            return bits, position + 1
        token = tokens[position]
        match = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace('_', '').replace('x', '0').replace('z', '0'),
                        {'b': 2, 'h': 16, 'd': 10}[match.group(2).lower()])
            return [f'const{(value >> bit) & 1}' for bit in reversed(range(width))], position + 1
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            index = tokens[position + 1]
            if tokens[position + 2] == ':':
                high, low = int(index), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)], position + 5
            return [f'{name}[{index}]'], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)], position
        return [name], position

    def connect(self):
        for name, direction in self.ports.items():
            bits = [name]
            if name in self.widths:
                high, low = self.widths[name]
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == 'input':
                    self.driver[bit] = ('port', bit)
                else:
                    self.loads.setdefault(bit, []).append(('port', bit))
        for name, cell in self.cells.items():
            master = cell['master']
            for pin, net in cell['pins'].items():
                if net is None:
                    continue
                if self.output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output_pin(self, master, pin):
        if master == 'assign':
            return pin == 'Y'
        return self.library.is_output(master, pin)

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name]['master']))

    def registers(self):
        return {register_key(name): name for name in self.cells if self.is_register(name)}

    # leaves are register outputs, ports, macro and clock-gate outputs and constants
    def leaf(self, net):
        if net in ('const0', 'const1'):
            return net
        source = self.driver.get(net)
        if source is None:
            return f'undriven:{net}'
        cell, pin = source
        if cell == 'port':
            return f'port:{pin}'
        master = self.cells[cell]['master']
        if master == 'assign':
            return None
        if REGISTER.match(master):
            return f'reg:{register_key(cell)}:{pin}'
        if TIE.match(master):
            return 'const1' if master.startswith('TIEHI') else 'const0'
        if self.library.function(master, pin) is None:
            return f'pin:{cell}/{pin}'
        return None

    def fanin(self, net):
        cell, pin = self.driver[net]
        master = self.cells[cell]['master']
        pins = self.cells[cell]['pins']
        if master == 'assign':
            return [pins['A']]
        return [pins[name] for name in self.library.cells[master]['inputs'] if name in pins]

    # nets in the order of evaluation, leaves first
    def order(self, roots):
        done = set()
        active = set()
        result = []
        for root in roots:
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.leaf(net) is not None:
                    done.add(net)
                    active.discard(net)
                    result.append(net)
                    continue
                if net in active:
                    raise RuntimeError(f'combinational loop through {net}')
                active.add(net)
                stack.append((net, True))
                for source in self.fanin(net):
                    if source not in done:
                        stack.append((source, False))
        return result

    def evaluate(self, roots, leaf_value, mask):
        values = {}
        for net in self.order(roots):
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_value(leaf)
                continue
            cell, pin = self.driver[net]
            master = self.cells[cell]['master']
            pins = self.cells[cell]['pins']
            if master == 'assign':
                values[net] = values[pins['A']]
                continue
            scope = {name: values[pins[name]] for name in self.library.cells[master]['inputs'] if name in pins}
            scope['MASK'] = mask
            values[net] = eval(compiled(self.library.function(master, pin)), {}, scope) & mask
        return values

    def cone_cells(self, roots, stop):
        cells = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen or stop(net) or self.leaf(net) is not None:
                continue
            seen.add(net)
            cell, _ = self.driver[net]
            if cell not in cells:
                cells.append(cell)
            stack += self.fanin(net)
        return cells


_compiled = {}


def compiled(text):
    if text not in _compiled:
        _compiled[text] = compile(python_expression(text), text, 'eval')
    return _compiled[text]


# random patterns with several densities, so that wide AND and OR terms toggle
class Patterns:
    def __init__(self, seed=1, width=256, densities=(1, 2, 3, 4, 5, 6, -2, -3, -4, -5)):
        self.random = random.Random(seed)
        self.width = width
        self.densities = densities
        self.mask = (1 << (width * len(densities))) - 1
        self.values = {'const0': 0, 'const1': self.mask}

    def word(self, density):
        value = self.random.getrandbits(self.width)
        for _ in range(abs(density) - 1):
            value &= self.random.getrandbits(self.width)
        return value ^ ((1 << self.width) - 1) if density < 0 else value

    def __call__(self, leaf):
        if leaf not in self.values:
            value = 0
            for density in self.densities:
                value = (value << self.width) | self.word(density)
            self.values[leaf] = value
        return self.values[leaf]


def balanced(value, mask, margin=16):
    ones = bin(value).count('1')
    return margin <= ones <= bin(mask).count('1') - margin


# combinational comparison of cones by yosys sat, leaves as shared inputs

def safe(name):
    return re.sub(r'\W', '_', name)


def cone_verilog(netlist, prefix, roots, wires, assigns):
    for net in netlist.order(roots):
        wire = prefix + safe(net)
        if wire in wires:
            continue
        wires[wire] = None
        leaf = netlist.leaf(net)
        if leaf is not None:
            assigns.append(f'  assign {wire} = {leaf_wire(leaf)};')
            continue
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell]['master']
        pins = netlist.cells[cell]['pins']
        if master == 'assign':
            assigns.append(f'  assign {wire} = {prefix + safe(pins["A"])};')
            continue
        names = {name: prefix + safe(pins[name]) for name in netlist.library.cells[master]['inputs'] if name in pins}
        assigns.append(f'  assign {wire} = {verilog_expression(netlist.library.function(master, pin), names)};')


def leaf_wire(leaf):
    if leaf == 'const0':
        return "1'b0"
    if leaf == 'const1':
        return "1'b1"
    return 'leaf_' + safe(leaf)


def prove(pairs, work, label):
    # pairs of (name, netlist, net, netlist, net), and the names not proved come back
    os.makedirs(work, exist_ok=True)
    wires = {}
    assigns = []
    outputs = []
    for index, (name, first, first_net, second, second_net) in enumerate(pairs):
        cone_verilog(first, 'a_', [first_net], wires, assigns)
        cone_verilog(second, 'b_', [second_net], wires, assigns)
        outputs.append((f'differ_{index}', f'guard & (a_{safe(first_net)} ^ b_{safe(second_net)})', name))
    leaves = sorted({line.split('= ')[1].rstrip(';') for line in assigns if '= leaf_' in line}) + ['guard']
    path = os.path.join(work, f'{label}.v')
    with open(path, 'w') as handle:
        handle.write(f'module {label} (\n')
        handle.write(',\n'.join([f'  input {leaf}' for leaf in leaves] + [f'  output {output}' for output, _, _ in outputs]))
        handle.write('\n);\n')
        for wire in wires:
            handle.write(f'  wire {wire};\n')
        handle.write('\n'.join(assigns) + '\n')
        for output, expression, _ in outputs:
            handle.write(f'  assign {output} = {expression};\n')
        handle.write('endmodule\n')
    # SAT sweeping in ABC merges the two sides of every proved pair, which leaves its output at constant 0
    aiger = os.path.join(work, f'{label}.aig')
    swept = os.path.join(work, f'{label}.swept.aig')
    log = os.path.join(work, f'{label}.log')
    with open(log, 'w') as handle:
        steps = [
            ['yosys', '-q', '-p', f'read_verilog {path}; hierarchy -top {label}; proc; flatten; opt_clean; aigmap; '
                                  f'write_aiger -map {aiger}.map {aiger}'],
            ['yosys-abc', '-c', f'read {aiger}; &get; &fraig -y -C 100000; &put; dc2; &get; &fraig -y -C 100000; '
                                f'&put; write_aiger {swept}'],
        ]
        for command in steps:
            handle.write(' '.join(command) + '\n')
            handle.flush()
            if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                raise RuntimeError(f'{command[0]} failed for {label}, see {log}')
    order = {}
    with open(f'{aiger}.map') as handle:
        for line in handle:
            words = line.split()
            if words[0] == 'output':
                order[words[3]] = int(words[1])
    with open(swept, 'rb') as handle:
        header = handle.readline().split()
        count = int(header[4])
        literals = [int(handle.readline()) for _ in range(count)]
    # yosys leaves a constant output out of the map, and the guard input makes that constant 0
    return [name for output, _, name in outputs if output in order and literals[order[output]] != 0]
