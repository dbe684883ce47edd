#!/usr/bin/env python3
"""Cells added after placement, counted by cause.

Reads the placed DEF, the final DEF and the cell LEFs, and sorts every
cell of the final DEF that the placed one does not hold (fill and taps left
out) into the class of the flow step that made it:

  clock tree     clkbuf*, clkload* and the tree's other buffers, the SRAM
                 buffers and the projection port's branch buffer
  hold           hold* buffers, each counted once, by the endpoint class at
                 the end of its buffer chain: SRAM address, data, enables;
                 scan shift (SI pins); scan enable; port registers (a D pin
                 whose driver chain starts at an input port); register D
                 pins; output ports; other
  setup          rebuffer*, split*, remap* and other repair cells; the
                 cells that restructuring removed are counted too
  slew, length   wire*, max_*, load_slew*
  ports, ties    input*, output*, tie*

A hold buffer that feeds endpoints of several classes counts for the class
of most of them. The script stops on a missing section, a name it cannot
class or a net line it cannot read; it never reports an empty table.

Spare cells (spare_NNN_KIND_I and spare_NNN_tie), which the spare stage
places after the clock tree, are counted on their own, in the final DEF: logic, flops by clock and tie cells, with their area and
how many a metal-only fix has used. A logic spare is used when one of its
inputs has left the tie net (spare_NNN_low), a flop when its D pin has, and
a tie cell when its net reaches a used spare or any other cell.

With --classes-out, every cell of the final DEF is written with its master
and class, one a line; spare cells get 'spare: logic', 'spare: flop' or
'spare: tie', and other cells that placement already held get 'placed: '
and their name's class, or 'synthesized logic'.

Usage: cell_census.py PLACED.def FINAL.def LEF... [--pins-out FILE] [--classes-out FILE]
"""

import collections
import re
import sys

FILL = re.compile(r'^(TAPCELL|FILLER|DECAP)')

# Spare groups as the spare placement names them
SPARE = re.compile(r'spare_\d+_(?:(?P<kind>[a-z0-9]+)_\d+|tie)')
SPARE_LOGIC = ('inv', 'buf', 'bufx4', 'delay', 'nand', 'nor', 'aoi', 'oai', 'xor', 'mux')
TIE_NET = re.compile(r'spare_.*_low')
CLOCK_NET = re.compile(r'(?:.*_)?(p?clk)')


def read_lefs(paths):
    """Output pins {master: set(pin)} and area {master: um2} of every macro"""
    outputs = {}
    area = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    pin = None
                    outputs.setdefault(master, set())
                elif words[0] == 'SIZE' and master and pin is None:
                    area[master] = float(words[1]) * float(words[3])
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    if words[1].startswith('OUTPUT'):
                        outputs[master].add(pin)
    if not outputs:
        sys.exit('cell_census: no macros read from the LEFs')
    return outputs, area


def read_def(path, with_nets):
    """Components {name: master} and nets {name: [(inst, pin)]}"""
    comps = {}
    nets = {}
    section = None
    seen = set()
    state = 'between'
    current = pin_words = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('COMPONENTS '):
                section = 'comp'
                seen.add('COMPONENTS')
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS ') and with_nets:
                section = 'net'
                seen.add('NETS')
                continue
            if line.startswith('END NETS'):
                section = None
                continue
            if section == 'comp':
                words = line.split()
                if words and words[0] == '-':
                    comps[words[1]] = words[2]
            elif section == 'net':
                for word in line.split():
                    if state == 'between':
                        if word != '-':
                            sys.exit(f'cell_census: unread net line in {path}: {line.strip()}')
                        state = 'name'
                    elif state == 'name':
                        current = nets.setdefault(word, [])
                        state = 'pins'
                    elif state == 'pins':
                        if word == ';':
                            state = 'between'
                        elif word == '+':
                            state = 'rest'
                        elif word == '(':
                            pin_words = []
                        elif word == ')':
                            if len(pin_words) != 2:
                                sys.exit(f'cell_census: unread connection in {path}: {line.strip()}')
                            current.append(tuple(pin_words))
                        else:
                            pin_words.append(word)
                    elif word == ';':
                        state = 'between'
    need = {'COMPONENTS'} | ({'NETS'} if with_nets else set())
    if need - seen:
        sys.exit(f'cell_census: {path} has no {" or ".join(sorted(need - seen))} section')
    return comps, nets


def cell_class(name):
    base = name.split('.')[-1]
    for prefix, label in (('hold', 'hold'), ('sram_clkbuf', 'clock tree: SRAM buffers'),
                          ('port_clkbuf', 'clock tree: port branch'), ('clkbuf', 'clock tree'), ('clkload', 'clock tree'),
                          ('cts', 'clock tree'), ('rebuffer', 'setup'), ('split', 'setup'),
                          ('remap', 'setup'), ('gate_clone', 'setup'), ('clone', 'setup'),
                          ('wire', 'slew, length'), ('max_', 'slew, length'),
                          ('load_slew', 'slew, length'), ('input', 'ports'), ('output', 'ports'),
                          ('tie', 'ties')):
        if base.startswith(prefix):
            return label
    return None


def spare_classes(cells):
    """Class of every spare cell by its name: {name: 'logic', 'flop' or 'tie'}"""
    spares = {}
    unknown = []
    for name in cells:
        if not name.startswith('spare_'):
            continue
        found = SPARE.fullmatch(name)
        kind = found.group('kind') if found else None
        if found and kind is None:
            spares[name] = 'tie'
        elif kind == 'flop':
            spares[name] = 'flop'
        elif kind in SPARE_LOGIC:
            spares[name] = 'logic'
        else:
            unknown.append(name)
    if unknown:
        sys.exit(f'cell_census: {len(unknown)} spare cells of no known kind, '
                 f'for example {", ".join(unknown[:5])}; known kinds are '
                 f'{", ".join(SPARE_LOGIC)}, flop and tie')
    return spares


def main(argv):
    options = {}
    for option in ('--pins-out', '--classes-out'):
        if option in argv:
            index = argv.index(option)
            if index + 1 >= len(argv):
                sys.exit(f'cell_census: {option} needs a file name')
            options[option] = argv[index + 1]
            del argv[index:index + 2]
    pins_out = options.get('--pins-out')
    classes_out = options.get('--classes-out')
    if len(argv) < 4:
        sys.exit(__doc__)
    placed_def, final_def, lefs = argv[1], argv[2], argv[3:]
    outputs, area = read_lefs(lefs)
    placed, _ = read_def(placed_def, False)
    final, nets = read_def(final_def, True)
    placed = {k: v for k, v in placed.items() if not FILL.match(v)}
    final = {k: v for k, v in final.items() if not FILL.match(v)}
    if not placed or not final or not nets:
        sys.exit('cell_census: a DEF holds no cells or nets')
    spares = spare_classes(final)
    placed_spares = spare_classes(placed)

    # Spares are placed after the clock tree and have a table of their own
    added = [name for name in final if name not in placed and name not in spares]
    removed = [name for name in placed if name not in final]

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                continue
            master = final.get(inst)
            if master is None:
                continue
            if master not in outputs:
                sys.exit(f'cell_census: master {master} of {inst} is in no LEF')
            if pin in outputs[master]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_nets = {net for net, pins in nets.items() if any(inst == 'PIN' for inst, _ in pins)}
    out_net = {}
    in_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in final and pin in outputs.get(final[inst], ()):
                out_net[inst] = net
            elif inst in final:
                in_net[(inst, pin)] = net

    def is_hold(inst):
        return inst.split('.')[-1].startswith('hold')

    def source_is_port(net, depth=0):
        """The net's driver chain, back through buffers, starts at an input port"""
        while depth < 64:
            if net in port_nets and net not in driver:
                return True
            src = driver.get(net)
            if src is None:
                return False
            inst = src[0]
            master = final[inst]
            if not master.startswith(('BUF', 'HB')):
                return False
            net = in_net.get((inst, 'A'))
            depth += 1
        return False

    def endpoint_class(inst, pin):
        master = final[inst]
        if master.startswith('fakeram'):
            if pin.startswith('addr'):
                return 'hold: SRAM address'
            if pin.startswith('wd'):
                return 'hold: SRAM write data'
            return 'hold: SRAM enables (ce, we)'
        if master.startswith(('SDFH', 'SDFL', 'DFF', 'ASYNC', 'DHL', 'DLL')):
            if pin == 'SI':
                return 'hold: scan shift (SI)'
            if pin == 'SE':
                return 'hold: scan enable (SE)'
            net = in_net.get((inst, pin))
            if net is not None and source_is_port(net):
                return 'hold: port registers (input to D)'
            return 'hold: register D pins'
        if master.startswith('ICG'):
            return 'hold: clock-gate enables'
        if inst.split('.')[-1].startswith('output'):
            return 'hold: output ports'
        return 'hold: other (combinational load)'

    def hold_class(inst, depth=0):
        """Endpoint classes at the end of a hold buffer's chain"""
        found = collections.Counter()
        net = out_net.get(inst)
        if net is None:
            sys.exit(f'cell_census: hold buffer {inst} drives no net')
        if net in port_nets:
            found['hold: output ports'] += 1
        for load_inst, load_pin in loads.get(net, []):
            if is_hold(load_inst) and depth < 256:
                found.update(hold_class(load_inst, depth + 1))
            else:
                found[endpoint_class(load_inst, load_pin)] += 1
        return found

    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    labels = {}
    unclassed = []
    for name in added:
        label = cell_class(name)
        if label is None:
            unclassed.append(name)
            continue
        if label == 'hold':
            ends = hold_class(name)
            if not ends:
                sys.exit(f'cell_census: hold buffer {name} reaches no endpoint')
            label = ends.most_common(1)[0][0]
        elif label == 'clock tree' and final[name].startswith('INV'):
            label = 'clock tree'
        counts[label] += 1
        masters[label][final[name]] += 1
        labels[name] = label
    if unclassed:
        sys.exit(f'cell_census: {len(unclassed)} added cells of no known cause, '
                 f'for example {", ".join(unclassed[:5])}')

    removed_classes = collections.Counter(
        cell_class(name) or ('spares' if name in placed_spares else 'synthesized logic') for name in removed)

    # Spare cells by class and use
    spare_inputs = collections.defaultdict(list)
    for (inst, pin), net in in_net.items():
        if inst in spares:
            spare_inputs[inst].append((pin, net))
    spare_rows = collections.defaultdict(lambda: [0, 0.0, 0])
    used_spares = set()
    for name in sorted(spares):
        kind = spares[name]
        if final[name] not in area:
            sys.exit(f'cell_census: master {final[name]} of {name} has no SIZE in the LEFs')
        pins = dict(spare_inputs[name])
        if kind == 'logic':
            if not pins:
                sys.exit(f'cell_census: spare {name} has no input on a net')
            used = any(not TIE_NET.fullmatch(net) for net in pins.values())
            row = 'logic'
        elif kind == 'flop':
            clock = CLOCK_NET.fullmatch(pins.get('CLK', ''))
            if clock is None:
                sys.exit(f'cell_census: spare flop {name} has its CLK pin on net '
                         f'{pins.get("CLK", "(none)")}, of no known clock')
            if 'D' not in pins:
                sys.exit(f'cell_census: spare flop {name} has no net on its D pin')
            used = not TIE_NET.fullmatch(pins['D'])
            row = f'flops on {clock.group(1)}'
        else:
            continue
        if used:
            used_spares.add(name)
        spare_rows[row][0] += 1
        spare_rows[row][1] += area[final[name]]
        spare_rows[row][2] += used

    # A tie cell is used when its net serves a fix: it reaches a used spare
    # or a cell outside the spares
    for name in sorted(name for name, kind in spares.items() if kind == 'tie'):
        net = out_net.get(name)
        if net is None:
            sys.exit(f'cell_census: spare tie cell {name} drives no net')
        used = not TIE_NET.fullmatch(net) or any(
            inst in used_spares or inst not in spares for inst, _ in loads.get(net, []))
        spare_rows['tie cells'][0] += 1
        spare_rows['tie cells'][1] += area[final[name]]
        spare_rows['tie cells'][2] += used

    # Hold buffers at each SRAM input pin: the chain length from the pin back
    per_pin = collections.Counter()
    for (inst, pin), net in in_net.items():
        if not final[inst].startswith('fakeram') or pin == 'clk':
            continue
        length = 0
        while net in driver and is_hold(driver[net][0]) and length < 256:
            length += 1
            net = in_net.get((driver[net][0], 'A'))
        per_pin[length] += 1

    print(f'Placed cells (no fill or taps):   {len(placed):8d}  ({placed_def})')
    print(f'Final cells (no fill or taps):    {len(final):8d}  ({final_def})')
    print(f'Added after placement:            {len(added):8d}')
    print(f'Removed after placement:          {len(removed):8d}  '
          + ', '.join(f'{k} {v}' for k, v in sorted(removed_classes.items())))
    print()
    print(f'{"class":40s} {"cells":>7s}  masters')
    order = sorted(counts, key=lambda k: (not k.startswith('clock'), not k.startswith('hold'), k))
    for label in order:
        top = ', '.join(f'{m} {n}' for m, n in masters[label].most_common(3))
        print(f'{label:40s} {counts[label]:7d}  {top}')
    print(f'{"total":40s} {sum(counts.values()):7d}')
    print()
    total_pins = sum(per_pin.values())
    print(f'SRAM input pins (clock left out): {total_pins}; hold buffers in series at a pin:')
    for length in sorted(per_pin):
        print(f'  {length:3d} buffers: {per_pin[length]:5d} pins')
    if total_pins == 0:
        sys.exit('cell_census: no SRAM input pins found')
    print()
    if spares:
        print(f'Spare cells in the final DEF: {len(spares)}')
        print(f'{"class":18s} {"cells":>7s} {"area um2":>9s} {"used":>6s} {"unused":>7s}')
        for row in ('logic', 'flops on clk', 'flops on pclk', 'tie cells'):
            count, cell_area, used = spare_rows[row]
            print(f'{row:18s} {count:7d} {cell_area:9.2f} {used:6d} {count - used:7d}')
        count, cell_area, used = (sum(row[index] for row in spare_rows.values()) for index in range(3))
        print(f'{"total":18s} {count:7d} {cell_area:9.2f} {used:6d} {count - used:7d}')
    else:
        print('Spare cells in the final DEF: none')
    if pins_out:
        with open(pins_out, 'w') as out:
            for length in sorted(per_pin):
                out.write(f'{length} {per_pin[length]}\n')
    if classes_out:
        with open(classes_out, 'w') as out:
            for name in sorted(final):
                if name in spares:
                    label = 'spare: ' + spares[name]
                else:
                    label = labels.get(name) or 'placed: ' + (cell_class(name) or 'synthesized logic')
                out.write(f'{name}\t{final[name]}\t{label}\n')


if __name__ == '__main__':
    main(sys.argv)
