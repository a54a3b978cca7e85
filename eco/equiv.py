import argparse
import os
import sys

from netlist import Library, Netlist, Patterns, prove

# scan outputs exist only after stitching, and unused spare flops have no partner
SKIPPED_OUTPUTS = ('scan_out',)


def output_bits(netlist):
    bits = []
    for name, direction in netlist.ports.items():
        if direction != 'output' or name.startswith(SKIPPED_OUTPUTS):
            continue
        if name in netlist.widths:
            high, low = netlist.widths[name]
            bits += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    return bits


def main():
    parser = argparse.ArgumentParser(description='the edited netlist against the resynthesized one, registers matched by name')
    parser.add_argument('--edited', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--registers', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--all', action='store_true', help='prove every register and output, not only the changed cones')
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    arguments = parser.parse_args()

    library = Library(arguments.flow_home)
    edited = Netlist(arguments.edited, library)
    eco = Netlist(arguments.eco, library)
    edited_registers = edited.registers()
    eco_registers = eco.registers()
    failures = 0

    # registers on both sides
    missing = sorted(set(eco_registers) - set(edited_registers))
    extra = sorted(key for key in set(edited_registers) - set(eco_registers) if not key.startswith('spare_'))
    spares = sum(1 for key in edited_registers if key.startswith('spare_'))
    print(f'registers: {len(eco_registers)} resynthesized, {len(edited_registers)} edited '
          f'({spares} unused spare flops), {len(missing)} missing, {len(extra)} extra')
    for key in missing + extra:
        print(f'register only on one side: {key}')
    failures += len(missing) + len(extra)

    # the changed cones, proved
    changed = []
    with open(arguments.registers) as handle:
        for line in handle:
            key, kind = line.split('\t')[:2]
            changed.append((key, kind))
    pairs = []
    for key, kind in changed:
        if key in edited_registers and key in eco_registers:
            pairs.append((key, edited, edited.cells[edited_registers[key]]['pins']['D'],
                          eco, eco.cells[eco_registers[key]]['pins']['D']))
    differ = prove(pairs, arguments.work, 'changed')
    for key, kind in changed:
        verdict = 'not proved' if key in differ else 'equivalent'
        print(f'changed cone: {key} ({kind}) {verdict}')
    failures += len(differ)

    # every register and output under random patterns, the same leaves on both sides
    patterns = Patterns(seed=7)
    roots_edited = [edited.cells[name]['pins']['D'] for key, name in edited_registers.items() if key in eco_registers]
    roots_eco = [eco.cells[eco_registers[key]]['pins']['D'] for key in edited_registers if key in eco_registers]
    outputs = [bit for bit in output_bits(eco) if bit in edited.driver or bit in edited.loads]
    edited_values = edited.evaluate(roots_edited + [bit for bit in outputs if bit in edited.driver], patterns, patterns.mask)
    eco_values = eco.evaluate(roots_eco + [bit for bit in outputs if bit in eco.driver], patterns, patterns.mask)
    mismatches = []
    for key, name in edited_registers.items():
        if key not in eco_registers:
            continue
        if edited_values[edited.cells[name]['pins']['D']] != eco_values[eco.cells[eco_registers[key]]['pins']['D']]:
            mismatches.append(key)
    for bit in outputs:
        if bit in edited.driver and bit in eco.driver and edited_values[bit] != eco_values[bit]:
            mismatches.append(bit)
    print(f'simulation: {len(roots_edited)} registers and {len(outputs)} outputs, '
          f'{patterns.mask.bit_length()} patterns, {len(mismatches)} differ')
    for name in mismatches:
        print(f'simulation differs: {name}')
    failures += len(mismatches)

    # every register and output, proved
    if arguments.all:
        pairs = [(key, edited, edited.cells[name]['pins']['D'], eco, eco.cells[eco_registers[key]]['pins']['D'])
                 for key, name in sorted(edited_registers.items()) if key in eco_registers]
        pairs += [(bit, edited, bit, eco, bit) for bit in outputs if bit in edited.driver and bit in eco.driver]
        differ = prove(pairs, arguments.work, 'everything')
        print(f'every register and output: {len(pairs)} compared, {len(differ)} not proved')
        for name in differ:
            print(f'not proved: {name}')
        failures += len(differ)

    print('equivalence: ' + ('PASS' if not failures else f'FAIL ({failures})'))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
