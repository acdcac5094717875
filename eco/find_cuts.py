#!/usr/bin/env python3
# Netlist patch of release 1.1

import argparse
import collections
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import ALL_ONES, Netlist, load_liberty_file, load_liberty_functions, pack, simulate

WORDS = 128
VECTORS = WORDS * 64
COUNTERS = 32
COUNTER_BASE = 0x100
ID = 0x00C
SPECIAL = [0x000, 0x004, 0x008, 0x00C] + [COUNTER_BASE + 4 * index for index in range(COUNTERS)]
ADDRESS_FLOP = 'reg_address[{}]$_DFFE_PP_'
REQUEST_FLOP = 'reg_request$_SDFF_PP0_'
WRITE_FLOP = 'reg_write$_DFFE_PP_'
WRITE_DATA_FLOP = 'reg_write_data[{}]$_DFFE_PP_'
AHB_DATA_FLOP = 'u_ahb.request_write_data[{}]$_DFFE_PP_'
READ_DATA_FLOP = 'reg_read_data[{}]$_SDFFE_PN0P_'
PREFIX = 'eco1_'
# The new flops stay out of the scan chains, so they take the plain flop of synthesis
NEW_FLOP_MASTER = 'DFFHQNx1_ASAP7_75t_R'


def flop_key(flop):
    return f'cell:{flop}/QN'


def draw_bus(generator):
    address = np.where(generator.random(VECTORS) < 0.5, generator.choice(SPECIAL, VECTORS),
                       generator.integers(0, 4096, VECTORS))
    return address, generator.random(VECTORS) < 0.5, generator.random(VECTORS) < 0.5


# Give the counters their rare states in the comparison
# Random flops almost never hold a saturated counter or a long carry, so a quarter of the
# vectors of each counter hold all ones, an eighth all ones but bit 0, and an eighth a run of
# ones from bit 0. The finder leaves them random: with them, low-activity nets of the
# saturation logic look like functions of the clear, and the cut grows.
def counter_values(seed):
    generator = np.random.default_rng(seed)
    values = []
    for _ in range(COUNTERS):
        kind = generator.random(VECTORS)
        run = (np.uint64(1) << generator.integers(1, 32, VECTORS).astype(np.uint64)) - np.uint64(1)
        value = generator.integers(0, 2**32, VECTORS, dtype=np.uint64)
        value = np.where(kind < 0.25, np.uint64(0xFFFFFFFF), value)
        value = np.where((kind >= 0.25) & (kind < 0.375), np.uint64(0xFFFFFFFE), value)
        value = np.where((kind >= 0.375) & (kind < 0.5), run, value)
        values.append(value)
    return values


COUNTER_VALUES = counter_values(11)


def counter_preset(flops):
    preset = {}
    for flop in flops:
        if flop.startswith('u_registers.counter['):
            index = int(flop.split('[')[1].split(']')[0])
            bits = (COUNTER_VALUES[index // 32] >> np.uint64(index % 32)) & np.uint64(1)
            preset[flop_key(flop)] = ~pack(bits.astype(bool))
    return preset


def bus_preset(address, request, write):
    preset = {}
    for bit in range(2, 12):
        preset[flop_key(ADDRESS_FLOP.format(bit))] = ~pack((address >> bit) & 1)
    preset[flop_key(REQUEST_FLOP)] = ~pack(request)
    preset[flop_key(WRITE_FLOP)] = ~pack(write)
    return preset


def word_select(address, value):
    return (address & ~3) == value


class Finder:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = netlist.flops()
        generator = np.random.default_rng(7)
        self.address, self.request, self.write = draw_bus(generator)
        self.base = simulate(netlist, WORDS, 1, bus_preset(self.address, self.request, self.write))
        self.bus_sources = set()
        for key in bus_preset(self.address, self.request, self.write):
            self.bus_sources.add(netlist.insts[key[5:-3]][1]['QN'])
        self.fanout = collections.defaultdict(list)
        for net in netlist.driver:
            if not netlist.is_source(net):
                for value in netlist.inputs_of(net):
                    self.fanout[value].append(net)
        self.bus_dependent = set(self.bus_sources)
        stack = list(self.bus_sources)
        while stack:
            net = stack.pop()
            for user in self.fanout[net]:
                if user not in self.bus_dependent:
                    self.bus_dependent.add(user)
                    stack.append(user)
        self.by_value = collections.defaultdict(list)
        for net, value in self.base.items():
            if net not in self.bus_dependent:
                self.by_value[value.tobytes()].append(net)

        # Run the same bus with the counters in their rare states, to choose select values
        self.counter_preset = counter_preset(self.flops)
        self.saturating = simulate(netlist, WORDS, 1, self.with_counters(
            bus_preset(self.address, self.request, self.write)))
        self.flop_of_d = collections.defaultdict(list)
        for flop, pins in self.flops.items():
            self.flop_of_d[pins['D']].append(flop)

    def with_counters(self, preset):
        preset = dict(preset)
        preset.update(self.counter_preset)
        return preset

    def qn(self, flop):
        if flop not in self.flops:
            raise SystemExit(f'flop {flop} is not in the netlist')
        return self.flops[flop]['QN']

    def equal_nets(self, target):
        same = [net for net, value in self.base.items() if np.array_equal(value, target)]
        inverse = [net for net, value in self.base.items() if np.array_equal(value, ~target)]
        return same, inverse

    def fan_in(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            if not self.netlist.is_source(net):
                stack.extend(self.netlist.inputs_of(net))
        return cone

    def reached_flops(self, net):
        reached = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.update(self.flop_of_d.get(current, []))
            stack.extend(self.fanout[current])
        return reached

    # Find where a counter's clear enters its next-state logic
    def clear_cuts(self, index):
        address_value = COUNTER_BASE + 4 * index
        flops = [flop for flop in self.flops if flop.startswith('u_registers.counter[')
                 and int(flop.split('[')[1].split(']')[0]) // 32 == index]
        if len(flops) != 32:
            raise SystemExit(f'counter {index} has {len(flops)} flops, not 32')
        d_nets = [self.flops[flop]['D'] for flop in flops]
        cone = self.fan_in(d_nets)
        clear = self.request & self.write & word_select(self.address, address_value)

        # Redraw the bus wherever the clear stays the same
        generator = np.random.default_rng(100 + index)
        address, request, write = draw_bus(generator)
        keep = clear | (request & write & word_select(address, address_value))
        address = np.where(keep, self.address, address)
        request = np.where(keep, self.request, request)
        write = np.where(keep, self.write, write)
        redrawn = simulate(self.netlist, WORDS, 1, bus_preset(address, request, write))
        forced_bus = bus_preset(np.full(VECTORS, address_value), np.ones(VECTORS, bool), np.ones(VECTORS, bool))
        forced = simulate(self.netlist, WORDS, 1, forced_bus)
        forced_saturating = simulate(self.netlist, WORDS, 1, self.with_counters(forced_bus))
        dependent = cone & self.bus_dependent
        for net in d_nets:
            if not np.array_equal(self.base[net], redrawn[net]):
                raise SystemExit(f'counter {index}: D net {net} depends on the bus beyond its clear')
        invariant = {net for net in dependent - self.bus_sources
                     if np.array_equal(self.base[net], redrawn[net])}
        cuts = []
        for net in sorted(invariant):
            if not any(value in dependent and value not in invariant for value in self.netlist.inputs_of(net)):
                continue
            outside = [flop for flop in self.reached_flops(net) if flop not in flops]
            if outside:
                raise SystemExit(f'counter {index}: cut net {net} also reaches {outside[0]}')
            when_cleared = forced[net]
            if np.all(when_cleared == ALL_ONES):
                cuts.append({'net': net, 'kind': 'or'})
            elif np.all(when_cleared == 0):
                cuts.append({'net': net, 'kind': 'and_not'})
            else:
                # The other net must give the cleared value with the counters saturated too
                saturated = forced_saturating[net]
                same = [other for other in self.by_value.get(when_cleared.tobytes(), [])
                        if np.array_equal(self.saturating[other], saturated)]
                inverse = [other for other in self.by_value.get((~when_cleared).tobytes(), [])
                           if np.array_equal(self.saturating[other], ~saturated)]
                if same:
                    cuts.append({'net': net, 'kind': 'select', 'other': sorted(same)[0]})
                elif inverse:
                    cuts.append({'net': net, 'kind': 'select_inverted', 'other': sorted(inverse)[0]})
                else:
                    raise SystemExit(f'counter {index}: no net gives the cleared value of {net}')
        if not cuts:
            raise SystemExit(f'counter {index}: no cut found')
        return cuts

    # Copy the private fan-in of one flop for a new bit
    def clone_plan(self, flop, new_flop, substitutions):
        pins = self.flops[flop]
        cells = []
        net_map = {}
        order = []

        depends = {}

        def depends_on_substitution(net):
            if net in substitutions:
                return True
            if self.netlist.is_source(net):
                return False
            if net not in depends:
                depends[net] = False
                depends[net] = any(depends_on_substitution(value) for value in self.netlist.inputs_of(net))
            return depends[net]

        def visit(net):
            if net in net_map or net in substitutions or not depends_on_substitution(net):
                return
            for value in self.netlist.inputs_of(net):
                visit(value)
            net_map[net] = PREFIX + new_flop.split('$')[0].replace('.', '_').replace('[', '_').replace(']', '') \
                + f'_n{len(net_map)}'
            order.append(net)

        visit(pins['D'])
        mapping = dict(substitutions)
        mapping.update(net_map)
        for net in order:
            name, _, _ = self.netlist.driver[net]
            cell, cell_pins = self.netlist.insts[name]
            connections = {pin: mapping.get(value, value) for pin, value in cell_pins.items()}
            cells.append({'name': PREFIX + name.strip('_').replace('.', '_'), 'master': cell,
                          'pins': connections, 'beside': name})
        flop_cell = NEW_FLOP_MASTER
        flop_pins = {pin: mapping.get(value, value) for pin, value in pins.items() if pin in ('CLK', 'D')}
        flop_pins['QN'] = substitutions[pins['QN']]
        return flop_cell, flop_pins, cells


# Name an instance or net as the database holds it
# Brackets of an escaped Verilog name are escaped there too, those of a port's bus bit are not.
def odb_name(netlist, name):
    if name in netlist.ports or name.startswith(PREFIX):
        return name
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_list(items):
    return '{' + ' '.join(str(item) for item in items) + '}'


def write_plan(finder, path, source):
    netlist = finder.netlist
    address = finder.address

    # Find the ID select
    id_select = pack(word_select(address, ID))
    # Take the inverse where the netlist has it, else the select itself, which the patch inverts
    same, inverse = finder.equal_nets(id_select)
    if inverse:
        id_select_net = sorted(inverse, key=lambda net: len(netlist.loads[net]))[0]
        id_select_polarity = 'inverse'
    elif same:
        id_select_net = sorted(same, key=lambda net: len(netlist.loads[net]))[0]
        id_select_polarity = 'same'
    else:
        raise SystemExit('no net gives the ID select or its inverse')
    print(f'ID select: {id_select_net} ({id_select_polarity})')

    cuts = []
    for index in range(COUNTERS):
        found = finder.clear_cuts(index)
        print(f'counter {index:2d}: ' + ', '.join(f"{cut['net']} ({cut['kind']})" for cut in found))
        for cut in found:
            cut['counter'] = index
        cuts.extend(found)

    # New bit 16 of the write data in both domains
    ahb_qn = PREFIX + 'ahb_write_data_16_qn'
    core_qn = PREFIX + 'core_write_data_16_qn'
    ahb_flop = AHB_DATA_FLOP.format(15)
    core_flop = WRITE_DATA_FLOP.format(15)
    port_net = None
    for net in finder.fan_in([finder.flops[ahb_flop]['D']]):
        if net == 'hwdata[15]':
            port_net = net
    if port_net is None:
        raise SystemExit('hwdata[15] does not reach its AHB write data flop')
    ahb_master, ahb_pins, ahb_cells = finder.clone_plan(
        ahb_flop, AHB_DATA_FLOP.format(16), {'hwdata[15]': 'hwdata[16]', finder.qn(ahb_flop): ahb_qn})
    core_master, core_pins, core_cells = finder.clone_plan(
        core_flop, WRITE_DATA_FLOP.format(16), {finder.qn(ahb_flop): ahb_qn, finder.qn(core_flop): core_qn})

    name = lambda value: odb_name(netlist, value)
    with open(path, 'w') as handle:
        handle.write(f'# Netlist patch of release 1.1, written by eco/find_cuts.py from {source}\n\n')
        handle.write(f'set eco_request_qn {tcl_list([name(finder.qn(REQUEST_FLOP))])}\n')
        handle.write(f'set eco_write_qn {tcl_list([name(finder.qn(WRITE_FLOP))])}\n')
        address_qn = [tcl_list([name(finder.qn(ADDRESS_FLOP.format(bit)))]) for bit in range(2, 12)]
        handle.write(f'set eco_address_qn {tcl_list(address_qn)}\n')
        handle.write(f'set eco_id_select {tcl_list([name(id_select_net)])}\n')
        handle.write(f'set eco_id_select_polarity {id_select_polarity}\n')
        for bit in (0, 1):
            flop = READ_DATA_FLOP.format(bit)
            handle.write(f'set eco_read_flop({bit}) {tcl_list([name(flop)])}\n')
            handle.write(f'set eco_read_d({bit}) {tcl_list([name(finder.flops[flop]["D"])])}\n')
        handle.write('set eco_clear_cuts {\n')
        for cut in cuts:
            handle.write('  ' + tcl_list([cut['counter'], tcl_list([name(cut['net'])]), cut['kind'],
                                          tcl_list([name(cut.get('other', '-'))])]) + '\n')
        handle.write('}\n')
        for label, flop, master, pins, cells in (
                ('ahb', AHB_DATA_FLOP.format(16), ahb_master, ahb_pins, ahb_cells),
                ('core', WRITE_DATA_FLOP.format(16), core_master, core_pins, core_cells)):
            beside = ahb_flop if label == 'ahb' else core_flop
            connections = tcl_list(tcl_list([pin, tcl_list([name(net)])]) for pin, net in sorted(pins.items()))
            handle.write(f'set eco_flop({label}) ' + tcl_list([tcl_list([name(flop)]), master, tcl_list([name(beside)]),
                                                             connections]) + '\n')
            handle.write(f'set eco_clone({label}) {{\n')
            for cell in cells:
                connections = tcl_list(tcl_list([pin, tcl_list([name(net)])]) for pin, net in sorted(cell['pins'].items()))
                handle.write('  ' + tcl_list([cell['name'], cell['master'], tcl_list([name(cell['beside'])]),
                                              connections]) + '\n')
            handle.write('}\n')
    print(f'{len(cuts)} cut nets, {len(ahb_cells) + len(core_cells)} copied cells, wrote {path}')


# Compare the next state of every register with the reference netlist
def compare(netlist, reference, seed):
    generator = np.random.default_rng(seed)
    address, request, write = draw_bus(generator)
    preset = bus_preset(address, request, write)
    preset.update(counter_preset(reference.flops()))
    values = simulate(netlist, WORDS, seed, preset)
    reference_values = simulate(reference, WORDS, seed, preset)
    flops = netlist.flops()
    reference_flops = reference.flops()
    missing = sorted(set(reference_flops) - set(flops))
    extra = sorted(set(flops) - set(reference_flops))
    differ = [flop for flop in sorted(set(flops) & set(reference_flops))
              if not np.array_equal(values[flops[flop]['D']], reference_values[reference_flops[flop]['D']])]
    outputs = [port for port, direction in reference.ports.items()
               if direction == 'output' and not port.startswith('scan_out')]
    differ_outputs = [port for port in outputs if port in values and port in reference_values
                      and not np.array_equal(values[port], reference_values[port])]
    print(f'{len(set(flops) & set(reference_flops))} registers compared, {len(differ)} differ, '
          f'{len(missing)} missing, {len(extra)} extra; {len(outputs)} outputs, {len(differ_outputs)} differ')
    for flop in differ[:20]:
        print(f'differs: {flop}')
    for flop in missing[:20]:
        print(f'missing: {flop}')
    for port in differ_outputs[:20]:
        print(f'output differs: {port}')
    return not (differ or missing or differ_outputs)


# Take one cut gate out of the patched netlist
def bypass(netlist, gate):
    if gate not in netlist.insts:
        raise SystemExit(f'no cell {gate} in {gate}')
    pins = netlist.insts[gate][1]
    output, cut = pins['Y'], pins['A']
    for name, (cell, cell_pins) in netlist.insts.items():
        for pin, net in cell_pins.items():
            if net == output and name != gate:
                cell_pins[pin] = cut
    netlist.loads[cut].extend(netlist.loads.pop(output, []))
    print(f'bypassed {gate}: the loads of {output} are on {cut} again')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM'))
    parser.add_argument('--macro-lib', action='append', default=[])
    sub = parser.add_subparsers(dest='command', required=True)
    find = sub.add_parser('find')
    find.add_argument('netlist')
    find.add_argument('plan')
    check = sub.add_parser('check')
    check.add_argument('netlist')
    check.add_argument('reference')
    check.add_argument('--seeds', default='1,2')
    check.add_argument('--bypass', help='a cut gate whose loads go back to its cut net, as a bad input')
    args = parser.parse_args()
    cells = load_liberty_functions(args.lib_dir)
    for path in args.macro_lib:
        cells.update(load_liberty_file(path))
    if args.command == 'find':
        print(f'reading {args.netlist}')
        finder = Finder(Netlist(args.netlist, cells))
        write_plan(finder, args.plan, args.netlist)
    else:
        print(f'reading {args.netlist} and {args.reference}')
        netlist = Netlist(args.netlist, cells)
        if args.bypass:
            bypass(netlist, args.bypass)
        reference = Netlist(args.reference, cells)
        passed = all([compare(netlist, reference, int(seed)) for seed in args.seeds.split(',')])
        print('PASS' if passed else 'FAIL', 'next-state comparison with the reference netlist')
        sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
