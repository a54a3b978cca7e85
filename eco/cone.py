import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys

from netlist import Library, Netlist, Patterns, balanced, function_key, prove, safe, verilog_expression

# registers of the credit unit take the credit group's spares, the merge unit's the line buffer's
GROUPS = [
    ('credit', ['u_credit.*', 'tl_cmd_credit', 'tl_dat_credit']),
    ('line_buffer', ['u_merge.*', 'cmd_landed', 'u_line_buffer.*']),
]


def group_of(key):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns):
            return group
    sys.exit(f'cone: register {key} belongs to no spare group')


def tcl_word(text):
    return '{' + text + '}'


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


class Compare:
    def __init__(self, frozen, eco, work):
        self.frozen = frozen
        self.eco = eco
        self.work = work
        self.patterns = Patterns()
        mask = self.patterns.mask
        self.frozen_values = frozen.evaluate(list(frozen.driver), self.patterns, mask)
        self.eco_values = eco.evaluate(list(eco.driver), self.patterns, mask)
        self.frozen_registers = frozen.registers()
        self.eco_registers = eco.registers()

        # Frozen nets by pattern, the shallowest first, since equal nets can differ in arrival
        # by hundreds of ps. A net that rarely toggles under random patterns shares its
        # pattern with many others, so only a few candidates are kept for it and each one
        # must pass the proof.
        self.depth = depths(frozen, list(frozen.driver))
        self.table = {}
        ranked = sorted(frozen.driver, key=self.rank)
        for net in ranked:
            value = self.frozen_values.get(net)
            if value is None or value in (0, mask):
                continue
            candidates = self.table.setdefault(value, [])
            if len(candidates) < (8 if balanced(value, mask) else 4):
                candidates.append(net)
        self.refused = set()

    def rank(self, net):
        cell, pin = self.frozen.driver[net]
        if cell == 'port':
            return (0, 1, net)
        master = self.frozen.cells[cell]['master']
        if self.frozen.is_register(cell):
            return (0, 0, net)
        if master.startswith(('BUF', 'assign')):
            return (self.depth.get(net, 0), 3, net)
        return (self.depth.get(net, 0), 2, net)

    def d_net(self, netlist, name):
        return netlist.cells[name]['pins']['D']

    def changed_registers(self):
        changed = []
        for key, name in sorted(self.eco_registers.items()):
            d = self.d_net(self.eco, name)
            if key not in self.frozen_registers:
                clock = self.eco.cells[name]['pins'].get('CLK')
                if clock != 'clk':
                    sys.exit(f'cone: new register {key} is clocked by {clock}, the spare flops by clk')
                changed.append((key, 'new'))
                continue
            old = self.d_net(self.frozen, self.frozen_registers[key])
            if self.eco_values[d] != self.frozen_values[old]:
                changed.append((key, 'changed'))
        removed = sorted(set(self.frozen_registers) - set(self.eco_registers))
        if removed:
            sys.exit(f'cone: registers removed by the change are not handled: {removed}')
        outputs = [net for net, direction in self.eco.ports.items() if direction == 'output']
        for port in outputs:
            for bit in [net for net in self.eco.loads if net == port or net.startswith(port + '[')]:
                if ('port', bit) in self.eco.loads.get(bit, []) and bit in self.eco_values \
                        and self.eco_values[bit] != self.frozen_values.get(bit):
                    sys.exit(f'cone: output {bit} changed outside a register')
        return changed

    def cut(self, net):
        if self.eco.leaf(net) is not None:
            return None
        for candidate in self.table.get(self.eco_values[net], []):
            if (net, candidate) not in self.refused:
                return candidate
        return None

    def cones(self, changed):
        while True:
            roots = [self.d_net(self.eco, self.eco_registers[key]) for key, _ in changed]
            cells = self.eco.cone_cells(roots, lambda net: self.cut(net) is not None)
            boundary = set(roots)
            for cell in cells:
                boundary.update(net for pin, net in self.eco.cells[cell]['pins'].items()
                                if not self.eco.output_pin(self.eco.cells[cell]['master'], pin))
            cuts = sorted(net for net in boundary if self.cut(net) is not None)
            pairs = [((net, self.cut(net)), self.eco, net, self.frozen, self.cut(net)) for net in cuts]
            differ = prove(pairs, self.work, 'cuts') if pairs else []
            if not differ:
                return cells, cuts
            print(f'cone: {len(differ)} of {len(pairs)} matched nets not proved, next candidates tried')
            self.refused.update(differ)

    # a frozen net as the database finds it, through buffers that repair may have removed
    def reference(self, net):
        leaf = self.frozen.leaf(net)
        if leaf is not None:
            return self.leaf_reference(leaf)
        chain = []
        while True:
            cell, pin = self.frozen.driver[net]
            chain.append(f'{tcl_word(db_name(cell))} {pin}')
            master = self.frozen.cells[cell]['master']
            if not master.startswith('BUF'):
                break
            net = self.frozen.cells[cell]['pins']['A']
            if self.frozen.leaf(net) is not None:
                break
        return 'pin ' + ' '.join(tcl_word(item) for item in chain)

    def leaf_reference(self, leaf):
        if leaf in ('const0', 'const1'):
            return f'tie {leaf[-1]}'
        kind, rest = leaf.split(':', 1)
        if kind == 'port':
            return f'port {tcl_word(rest)}'
        if kind == 'reg':
            key, pin = rest.rsplit(':', 1)
            if key not in self.frozen_registers:
                return f'register {tcl_word(key)} {pin}'
            return f'pin {tcl_word(tcl_word(db_name(self.frozen_registers[key])) + " " + pin)}'
        cell, pin = rest.rsplit('/', 1)
        return f'pin {tcl_word(tcl_word(db_name(cell)) + " " + pin)}'

    def dead_cells(self, changed):
        used = {self.cut(net) for net in self.used_cuts}
        frozen = self.frozen
        lost = {}
        for key, kind in changed:
            if kind == 'changed':
                d = self.d_net(frozen, self.frozen_registers[key])
                lost.setdefault(d, 0)
                lost[d] += 1
        dead = []
        queue = list(lost)
        while queue:
            net = queue.pop()
            if net in used or net not in frozen.driver:
                continue
            loads = frozen.loads.get(net, [])
            if len(loads) > lost.get(net, 0):
                continue
            cell, _ = frozen.driver[net]
            if cell == 'port' or frozen.leaf(net) is not None or cell in dead:
                continue
            dead.append(cell)
            for source in frozen.fanin(net):
                lost[source] = lost.get(source, 0) + 1
                queue.append(source)
        return dead


def spare_counts(path):
    text = open(path).read()
    block = re.search(r'set spare_set \{(.*?)\n\}', text, re.S).group(1)
    return {master: int(count) for master, count in re.findall(r'(\w+_ASAP7_75t_L)\s+(\d+)', block)}


def extra_cells(masters, spares):
    available = {}
    for master, count in spares.items():
        available[function_key(master)] = available.get(function_key(master), 0) + count
    needed = {}
    for master in masters:
        needed[function_key(master)] = needed.get(function_key(master), 0) + 1
    return sum(max(0, count - available.get(kind, 0)) for kind, count in needed.items())


# A group's cells mapped again by ABC onto the spare masters alone. The result
# replaces the copied cells when it leaves fewer cells without a spare.
def remap(eco, cells, spares, work, label, flow_home, late=None):
    os.makedirs(work, exist_ok=True)
    members = set(cells)
    driven = {}
    for cell in cells:
        for pin, net in eco.cells[cell]['pins'].items():
            if eco.output_pin(eco.cells[cell]['master'], pin):
                driven[net] = cell
    inputs = sorted({net for cell in cells for pin, net in eco.cells[cell]['pins'].items()
                     if net is not None and net not in driven})
    outputs = sorted(net for net in driven
                     if any(load[0] not in members for load in eco.loads.get(net, [])))
    names = {net: f'port_{index}' for index, net in enumerate(inputs + outputs)}

    # With a late input the cones are mapped twice, with that input at 0 and at 1,
    # and a mux at each output takes it, so that it passes one gate only.
    copies = [('', None)] if late is None else [('_0', "1'b0"), ('_1', "1'b1")]
    ports = [net for net in inputs if net != late]
    port_list = [names[net] for net in ports] + [names[net] + suffix for net in outputs for suffix, _ in copies]
    lines = [f'module {label} (' + ', '.join(port_list) + ');']
    lines += [f'  input {names[net]};' for net in ports]
    lines += [f'  output {names[net]}{suffix};' for net in outputs for suffix, _ in copies]
    for suffix, value in copies:
        def wire(net):
            if net == late:
                return value
            if net in ports:
                return names[net]
            return names[net] + suffix if net in names else f'w{suffix}_{safe(net)}'
        lines += [f'  wire w{suffix}_{safe(net)};' for net in driven if net not in names]
        for cell in cells:
            master = eco.cells[cell]['master']
            pins = eco.cells[cell]['pins']
            for pin, net in pins.items():
                if eco.output_pin(master, pin):
                    scope = {name: wire(pins[name]) for name in eco.library.cells[master]['inputs'] if name in pins}
                    lines.append(f'  assign {wire(net)} = {verilog_expression(eco.library.function(master, pin), scope)};')
    lines.append('endmodule')
    source = os.path.join(work, f'{label}.v')
    with open(source, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    libraries = []
    folder = os.path.join(flow_home, 'platforms/asap7/lib/NLDM')
    for kind, stamp in (('SIMPLE', '211120'), ('INVBUF', '220122'), ('AO', '211120'), ('OA', '211120')):
        packed = os.path.join(folder, f'asap7sc7p5t_{kind}_LVT_SS_nldm_{stamp}.lib.gz')
        plain = os.path.join(work, os.path.basename(packed)[:-3])
        if not os.path.exists(plain):
            with gzip.open(packed, 'rb') as handle, open(plain, 'wb') as target:
                target.write(handle.read())
        libraries.append(plain)
    allowed = {master for master in spares if not master.startswith(('DFF', 'SDF'))}
    barred = sorted(master for master in eco.library.cells
                    if master.endswith('_ASAP7_75t_L') and master not in allowed)
    mapped = os.path.join(work, f'{label}.mapped.v')
    script = os.path.join(work, f'{label}.ys')
    with open(script, 'w') as handle:
        handle.write(f'read_verilog {source}\nhierarchy -top {label}\nproc\nopt\ntechmap\nopt\n')
        handle.write('abc ' + ' '.join(f'-liberty {path}' for path in libraries) + ' '
                     + ' '.join(f'-dont_use {master}' for master in barred) + '\n')
        handle.write(f'opt_clean -purge\nwrite_verilog -noattr -noexpr -nohex -nodec {mapped}\n')
    with open(os.path.join(work, f'{label}.log'), 'w') as log:
        if subprocess.run(['yosys', '-q', '-s', script], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    result = Netlist(mapped, eco.library)
    port_net = {names[net]: net for net in ports}
    cells_out = []
    aliases = {}
    for name, cell in result.cells.items():
        if cell['master'] == 'assign':
            aliases[cell['pins']['Y']] = cell['pins']['A']
            continue
        if cell['master'] not in allowed:
            return None
        cells_out.append((cell['master'], dict(cell['pins'])))

    def key(net):
        while net in aliases:
            net = aliases[net]
        if net in ('const0', 'const1'):
            return net
        return port_net.get(net, f'{label}:{net}')

    for master, pins in cells_out:
        for pin in pins:
            pins[pin] = key(pins[pin])
    joined = {}
    if late is None:
        for net in outputs:
            joined[net] = key(names[net])
    else:
        inverted = f'{label}:late_n'
        for net in outputs:
            low, high = key(names[net] + '_0'), key(names[net] + '_1')
            if low == high:
                joined[net] = low
            elif (low, high) == ('const0', 'const1'):
                joined[net] = late
            elif (low, high) == ('const1', 'const0'):
                joined[net] = inverted
            else:
                joined[net] = f'{label}:{net}'
            if joined[net] != f'{label}:{net}':
                continue
            if high == 'const1':
                cells_out.append(('AO21x1_ASAP7_75t_L', {'A1': late, 'A2': late, 'B': low, 'Y': f'{label}:{net}'}))
            elif high == 'const0':
                cells_out.append(('AND2x2_ASAP7_75t_L', {'A': inverted, 'B': low, 'Y': f'{label}:{net}'}))
            elif low == 'const0':
                cells_out.append(('AND2x2_ASAP7_75t_L', {'A': late, 'B': high, 'Y': f'{label}:{net}'}))
            elif low == 'const1':
                cells_out.append(('AO21x1_ASAP7_75t_L', {'A1': inverted, 'A2': inverted, 'B': high, 'Y': f'{label}:{net}'}))
            else:
                cells_out.append(('AO22x1_ASAP7_75t_L', {'A1': late, 'A2': high, 'B1': inverted, 'B2': low,
                                                         'Y': f'{label}:{net}'}))
        if any(inverted in pins.values() for _, pins in cells_out) or inverted in joined.values():
            cells_out.append(('INVx2_ASAP7_75t_L', {'A': late, 'Y': inverted}))
    if any(value in ('const0', 'const1') for value in joined.values()):
        return None
    return cells_out, {net: value for net, value in joined.items() if value != net}


def depths(netlist, roots):
    depth = {}
    for net in netlist.order(roots):
        if netlist.leaf(net) is not None:
            depth[net] = 0
        else:
            depth[net] = 1 + max([depth[source] for source in netlist.fanin(net)] or [0])
    return depth


# An input whose frozen driver lies far deeper than the others' is the late one. The credit
# cones take the merge decision, which sets the clock, next to a few registers.
def late_input(compare, members):
    eco = compare.eco
    driven = {net for cell in members for pin, net in eco.cells[cell]['pins'].items()
              if eco.output_pin(eco.cells[cell]['master'], pin)}
    inputs = {net for cell in members for pin, net in eco.cells[cell]['pins'].items()
              if net is not None and net not in driven}
    cuts = {net: compare.cut(net) for net in inputs if compare.cut(net) is not None}
    if not cuts:
        return None
    depth = depths(compare.frozen, list(cuts.values()))
    ranked = sorted(((depth[frozen], net) for net, frozen in cuts.items()), reverse=True)
    print('cone: deepest inputs ' + ', '.join(f'{net} ({level})' for level, net in ranked[:4]))
    if len(ranked) > 1 and ranked[0][0] < ranked[1][0] + 4:
        return None
    return ranked[0][1]


def main():
    parser = argparse.ArgumentParser(description='netlist edits that bring the resynthesized logic into the frozen netlist')
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--spares', required=True, help='the flow script that places the spare cells')
    parser.add_argument('--mapping', choices=('late-last', 'fewest-new', 'copied'), default='late-last',
                        help='cones mapped onto the spare masters with the latest input in the last gate, '
                             'mapped where that leaves fewer new cells, or copied as synthesized')
    parser.add_argument('--out', required=True)
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    arguments = parser.parse_args()

    library = Library(arguments.flow_home)
    frozen = Netlist(arguments.frozen, library)
    eco = Netlist(arguments.eco, library)
    spares = spare_counts(arguments.spares)
    compare = Compare(frozen, eco, os.path.join(arguments.out, 'proof'))
    changed = compare.changed_registers()
    cells, cuts = compare.cones(changed)
    compare.used_cuts = cuts

    # cones of each register, for the record
    registers = []
    for key, kind in changed:
        root = compare.d_net(eco, compare.eco_registers[key])
        own = eco.cone_cells([root], lambda net: compare.cut(net) is not None)
        registers.append((key, kind, group_of(key), compare.eco_registers[key], own))

    # every cell goes to the group of the first register whose cone holds it
    cell_group = {}
    for key, kind, group, name, own in registers:
        for cell in own:
            cell_group.setdefault(cell, group)

    # cells to build, per group: copied as synthesized, or mapped onto the spare masters
    placed = []
    aliases = {}
    summary = []
    for group in sorted(set(cell_group.values())):
        members = [cell for cell in cells if cell_group[cell] == group]
        copied = [(eco.cells[cell]['master'], dict(eco.cells[cell]['pins'])) for cell in members]
        chosen, how = copied, 'copied'
        late = None
        if arguments.mapping == 'late-last':
            late = late_input(compare, members)
        mapped = remap(eco, members, spares, os.path.join(arguments.out, 'remap'), f'remap_{group}',
                       arguments.flow_home, late)
        if mapped is not None and late is not None:
            chosen, how = mapped[0], f'mapped with {late} (frozen {compare.cut(late)}) in the last gate'
            aliases.update(mapped[1])
            summary.append(f'{group}: {len(copied)} cells copied, {len(mapped[0])} mapped onto spare masters '
                           f'({extra_cells([master for master, _ in mapped[0]], spares)} without a spare), {how}')
        elif mapped is not None:
            before = extra_cells([master for master, _ in copied], spares)
            after = extra_cells([master for master, _ in mapped[0]], spares)
            if arguments.mapping == 'fewest-new' and (after, len(mapped[0])) < (before, len(copied)):
                chosen, how = mapped[0], 'mapped onto spare masters'
                aliases.update(mapped[1])
            summary.append(f'{group}: {len(copied)} cells copied ({before} without a spare), '
                           f'{len(mapped[0])} mapped onto spare masters ({after} without a spare), {how} taken')
        else:
            summary.append(f'{group}: {len(copied)} cells copied, mapping onto spare masters failed')
        placed += [(group, master, pins) for master, pins in chosen]

    # drivers before loads
    resolve = lambda net: aliases.get(net, net)
    driven = set()
    for group, master, pins in placed:
        for pin, net in pins.items():
            if net is not None and library.is_output(master, pin):
                driven.add(net)
    ordered = []
    ready = set()
    pending = list(placed)
    while pending:
        progress = []
        for item in pending:
            group, master, pins = item
            inputs = [resolve(net) for pin, net in pins.items() if net is not None and not library.is_output(master, pin)]
            if all(net in ready or net not in driven for net in inputs):
                progress.append(item)
        if not progress:
            sys.exit('cone: combinational loop among the cells to build')
        for item in progress:
            ordered.append(item)
            pending.remove(item)
            ready.update(net for pin, net in item[2].items() if net is not None and library.is_output(item[1], pin))

    dead = compare.dead_cells(changed)

    lines = ['source eco/edit_procs.tcl', '', 'eco::begin', '']
    lines.append('# new registers on spare flops')
    for key, kind, group, name, own in registers:
        if kind == 'new':
            lines.append(f'eco::new_register {tcl_word(key)} {group} {tcl_word(db_name(name))}')
    lines.append('')

    lines.append('# existing nets at the cone inputs')
    local = {}
    sources = {}
    for group, master, pins in ordered:
        for pin, net in pins.items():
            if net is not None and not library.is_output(master, pin) and resolve(net) not in driven:
                sources.setdefault(resolve(net), group)
    for key, kind, group, name, own in registers:
        root = resolve(compare.d_net(eco, name))
        if root not in driven:
            sources.setdefault(root, group)
    for net, group in sorted(sources.items()):
        local[net] = f'in_{len(local)}'
        leaf = eco.leaf(net)
        if leaf is not None:
            reference = compare.leaf_reference(leaf)
        else:
            reference = compare.reference(compare.cut(net))
        lines.append(f'eco::source {local[net]} {group} {reference}')
    lines.append('')

    lines.append('# cone cells')
    for group, master, pins in ordered:
        words = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            net = resolve(net)
            if net not in local:
                local[net] = f'net_{len(local)}'
            words.append(f'{pin} {local[net]}')
        lines.append(f'eco::cell {group} {master} {{{" ".join(words)}}}')
    lines.append('')

    lines.append('# register inputs')
    for key, kind, group, name, own in registers:
        root = resolve(compare.d_net(eco, name))
        target = tcl_word(key) if kind == 'new' else tcl_word(db_name(compare.frozen_registers[key]))
        lines.append(f'eco::connect_d {kind} {target} {local[root]}')
    lines.append('')
    lines.append('eco::sweep')
    lines.append('eco::finish')

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'edit.tcl'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    with open(os.path.join(arguments.out, 'registers.txt'), 'w') as handle:
        for key, kind, group, name, own in registers:
            frozen_name = compare.frozen_registers.get(key, '-')
            handle.write(f'{key}\t{kind}\t{group}\t{len(own)}\t{name}\t{frozen_name}\n')

    with open(os.path.join(arguments.out, 'cones.txt'), 'w') as handle:
        for key, kind, group, name, own in registers:
            handle.write(f'{key} ({kind}, {group}): {len(own)} cells\n')
            for cell in own:
                handle.write(f'  {cell} {eco.cells[cell]["master"]}\n')
        handle.write(f'cut points: {len(cuts)}\n')
        for net in cuts:
            handle.write(f'  {net} = {compare.cut(net)}\n')
        handle.write(f'frozen cells expected dead: {len(dead)}\n')
        for cell in dead:
            handle.write(f'  {cell} {frozen.cells[cell]["master"]}\n')
        handle.write(f'cells to build: {len(ordered)}\n')
        for group, master, pins in ordered:
            handle.write(f'  {group} {master}\n')

    kinds = {}
    for group, master, pins in ordered:
        kinds[function_key(master)] = kinds.get(function_key(master), 0) + 1
    print(f'cone: {len(changed)} registers ({sum(1 for _, kind in changed if kind == "new")} new), '
          f'{len(cells)} cells in the cones, {len(cuts)} cut points, {len(dead)} frozen cells dead')
    for line in summary:
        print(f'cone: {line}')
    print(f'cone: {len(ordered)} cells to build: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))
    for key, kind, group, name, own in registers:
        print(f'cone: {key} {kind} {group} {len(own)} cells')


if __name__ == '__main__':
    main()
