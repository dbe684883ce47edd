#!/usr/bin/env python3
"""Power, leakage, clock gating and cells of a signed-off layout, by class.

Usage: power_breakdown.py SIGNOFF_DIR CENSUS_CLASSES LEF...

SIGNOFF_DIR is the sign-off run's folder of the block; CENSUS_CLASSES is
what cell_census.py --classes-out wrote for the same final DEF.
"""

import collections
import json
import os
import re
import statistics
import sys

FILL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLAVORS = (('_ASAP7_75t_SL', 'SLVT'), ('_ASAP7_75t_L', 'LVT'), ('_ASAP7_75t_R', 'RVT'))

# A register counts as quiet when its other pins toggle on at most this share
# of its clock toggles. Its internal power is then nearly all clock pin.
QUIET_SHARE = 0.01

# Our class sums must meet the sign-off figures within this (mW)
SUM_TOLERANCE = 0.005

UNITS = (
    ('u_buffer.g_bank[', 'u_buffer banks'),
    ('u_buffer.u_gather.', 'u_buffer gather'),
    ('u_buffer.u_scatter.', 'u_buffer scatter'),
    ('u_buffer.u_arbiter.', 'u_buffer arbiter'),
    ('u_proj.g_lane[', 'u_proj lanes'),
    ('u_proj.g_stepper[', 'u_proj steppers'),
    ('u_proj.u_queue.', 'u_proj queue'),
    ('u_proj.u_bundle.', 'u_proj bundle'),
    ('u_proj.', 'u_proj control'),
    ('u_blur.', 'u_blur'),
    ('u_io.', 'u_io'),
    ('u_ctrl.', 'u_ctrl'),
    ('u_apb.', 'u_apb'),
    ('u_cmd_cdc.', 'crossings'),
    ('u_status_cdc.', 'crossings'),
    ('u_rst_', 'crossings'),
    ('spare_', 'spares'),
)
UNIT_ORDER = [label for _, label in UNITS if label not in ('crossings', 'spares')] + ['crossings', 'spares']

# Spare cell classes of the census and their power classes
SPARE_CLASSES = {'spare: logic': 'spare logic', 'spare: flop': 'spare flops', 'spare: tie': 'spare ties'}


def fail(message):
    print(f'power_breakdown: {message}', file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f'missing file {path}')
    return path


def plain(name):
    return name.replace('\\', '')


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    fail(f'{name} belongs to no unit')


def read_lefs(paths):
    outputs = {}
    area = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master, pin = words[1], None
                    outputs.setdefault(master, set())
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and pin is None and words[1] == 'BLOCK':
                    blocks.add(master)
                elif words[0] == 'SIZE' and pin is None:
                    area[master] = float(words[1]) * float(words[3])
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin and words[1].startswith('OUTPUT'):
                    outputs[master].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                    master = None
    if not outputs:
        fail('no macros read from the LEFs')
    return outputs, area, blocks


def read_def(path):
    """Components, net connections and USE of each net"""
    comps = {}
    nets = {}
    use = {}
    seen = set()
    section = None
    state = 'between'
    current = None
    with open(need(path)) as def_file:
        for number, line in enumerate(def_file, 1):
            if line.startswith('COMPONENTS '):
                section = 'comp'
                seen.add('COMPONENTS')
                continue
            if line.startswith('NETS '):
                section = 'net'
                seen.add('NETS')
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'comp':
                words = line.split()
                if words and words[0] == '-':
                    if len(words) < 3:
                        fail(f'{path}:{number}: unread component line')
                    comps[plain(words[1])] = words[2]
            elif section == 'net':
                # Only the connections are split into words; routing lines are
                # only searched for USE and the closing semicolon.
                if state == 'rest':
                    found = re.search(r'\+ USE (\w+)', line)
                    if found:
                        use[current] = found.group(1)
                    if line.rstrip().endswith(';'):
                        state = 'between'
                    continue
                words = line.split()
                index = 0
                while index < len(words):
                    word = words[index]
                    if state == 'between':
                        if word != '-' or index + 1 >= len(words):
                            fail(f'{path}:{number}: unread net line')
                        current = plain(words[index + 1])
                        nets[current] = []
                        state = 'pins'
                        index += 2
                        continue
                    if word == '(':
                        if index + 3 >= len(words) or words[index + 3] != ')':
                            fail(f'{path}:{number}: unread connection')
                        nets[current].append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                        continue
                    if word == ';':
                        state = 'between'
                    elif word == '+':
                        state = 'rest'
                        rest = ' '.join(words[index:])
                        found = re.search(r'\+ USE (\w+)', rest)
                        if found:
                            use[current] = found.group(1)
                        if rest.endswith(';'):
                            state = 'between'
                        break
                    else:
                        fail(f'{path}:{number}: unread net line')
                    index += 1
    for name in ('COMPONENTS', 'NETS'):
        if name not in seen:
            fail(f'{path} has no {name} section')
    if not comps or not nets:
        fail(f'{path} holds no cells or nets')
    return comps, nets, use


def read_power(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: expected 6 fields, found {len(fields)}')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f'{path}:{number}: unread number')
            power[plain(fields[0])] = (fields[1], *values)
    if not power:
        fail(f'{path} holds no instances')
    return power


def read_activity(path):
    activity = {}
    with open(need(path)) as annotation:
        for number, line in enumerate(annotation, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip('\n'))
            if not found:
                fail(f'{path}:{number}: unread activity line')
            try:
                activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f'{path}:{number}: unread number')
    if not activity:
        fail(f'{path} holds no activity')
    return activity


def read_figures(path):
    with open(need(path)) as report:
        try:
            figures = json.load(report).get('figures', {})
        except json.JSONDecodeError as error:
            fail(f'{path}: {error}')
    names = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
             'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f'{path} has no figure {", ".join(missing)}')
    return figures


def read_classes(path):
    classes = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                fail(f'{path}:{number}: expected 3 fields')
            classes[plain(fields[0])] = fields[2]
    if not classes:
        fail(f'{path} holds no cells')
    return classes


def toggles(activity, key):
    if key not in activity:
        fail(f'no activity for {key}')
    return activity[key][0]


def group_name(name):
    if name.startswith('spare_'):
        return re.sub(r'\d+', '*', name)
    base = name.split('$')[0]
    while True:
        stripped = re.sub(r'\[\d+\]$', '', base)
        if stripped == base:
            break
        base = stripped
    return re.sub(r'\[\d+\]', '[*]', base)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def mw(value):
    return f'{value * 1e3:9.3f}'


def table(headings, rows, widths):
    def line(cells):
        parts = []
        for cell, width in zip(cells, widths):
            parts.append(f'{cell:<{-width}}' if width < 0 else f'{cell:>{width}}')
        return '  '.join(parts).rstrip()
    print(line(headings))
    print(line(['-' * abs(width) for width in widths]))
    for row in rows:
        print(line(row))
    print()


def main(argv):
    if len(argv) < 4:
        fail('usage: power_breakdown.py SIGNOFF_DIR CENSUS_CLASSES LEF...')
    folder, classes_path, lefs = argv[1], argv[2], argv[3:]
    if not os.path.isdir(folder):
        fail(f'missing folder {folder}')

    outputs, area, blocks = read_lefs(lefs)
    figures = read_figures(os.path.join(folder, 'report.json'))
    power = read_power(os.path.join(folder, 'power', 'instances.tsv'))
    activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'))
    comps, nets, use = read_def(os.path.join(folder, 'layout', 'final.def'))
    classes = read_classes(classes_path)

    # Same layout everywhere
    cells = {name: master for name, master in comps.items() if not FILL.match(master)}
    if set(power) != set(comps):
        fail('the power table and the final DEF hold different instances')
    if set(classes) != set(cells):
        fail('the census classes are not of the signed-off final DEF '
             f'({len(classes)} cells against {len(cells)})')
    for name, master in comps.items():
        if master not in outputs:
            fail(f'master {master} of {name} is in no LEF')
        if power[name][0] != master:
            fail(f'{name} is {master} in the DEF and {power[name][0]} in the power table')

    # Drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    output_net = collections.defaultdict(list)
    output_pins = collections.defaultdict(list)
    root_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                root_nets.setdefault(net, pin)
                continue
            if inst not in comps:
                fail(f'net {net} reaches {inst}, which is no component')
            if pin in outputs[comps[inst]]:
                driver[net] = (inst, pin)
                output_net[inst].append(net)
                output_pins[inst].append(pin)
            else:
                loads[net].append((inst, pin))
                inputs_of[inst].append((pin, net))

    # Clock network: from each clock port, through every cell whose output
    # is a clock net, to the pins where it ends
    clock_nets = {net for net, kind in use.items() if kind == 'CLOCK'}
    roots = {net: port for net, port in root_nets.items() if net in clock_nets and net not in driver}
    if not roots:
        fail('no clock port net with USE CLOCK in the final DEF')
    tree = {}
    gates = {}
    sinks = {}
    reached = set()
    queue = [(net, port, None) for net, port in roots.items()]
    while queue:
        net, root, gate = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in loads[net]:
            clocked = [out for out in output_net[inst] if out in clock_nets]
            if clocked and len(inputs_of[inst]) == 1:
                tree[inst] = (root, gate)
                queue.extend((out, root, gate) for out in clocked)
            elif clocked:
                gates[inst] = (root, gate, pin)
                queue.extend((out, root, inst) for out in clocked)
            else:
                sinks[inst] = (root, gate, pin)
    if reached != clock_nets:
        fail(f'{len(clock_nets - reached)} clock nets not reached from a clock port, '
             f'{len(reached - clock_nets)} reached nets not marked as clock')
    macros = {inst for inst in cells if comps[inst] in blocks}
    registers = {inst: value for inst, value in sinks.items() if inst not in macros}
    if macros - set(sinks):
        fail(f'{len(macros - set(sinks))} macros have no clock from the tree')
    # The SRAM arrival buffers are named by the census; each must be a tree
    # buffer that clocks SRAMs alone. Some plain leaves of the tree do too.
    sram_only = {inst for inst in tree
                 if all(comps[load] in blocks for net in output_net[inst] for load, _ in loads[net])}
    sram_buffers = {inst for inst in cells if classes[inst] == 'clock tree: SRAM buffers'}
    if sram_buffers - sram_only:
        fail(f'{len(sram_buffers - sram_only)} SRAM clock buffers of the census clock more than SRAMs')
    for inst in registers:
        if not output_net[inst]:
            fail(f'register {inst} drives nothing')
    spare_flops = {inst for inst in cells if classes[inst] == 'spare: flop'}
    if spare_flops - set(registers):
        fail(f'{len(spare_flops - set(registers))} spare flops of the census are no registers on the clock tree')

    # Register clock-pin energy per clock toggle, by master, from quiet registers
    quiet = collections.defaultdict(list)
    rates = {}
    for inst in registers:
        clock = toggles(activity, f'{inst}.{registers[inst][2]}')
        data = [toggles(activity, f'{inst}.{pin}') for pin, _ in inputs_of[inst] if pin != registers[inst][2]]
        out = sum(toggles(activity, f'{inst}.{pin}') for pin in output_pins[inst])
        rates[inst] = (clock, out)
        if clock > 0 and out <= QUIET_SHARE * clock and all(d <= QUIET_SHARE * clock for d in data):
            quiet[comps[inst]].append(power[inst][1] / clock)
    energy = {}
    borrowed = []
    for master in sorted({comps[inst] for inst in registers}):
        if quiet[master]:
            energy[master] = statistics.median(quiet[master])
        else:
            borrowed.append(master)
    # A size with no quiet register takes the highest energy of its family;
    # the cap at the register's own internal power below still holds
    for master in borrowed:
        family = re.match(r'[A-Z]+', master).group(0)
        kin = [energy[other] for other in energy if other.startswith(family)]
        if not kin:
            fail(f'no quiet register of {master} or its family to estimate its clock-pin energy from')
        energy[master] = max(kin)
        print(f'note: no quiet register of {master}; its clock-pin energy is the highest of its family')
    clock_pin = {inst: min(energy[comps[inst]] * rates[inst][0], power[inst][1]) for inst in registers}

    # Power classes outside the macros
    def power_class(inst):
        if inst in macros:
            return 'macros'
        if inst in sram_buffers:
            return 'SRAM clock buffers'
        if inst in tree:
            return 'clock tree buffers'
        if inst in gates:
            return 'clock gates'
        # A spare that a fix put into the clock tree stays in the clock class
        # above, because the sign-off counts it as clock power.
        census = classes[inst]
        if census in SPARE_CLASSES:
            return SPARE_CLASSES[census]
        if inst in registers:
            return 'registers'
        cause = census.split(': ')[-1]
        if census.startswith('hold'):
            return 'hold buffers'
        if cause in ('setup', 'slew, length'):
            return 'setup and slew repair'
        if cause == 'ports':
            return 'port buffers'
        if cause == 'ties' or comps[inst].startswith('TIE'):
            return 'ties'
        if census == 'placed: synthesized logic':
            return 'logic from synthesis'
        fail(f'{inst} ({census}) falls in no power class')

    order = ['clock tree buffers', 'SRAM clock buffers', 'clock gates', 'registers', 'hold buffers',
             'setup and slew repair', 'port buffers', 'ties', 'logic from synthesis', 'spare logic',
             'spare flops', 'spare ties']
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst in cells:
        label = power_class(inst)
        row = sums[label]
        row[0] += 1
        for index in range(4):
            row[index + 1] += power[inst][index + 1]

    pin_power = sum(pin for inst, pin in clock_pin.items() if inst not in spare_flops)
    spare_pin_power = sum(clock_pin[inst] for inst in spare_flops)
    all_pin_power = pin_power + spare_pin_power
    outside = [sum(sums[label][index] for label in order) for index in range(5)]
    macro_tables = sums['macros'][4]
    macro_added = figures['macro_power_mw'] * 1e-3 - macro_tables

    print(f'Power of the sign-off run in {folder} on its workload')
    print(', '.join(f'{port} {toggles(activity, port) / 2e6:.1f} MHz' for port in sorted(roots.values()))
          + f', workload {figures.get("workload_ns", 0):.0f} ns; powers in mW')
    print()
    print('1. Power outside the macros by class')
    print()
    rows = []
    for label in order:
        row = sums[label]
        if label.startswith('spare') and not row[0]:
            continue
        rows.append([label, f'{row[0]:,}', mw(row[1]), mw(row[2]), mw(row[3]), mw(row[4])])
        if label in ('registers', 'spare flops'):
            pin = pin_power if label == 'registers' else spare_pin_power
            rows.append(['  clock pin (estimate)', '', mw(pin), '', '', mw(pin)])
            rows.append(['  data and output (rest)', '', mw(row[1] - pin), mw(row[2]),
                         mw(row[3]), mw(row[4] - pin)])
    rows.append(['outside the macros', f'{outside[0]:,}', mw(outside[1]), mw(outside[2]),
                 mw(outside[3]), mw(outside[4])])
    macro = sums['macros']
    rows.append(['macros, Liberty tables', f'{macro[0]:,}', mw(macro[1]), mw(macro[2]), mw(macro[3]),
                 mw(macro[4])])
    rows.append(['macros, configured per macro', '', '', '', '', mw(macro_added)])
    rows.append(['total', '', '', '', '', mw(outside[4] + macro[4] + macro_added)])
    table(['class', 'cells', 'internal', 'switching', 'leakage', 'total'], rows,
          [-30, 8, 9, 9, 9, 9])
    spare_labels = [label for label in order if label.startswith('spare')]
    spare_count = sum(sums[label][0] for label in spare_labels)
    if spare_count:
        print(f'The {spare_count:,} spare cells leak {sum(sums[label][3] for label in spare_labels) * 1e6:.2f} uW '
              f'and take {sum(sums[label][4] for label in spare_labels) * 1e6:.2f} uW in all. The clock pins of '
              f'the {len(spare_flops)} spare flops')
        print(f'take {spare_pin_power * 1e6:.2f} uW of it (estimate).')
        print()
    print('Register clock pin: the median internal energy per clock toggle of the quiet registers of')
    print(f'each master (every other pin toggling on at most {QUIET_SHARE:.0%} of its clock toggles), times')
    print('each register\'s own clock toggle rate, at most its internal power:')
    for master in sorted(energy):
        print(f'  {master:26s} {energy[master] * 1e15:6.3f} fJ a toggle, from {len(quiet[master]):5d} '
              f'of {sum(1 for inst in registers if comps[inst] == master):5d} registers')
    print()

    # Against the sign-off figures
    mapping = (
        ('clock_power_mw', 'clock tree, SRAM buffers, gates',
         ['clock tree buffers', 'SRAM clock buffers', 'clock gates']),
        ('sequential_power_mw', 'registers, spare flops', ['registers', 'spare flops']),
        ('combinational_power_mw', 'hold, repair, ports, ties, logic, spares',
         ['hold buffers', 'setup and slew repair', 'port buffers', 'ties', 'logic from synthesis',
          'spare logic', 'spare ties']),
    )
    rows = []
    misses = []
    for figure, text, labels in mapping:
        ours = sum(sums[label][4] for label in labels) * 1e3
        rows.append([figure, text, f'{ours:9.3f}', f'{figures[figure]:9.3f}', f'{ours - figures[figure]:+7.3f}'])
        if abs(ours - figures[figure]) > SUM_TOLERANCE:
            misses.append(figure)
    every = sum(row[4] for row in sums.values()) * 1e3 + macro_added * 1e3
    for figure, ours in (('macro_power_mw', (macro_tables + macro_added) * 1e3),
                         ('power_mw', every),
                         ('internal_power_mw', sum(power[inst][1] for inst in cells) * 1e3),
                         ('switching_power_mw', sum(power[inst][2] for inst in cells) * 1e3),
                         ('leakage_power_mw', sum(power[inst][3] for inst in cells) * 1e3)):
        text = {'macro_power_mw': 'macros, tables and configured', 'power_mw': 'all classes'}.get(
            figure, 'all cells, no configured macro power')
        rows.append([figure, text, f'{ours:9.3f}', f'{figures[figure]:9.3f}', f'{ours - figures[figure]:+7.3f}'])
        if abs(ours - figures[figure]) > SUM_TOLERANCE:
            misses.append(figure)
    print('Class sums against the sign-off figures')
    print()
    table(['figure', 'our classes', 'ours', 'sign-off', 'diff'], rows, [-24, -40, 9, 9, 7])

    # Leakage by threshold voltage
    print('2. Leakage by threshold voltage')
    print()
    flavor_rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, master in cells.items():
        if inst in macros:
            flavor = 'macros'
        else:
            flavor = next((name for suffix, name in FLAVORS if master.endswith(suffix)), None)
            if flavor is None:
                fail(f'master {master} has no known threshold voltage')
        row = flavor_rows[flavor]
        row[0] += 1
        row[1] += power[inst][3]
        row[2] += area[master]
    total_leakage = sum(row[1] for row in flavor_rows.values())
    rows = []
    for flavor in ('LVT', 'SLVT', 'RVT', 'macros'):
        if flavor not in flavor_rows:
            continue
        count, leakage, cell_area = flavor_rows[flavor]
        rows.append([flavor, f'{count:,}', f'{cell_area:9.1f}', mw(leakage), f'{leakage / total_leakage:6.1%}',
                     f'{leakage / count * 1e9:11,.2f}'])
    rows.append(['total', f'{len(cells):,}', f'{sum(r[2] for r in flavor_rows.values()):9.1f}',
                 mw(total_leakage), '100.0%', ''])
    table(['Vt', 'cells', 'area um2', 'leakage', 'share', 'nW a cell'], rows, [-8, 8, 9, 9, 6, 11])
    fill = sum(1 for master in comps.values() if FILL.match(master))
    print(f'Fill and tap cells ({fill:,}) are left out; their Liberty leakage is 0.')
    print()

    # Clock gates
    behind = collections.Counter(registers[inst][1] for inst in registers)
    gate_rows = {}
    for inst, (root, parent, pin) in gates.items():
        clock_in = toggles(activity, f'{inst}.{pin}')
        gated = sum(toggles(activity, f'{inst}.{out_pin}') for out_pin in output_pins[inst])
        if clock_in <= 0:
            fail(f'clock gate {inst} gets no clock toggles')
        gate_rows[inst] = (roots[root], gated / clock_in, behind[inst], gated)

    print('3. Clock gates on the workload: enable rate (GCLK toggles over CLK toggles) and registers behind')
    print()
    families = collections.defaultdict(list)
    for inst, row in gate_rows.items():
        families[group_name(inst)].append((inst, *row))
    rows = []
    for family in sorted(families, key=lambda name: (UNIT_ORDER.index(unit_of(name)), name)):
        members = families[family]
        rates_of = [member[2] for member in members]
        registers_behind = sum(member[3] for member in members)
        weighted = (sum(member[2] * member[3] for member in members) / registers_behind
                    if registers_behind else statistics.mean(rates_of))
        rows.append([family, members[0][1], f'{len(members)}', f'{registers_behind:,}',
                     f'{weighted:6.3f}', f'{min(rates_of):6.3f}', f'{max(rates_of):6.3f}'])
    table(['gate (generate copies as [*])', 'clock', 'gates', 'regs', 'enable', 'min', 'max'], rows,
          [-52, -5, 5, 6, 6, 6, 6])

    units = {label: [0, 0, 0.0, 0, 0.0, 0.0, 0, 0.0] for label in UNIT_ORDER}
    for inst, (port, rate, count, _) in gate_rows.items():
        row = units[unit_of(inst)]
        row[0] += 1
        row[1] += count
        row[2] += rate * count
    for inst, (root, gate, _) in registers.items():
        row = units[unit_of(inst)]
        if gate is None:
            row[3] += 1
            row[5] += clock_pin[inst]
        else:
            row[4] += clock_pin[inst]
        row[6] += 1
        row[7] += clock_pin[inst]
    rows = []
    for label in UNIT_ORDER:
        gates_count, gated, weighted, ungated, gated_pin, ungated_pin, total, total_pin = units[label]
        if not gates_count and not total:
            continue
        rows.append([label, f'{gates_count}', f'{gated:,}', f'{weighted / gated:6.3f}' if gated else '-',
                     f'{ungated:,}', f'{total:,}', mw(gated_pin), mw(ungated_pin)])
    sum_row = [sum(units[label][index] for label in UNIT_ORDER) for index in range(8)]
    rows.append(['total', f'{sum_row[0]}', f'{sum_row[1]:,}', f'{sum_row[2] / sum_row[1]:6.3f}',
                 f'{sum_row[3]:,}', f'{sum_row[6]:,}', mw(sum_row[4]), mw(sum_row[5])])
    print('By unit: gates, registers behind them and their mean enable rate, registers on the ungated')
    print('clock, and the register clock-pin power (estimate) behind gates and on the ungated clock')
    print()
    table(['unit', 'gates', 'gated', 'enable', 'ungated', 'regs', 'pin gated', 'pin ungated'], rows,
          [-18, 5, 7, 6, 7, 7, 9, 11])

    # Register groups clocked more often than they change, by clock
    clock_edges = {net: toggles(activity, port) / 2 for net, port in roots.items()}
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, None, 0.0])
    for inst, (root, gate, _) in registers.items():
        edges = clock_edges[root]
        clock, out = rates[inst]
        row = groups[group_name(inst), roots[root]]
        row[0] += 1
        row[1] += clock / 2 / edges
        row[2] += out / edges
        row[3] += max(clock / 2 - out, 0.0)
        row[4] = roots[root]
        row[5] += clock_pin[inst]
    ranked = sorted(groups.items(), key=lambda item: -item[1][3])
    rows = []
    for (name, _), (bits, clocked, changed, idle, port, pin) in ranked[:25]:
        rows.append([name, port, f'{bits:,}', f'{clocked / bits:6.3f}', f'{changed / bits:6.3f}',
                     f'{clocked - changed:8.1f}', mw(pin), f'{pin / all_pin_power:6.1%}'])
    listed = ranked[:25]
    rows.append(['these 25 groups', '', f'{sum(r[1][0] for r in listed):,}', '', '',
                 f'{sum(r[1][1] - r[1][2] for r in listed):8.1f}', mw(sum(r[1][5] for r in listed)),
                 f'{sum(r[1][5] for r in listed) / all_pin_power:6.1%}'])
    rows.append(['all registers', '', f'{len(registers):,}', '', '',
                 f'{sum(r[1] - r[2] for r in groups.values()):8.1f}', mw(all_pin_power), '100.0%'])
    print('Register groups (bit and generate indices dropped) by idle clock edges: clocked is the')
    print('share of the clock\'s edges that reach a bit, changed the share on which its output changes,')
    print('idle the bits times their difference, per edge of the clock; pin is the clock-pin power')
    print('(estimate) and its share of all registers\'')
    print()
    table(['group', 'clock', 'bits', 'clocked', 'changed', 'idle', 'pin', 'share'], rows,
          [-46, -5, 6, 7, 7, 8, 9, 6])

    # Cells of the final netlist by kind
    qn_nets = {net for inst in registers for net in output_net[inst]}
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for inst, master in cells.items():
        census = classes[inst]
        if inst in macros:
            kind = ('macros', '')
        elif inst in spare_flops:
            kind = ('spare flops', 'placement')
        elif inst in registers:
            scan = any(pin == 'SI' for pin, _ in inputs_of[inst])
            kind = ('scan flops' if scan else 'flops without scan', 'synthesis')
        elif inst in gates:
            kind = ('clock gates', 'synthesis')
        elif inst in sram_buffers:
            kind = ('clock tree: SRAM buffers', 'clock tree')
        elif inst in tree:
            kind = ('clock tree', 'clock tree')
        elif census in SPARE_CLASSES:
            kind = (SPARE_CLASSES[census], 'placement')
        elif master.startswith('TIE'):
            kind = ('ties', 'synthesis')
        elif census == 'placed: synthesized logic':
            if master.startswith('INV'):
                source = inputs_of[inst][0][1] if inputs_of[inst] else None
                kind = ('inverters, from a flop QN' if source in qn_nets else 'inverters, other', 'synthesis')
            elif master.startswith('BUF'):
                kind = ('buffers', 'synthesis')
            else:
                kind = ('other logic', 'synthesis')
        elif census.startswith('placed: '):
            kind = (census[len('placed: '):], 'placement')
        elif census.startswith('clock tree'):
            fail(f'{inst} is clock tree by name but not by connectivity')
        else:
            kind = (census, 'after placement')
        kinds[kind][0] += 1
        kinds[kind][1] += area[master]
    stages = ['synthesis', 'placement', 'clock tree', 'after placement', '']
    first = ['scan flops', 'flops without scan', 'clock gates', 'inverters, from a flop QN', 'inverters, other',
             'buffers', 'other logic', 'ties']
    print('4. Cells of the final netlist by kind; cells added later by cause as the census names them')
    print()
    rows = []
    for kind in sorted(kinds, key=lambda k: (stages.index(k[1]), first.index(k[0]) if k[0] in first else 99, k[0])):
        count, cell_area = kinds[kind]
        rows.append([kind[0], kind[1], f'{count:,}', f'{cell_area:10.1f}'])
    rows.append(['total', '', f'{len(cells):,}', f'{sum(row[1] for row in kinds.values()):10.1f}'])
    table(['kind', 'made by', 'cells', 'area um2'], rows, [-34, -15, 8, 10])
    print(f'Clock tree by connectivity: {len(tree):,} buffers, {len(gates)} gates, {len(registers):,} registers '
          f'and {len(macros)} macros')
    print(f'on {len(reached):,} clock nets; {len(sram_only)} buffers clock SRAMs alone, {len(sram_buffers)} '
          'of them the SRAM arrival buffers.')
    print()

    print('Every clock gate')
    print()
    rows = []
    for inst in sorted(gate_rows, key=lambda name: (UNIT_ORDER.index(unit_of(name)), natural(name))):
        port, rate, count, _ = gate_rows[inst]
        rows.append([inst, port, f'{count:,}', f'{rate:6.3f}'])
    table(['gate', 'clock', 'regs', 'enable'], rows, [-56, -5, 6, 6])

    if misses:
        fail(f'class sums differ from the sign-off figures by more than {SUM_TOLERANCE} mW: '
             + ', '.join(misses))


if __name__ == '__main__':
    main(sys.argv)
