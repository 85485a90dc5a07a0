#!/usr/bin/env python3
"""Net queries and next-state comparison for the crossfade status ECO.

plan:  compares the released routed netlist with the netlist of the patched
       RTL register by register, and finds the existing nets that the ECO taps
       by their function. Writes the registers that differ and a Tcl file of
       the nets found, for flow/ramp_eco.tcl.
check: compares the changed netlist with the patched RTL's netlist; every
       register's next state, clock gate enable and SRAM input must agree.

Usage: ramp_eco.py plan RELEASED.v REFERENCE.v PLAN.tcl REPORT
       ramp_eco.py check CHANGED.v REFERENCE.v REPORT
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

LIBERTY = os.path.join(os.environ['PDK_ROOT'],
                       'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib')
WORDS = 256
PATTERNS = WORDS * 64

# the registers that the patched RTL changes, and its new ones
CHANGED = {'registers.answer_data[4]/D', 'registers.answer_data[5]/D'}
NEW = {'registers.ramp_active/D', 'registers.ramp_unreached/D'}


def pack(bits):
    rows = bits.astype(np.uint8).reshape(WORDS, 64)[:, ::-1]
    return np.packbits(rows, axis=1).view('>u8').astype(np.uint64).reshape(WORDS)


def unpack(words):
    return np.unpackbits(words.astype('>u8').view(np.uint8).reshape(WORDS, 8), axis=1)[:, ::-1].reshape(PATTERNS).astype(bool)


# patterns
# Random values would seldom reach the conditions that the change decodes, so
# the command and the frame phase are weighted: a fifth of the command
# addresses are STATUS and a fifth INFO, two fifths other register addresses,
# a tenth are one bit off one, and the rest random. The command is valid in
# nine patterns of ten, and half the patterns are before lock with the free
# phase at the apply phase, so that about a quarter of them apply a command.
def overrides():
    generator = np.random.default_rng(7)
    registers = [0x800, 0x802] + [base + index for base in (0x810, 0x820, 0x830) for index in range(16)]
    registers += [0x900, 0x904, 0x905, 0x910, 0x920, 0x0ff, 0x7ff]
    address = generator.integers(0, 4096, PATTERNS)
    pick = generator.random(PATTERNS)
    address[pick < 0.2] = 0x801
    address[(pick >= 0.2) & (pick < 0.4)] = 0x803
    other = (pick >= 0.4) & (pick < 0.8)
    address[other] = generator.choice(registers, other.sum())
    near = (pick >= 0.8) & (pick < 0.9)
    address[near] = generator.choice(registers + [0x801, 0x803], near.sum()) ^ (1 << generator.integers(0, 12, near.sum()))
    values = {f'bridge.cmd_addr[{bit}]': pack((address >> bit) & 1 == 1) for bit in range(12)}
    values['bridge.cmd_valid'] = pack(generator.random(PATTERNS) < 0.9)
    unlocked = generator.random(PATTERNS) < 0.5
    values['locked'] = pack(~unlocked)
    phase = np.where(generator.random(PATTERNS) < 0.5, 4, generator.integers(0, 16, PATTERNS))
    for bit in range(4):
        values[f'registers.free_phase[{bit}]'] = pack((phase >> bit) & 1 == 1)
    return values.get


def simulate(netlist):
    return netsim.Simulation(netlist, netsim.seeded(words=WORDS, override=overrides()), words=WORDS)


def next_states(netlist, simulation):
    """Data inputs of registers, latches, clock gates and SRAMs, by register name and pin."""
    library = netlist.library
    states = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in library.sequential:
            watched = [pin for pin in ('D', 'GATE') if pin in pins]
        elif cell.startswith('RM_'):
            watched = [pin for pin in pins if not pin.endswith('CLK') and pin not in netlist.outputs(cell, pins)]
        else:
            continue
        for pin in watched:
            states[f'{netlist.register_name(name)}/{pin}'] = simulation.value(pins[pin])
    return states


def compare(first, second):
    differ = sorted(key for key in first if key in second and not np.array_equal(first[key], second[key]))
    only_first = sorted(key for key in first if key not in second)
    only_second = sorted(key for key in second if key not in first)
    return differ, only_first, only_second


def loads_of(netlist):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        inputs = set(netlist.library.inputs.get(cell, []))
        for pin, net in pins.items():
            if pin in inputs:
                loads.setdefault(net, []).append((name, pin))
    return loads


def reached_registers(netlist, loads, net, depth=12):
    """Register data pins in the fan-out of a net, through combinational cells."""
    library = netlist.library
    found = set()
    seen = {net}
    front = [(net, 0)]
    while front:
        current, level = front.pop()
        for name, pin in loads.get(current, []):
            cell, pins = netlist.instances[name]
            if cell in library.sequential or cell.startswith('RM_'):
                found.add(f'{netlist.register_name(name)}/{pin}')
                continue
            if level >= depth:
                found.add('(deeper)')
                continue
            for output in netlist.outputs(cell, pins):
                if pins[output] not in seen:
                    seen.add(pins[output])
                    front.append((pins[output], level + 1))
    return found


def plan(released_path, reference_path, plan_path, report_path):
    library = netsim.Library(LIBERTY)
    released = netsim.Netlist(released_path, library)
    reference = netsim.Netlist(reference_path, library)
    simulation = simulate(released)
    reference_simulation = simulate(reference)
    report = []

    # registers whose next state changed, and the new ones
    differ, gone, new = compare(next_states(released, simulation), next_states(reference, reference_simulation))
    report.append(f'patterns: {PATTERNS}')
    report.append(f'changed next state: {" ".join(differ) or "none"}')
    report.append(f'new registers: {" ".join(new) or "none"}')
    report.append(f'registers gone: {" ".join(gone) or "none"}')
    if set(differ) != CHANGED or set(new) != NEW or gone:
        sys.exit('\n'.join(report + ['FAIL the netlists differ in other registers than the ECO plans for']))

    # functions over the registers
    def register(net):
        value = simulation.value(net)
        if value is None:
            sys.exit(f'FAIL no net {net} in {released_path}')
        return unpack(value)

    def word(prefix, width):
        return sum(register(f'{prefix}[{bit}]').astype(np.int64) << bit for bit in range(width))

    def signed(value, width):
        return np.where((value >> (width - 1)) & 1 == 1, value - (1 << width), value)

    pending = [name for name in released.instances if name.startswith('registers.answer_pending$')]
    if len(pending) != 1:
        sys.exit('FAIL no single answer_pending register')
    apply = unpack(simulation.value(released.instances[pending[0]][1]['D']))
    address = word('bridge.cmd_addr', 12)
    functions = {
        'apply': apply,
        'is_info': address == 0x803,
        'is_status': address == 0x801,
        'is_target': (address >> 4) == 0x82,
    }
    for bus in range(2):
        falling = register(f'registers.ramp[{bus}].target_falling')
        target = signed(word(f'registers.ramp[{bus}].target_value', 18), 18)
        candidate = signed(word(f'registers.ramp[{bus}].candidate', 19), 19)
        remaining = target - candidate
        functions[f'reached{bus}'] = np.where(falling, remaining >= 0, remaining <= 0)
    write = register('bridge.cmd_write')
    conditions = {'INFO read': apply & ~write & functions['is_info'],
                  'STATUS read': apply & ~write & functions['is_status'],
                  'XFADE_TARGET write': apply & write & functions['is_target']}
    for name, value in conditions.items():
        report.append(f'{name} applied: {int(value.sum())} of {PATTERNS} patterns')
        if value.sum() < 64:
            sys.exit('\n'.join(report + [f'FAIL too few patterns apply a {name}']))
    for name, value in functions.items():
        report.append(f'{name}: {int(value.sum())} of {PATTERNS} patterns high')
        if value.sum() < 8 or value.sum() > PATTERNS - 8:
            sys.exit('\n'.join(report + [f'FAIL {name} is too seldom toggled to be queried']))

    seed = netsim.seeded(words=WORDS, override=overrides())
    candidates = {name: [] for name in functions}
    packed = {name: pack(value) for name, value in functions.items()}
    for net, value in simulation.values.items():
        for name, signature in packed.items():
            if np.array_equal(value, signature):
                candidates[name].append((net, '+'))
            elif np.array_equal(value, ~signature):
                candidates[name].append((net, '-'))
    for name, found in candidates.items():
        report.append(f'nets of {name}: {" ".join(f"{net}({sign})" for net, sign in found) or "none"}')
        if not found:
            sys.exit('\n'.join(report + [f'FAIL no existing net gives {name}']))
    # value of each function, from a net of either polarity
    function_values = {}
    for name, found in candidates.items():
        net, sign = found[0]
        function_values[name] = simulation.value(net) if sign == '+' else ~simulation.value(net)

    # the INFO term at STATUS bit 4
    # The ECO takes INFO's bit 4 out of the read multiplexer by tying one gate
    # input to a constant: an input of a gate inside the fan-in that feeds
    # answer_data[4] alone, where the constant gives the patched RTL's next
    # state of that register in every pattern. Inputs on an is_info net come
    # first (the read multiplexer's INFO term); where synthesis has folded the
    # address decode into the multiplexer there is none, and any other input
    # that gives that next state serves. The whole patched netlist is checked
    # against the reference below.
    loads = loads_of(released)
    library = released.library
    info_nets = {net for net, sign in candidates['is_info']}
    answer4 = [name for name in released.instances if name.startswith('registers.answer_data[4]$')]
    if len(answer4) != 1:
        sys.exit('FAIL no single answer_data[4] register')
    answer4_next = released.instances[answer4[0]][1]['D']
    target4 = reference_states_of(reference, reference_simulation)['registers.answer_data[4]/D']
    cone4 = exclusive_cone(released, loads, answer4_next, 'registers.answer_data[4]/D')
    terms = []
    for gate in cone4:
        cell, pins = released.instances[gate]
        for pin in library.inputs[cell]:
            if pin not in pins:
                continue
            for constant, value in ((0, simulation.zero), (1, simulation.one)):
                if np.array_equal(evaluate_cone(released, simulation, cone4, {(gate, pin): value}, answer4_next), target4):
                    terms.append((pins[pin] not in info_nets, gate, pin, cell, constant))
    terms.sort(key=lambda term: term[0])
    report.append(f'INFO term at bit 4: {len(terms)} ties in a cone of {len(cone4)} gates give the patched next state: '
                  + (' '.join(f'{name}/{pin} ({cell}) to {constant}{"" if other else " on is_info"}'
                              for other, name, pin, cell, constant in terms) or 'none'))
    if not terms:
        sys.exit('\n'.join(report + ['FAIL no tie in the fan-in of answer_data[4] takes the INFO term out']))

    # the patch
    # A tapped function is written as @NAME+ or @NAME- (its polarity), and
    # flow/ramp_eco.tcl picks the net from the candidates by its slack. The
    # check here takes the candidate with the fewest loads; any other gives
    # the same patterns.
    taps = {}
    cells = []

    def literal(name, sign):
        found = [net for net, polarity in candidates[name] if polarity == sign]
        if found:
            taps[f'{name}{sign}'] = found
            return f'@{name}{sign}'
        other = '-' if sign == '+' else '+'
        taps[f'{name}{other}'] = [net for net, polarity in candidates[name] if polarity == other]
        inverted = f'ramp_eco_{name}_inverted'
        if not any(cell[0] == f'ramp_eco_{name}_inverter' for cell in cells):
            cells.append((f'ramp_eco_{name}_inverter', 'sg13g2_inv_1', {'A': f'@{name}{other}', 'Y': inverted}))
        return inverted

    answer = [name for name in released.instances if name.startswith('registers.answer_data[5]$')]
    if len(answer) != 1:
        sys.exit('FAIL no single answer_data[5] register')
    answer_next = released.instances[answer[0]][1]['D']
    not_reached = [literal('reached0', '-'), literal('reached1', '-')]
    apply_net = literal('apply', '+')
    unreached = 'registers.ramp_unreached'
    active = 'registers.ramp_active'
    write = 'bridge.cmd_write'
    for net in (write, 'registers.ramp_write[0]', f'registers.ramp_write[7]'):
        if simulation.value(net) is None:
            sys.exit(f'FAIL no net {net}')
    cells += [
        ('ramp_eco_idle', 'sg13g2_nor2b_1', {'A': 'registers.ramp_write[0]', 'B_N': unreached, 'Y': 'ramp_eco_held_unreached'}),
        ('ramp_eco_collect', 'sg13g2_or3_1', {'A': not_reached[0], 'B': not_reached[1], 'C': 'ramp_eco_held_unreached', 'X': 'ramp_eco_unreached_next'}),
        ('ramp_eco_frame', 'sg13g2_or3_1', {'A': not_reached[0], 'B': not_reached[1], 'C': unreached, 'X': 'ramp_eco_frame_missed'}),
        ('ramp_eco_keep', 'sg13g2_mux2_1', {'A0': active, 'A1': 'ramp_eco_frame_missed', 'S': 'registers.ramp_write[7]', 'X': 'ramp_eco_active_held'}),
        ('ramp_eco_target', 'sg13g2_and3_1', {'A': apply_net, 'B': write, 'C': literal('is_target', '+'), 'X': 'ramp_eco_target_write'}),
        ('ramp_eco_active', 'sg13g2_or2_1', {'A': 'ramp_eco_target_write', 'B': 'ramp_eco_active_held', 'X': 'ramp_eco_active_next'}),
        ('registers.ramp_unreached$_DFF_PN0_', 'sg13g2_sdfrbpq_1', {'D': 'ramp_eco_unreached_next', 'Q': unreached}),
        ('registers.ramp_active$_DFFE_PN0P_', 'sg13g2_sdfrbpq_1', {'D': 'ramp_eco_active_next', 'Q': active}),
        ('ramp_eco_status_term', 'sg13g2_a21o_1', {'A1': literal('is_status', '+'), 'A2': active, 'B1': literal('is_info', '+'), 'X': 'ramp_eco_status_or_info'}),
    ]

    # STATUS bit 5 and INFO bit 5 in the read multiplexer
    # The term (is_status and RAMP, or is_info) joins the read multiplexer of
    # bit 5 ahead of the answer register's load and read gating: at a gate
    # input inside the fan-in that feeds answer_data[5] alone, ORed in (or2)
    # or, on an active-low net, masked (nor2b). Every such place that gives the
    # patched RTL's next state is listed, and flow/ramp_eco.tcl takes the one
    # with the most setup slack.
    term = (function_values['is_status'] & seed('registers.ramp_active/Q', active)) \
        | function_values['is_info']
    target = reference_states_of(reference, reference_simulation)['registers.answer_data[5]/D']
    cone = exclusive_cone(released, loads, answer_next, 'registers.answer_data[5]/D')
    injections = []
    for gate in cone:
        cell, pins = released.instances[gate]
        for pin in library.inputs[cell]:
            if pin not in pins:
                continue
            net = pins[pin]
            for operation, value in (('or', simulation.value(net) | term), ('mask', simulation.value(net) & ~term)):
                if np.array_equal(evaluate_cone(released, simulation, cone, {(gate, pin): value}, answer_next), target):
                    injections.append((gate, pin, operation))
    report.append(f'places for the bit 5 term: {len(injections)} of {sum(len(released.instances[g][1]) for g in cone)} pins in a cone of {len(cone)} gates')
    if not injections:
        sys.exit('\n'.join(report + ['FAIL no place in the read multiplexer takes the bit 5 term']))
    gate, pin, operation = injections[0]
    cells.append(injection_cell(released.instances[gate][1][pin], operation))
    reconnect = [(gate, pin, 'ramp_eco_status_joined')]

    # A net never takes the name of a cell: the SPEF's name map holds both,
    # and a reader then finds no parasitics for the net.
    names = {name for name, master, pins in cells}
    clashes = sorted({net for name, master, pins in cells for net in pins.values()} & names)
    if clashes:
        sys.exit(f'FAIL nets named as cells: {" ".join(clashes)}')

    # the patched netlist against the reference
    other, term_name, term_pin, term_cell, tie = terms[0]
    reference_states = reference_states_of(reference, reference_simulation)
    fewest = {token: min(nets, key=lambda net: (len(loads.get(net, [])), net)) for token, nets in taps.items()}
    resolved = [(name, master, {pin: fewest.get(net[1:], net) if net.startswith('@') else net for pin, net in pins.items()})
                for name, master, pins in cells]
    patched = patch(released, resolved, reconnect + [(term_name, term_pin, f"1'b{tie}")])
    differ, gone, new = compare(next_states(patched, simulate(patched)), reference_states)
    if differ or gone or new:
        sys.exit('\n'.join(report + [f'FAIL the patch leaves {" ".join(differ + gone + new)} different']))
    report.append(f'INFO term taken out by tying {term_name}/{term_pin} to {tie}')
    report.append(f'patch: {len(cells)} cells, next states of the patched netlist agree with the reference')

    with open(plan_path, 'w') as file:
        file.write('# Functional patch on the released netlist, with the nets found by function (scripts/ramp_eco.py plan)\n')
        for name, found in candidates.items():
            entries = ' '.join('{%s %s}' % (net, sign) for net, sign in found)
            file.write(f'# {name}: {entries}\n')
        file.write('set plan_cells {\n')
        for name, master, pins in cells:
            if name == 'ramp_eco_status_join':
                continue
            connections = ' '.join('%s {%s}' % (pin, net) for pin, net in pins.items())
            file.write(f'  {{{{{name}}} {master} {{{connections}}}}}\n')
        file.write('}\n')
        file.write('set plan_taps {\n')
        for token, nets in taps.items():
            file.write('  %s {%s}\n' % (token, ' '.join('{%s}' % net for net in nets)))
        file.write('}\n')
        created = sorted({net for name, master, pins in cells for net in pins.values()
                          if not net.startswith('@') and simulation.value(net) is None})
        file.write('set plan_new_nets {%s}\n' % ' '.join('{%s}' % net for net in created))

        file.write(f'set plan_tie {{{{{term_name}}} {term_pin} {tie}}}\n')
        file.write('set plan_injections {\n')
        for gate, pin, operation in injections:
            file.write(f'  {{{{{gate}}} {pin} {operation} {{{released.instances[gate][1][pin]}}}}}\n')
        file.write('}\n')
    with open(report_path, 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))


_reference_states = {}


def reference_states_of(reference, simulation):
    if 'states' not in _reference_states:
        _reference_states['states'] = next_states(reference, simulation)
    return _reference_states['states']


def injection_cell(net, operation):
    if operation == 'or':
        return ('ramp_eco_status_join', 'sg13g2_or2_1', {'A': net, 'B': 'ramp_eco_status_or_info', 'X': 'ramp_eco_status_joined'})
    return ('ramp_eco_status_join', 'sg13g2_nor2b_1', {'A': 'ramp_eco_status_or_info', 'B_N': net, 'Y': 'ramp_eco_status_joined'})


def exclusive_cone(netlist, loads, net, register):
    """Gates in the fan-in of a net whose fan-out reaches one register pin
    alone, in the order of evaluation."""
    library = netlist.library
    cone = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        gate = driver[0]
        cell, pins = netlist.instances[gate]
        if gate in seen or cell in library.sequential or cell not in library.functions:
            continue
        seen.add(gate)
        if reached_registers(netlist, loads, current) != {register}:
            continue
        cone.append(gate)
        pending += [pins[pin] for pin in library.inputs[cell] if pin in pins]
    return list(reversed(cone))


def evaluate_cone(netlist, simulation, cone, forced, output):
    """The output net's value with some gate inputs forced, the cone's gates
    evaluated again in order."""
    library = netlist.library
    values = {}
    order = topological(netlist, cone)
    for gate in order:
        cell, pins = netlist.instances[gate]
        inputs = {}
        for pin in library.inputs[cell]:
            if pin not in pins:
                continue
            if (gate, pin) in forced:
                inputs[pin] = forced[(gate, pin)]
            else:
                net = pins[pin]
                inputs[pin] = values[net] if net in values else simulation.value(net)
        for pin in library.functions[cell]:
            if pin in pins:
                function = library.compile(cell, pin)
                values[pins[pin]] = function(inputs, simulation.zero, simulation.one)
    return values.get(output, simulation.value(output))


def topological(netlist, cone):
    members = set(cone)
    driven = {}
    for gate in cone:
        cell, pins = netlist.instances[gate]
        for pin in netlist.outputs(cell, pins):
            driven[pins[pin]] = gate
    order = []
    state = {}

    def visit(gate):
        if state.get(gate) == 2:
            return
        state[gate] = 1
        cell, pins = netlist.instances[gate]
        for pin in netlist.library.inputs[cell]:
            before = driven.get(pins.get(pin))
            if before in members and state.get(before) != 2:
                visit(before)
        state[gate] = 2
        order.append(gate)
    for gate in cone:
        visit(gate)
    return order


def patch(netlist, cells, reconnect):
    """A copy of a netlist with cells added and pins moved to other nets."""
    patched = netsim.Netlist.__new__(netsim.Netlist)
    patched.library = netlist.library
    patched.inputs = netlist.inputs
    patched.assigns = netlist.assigns
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    for name, master, pins in cells:
        patched.instances[name] = (master, dict(pins))
    for name, pin, net in reconnect:
        patched.instances[name][1][pin] = net
    return patched


def check(changed_path, reference_path, report_path):
    library = netsim.Library(LIBERTY)
    changed = netsim.Netlist(changed_path, library)
    reference = netsim.Netlist(reference_path, library)
    differ, only_changed, only_reference = compare(next_states(changed, simulate(changed)),
                                                   next_states(reference, simulate(reference)))
    lines = [f'patterns: {PATTERNS}',
             f'next states compared: {len(next_states(reference, simulate(reference)))}',
             f'differ: {" ".join(differ) or "none"}',
             f'only in the changed netlist: {" ".join(only_changed) or "none"}',
             f'only in the reference: {" ".join(only_reference) or "none"}']
    passed = not differ and not only_changed and not only_reference
    lines.append('PASS next states agree' if passed else 'FAIL next states differ')
    with open(report_path, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if passed else 1


if __name__ == '__main__':
    if len(sys.argv) == 6 and sys.argv[1] == 'plan':
        plan(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'check':
        sys.exit(check(*sys.argv[2:]))
    else:
        sys.exit(__doc__)
