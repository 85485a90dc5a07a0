#!/usr/bin/env python3
"""Net queries and next-state comparison for the crossfade-done ECO.

plan:  compares the tapeout netlist (revision 2 with spare cells) with the
       netlist of revision 3's RTL register by register, finds the existing
       nets that the change taps by their function, and writes the gate change
       as spare-cell roles for flow/done_eco.tcl.
check: compares the rewired netlist with revision 3's; the used spare flop is
       compared under the name of the register that it holds, and spares that
       are still tied are left out.

Usage: done_eco.py plan TAPEOUT.v REFERENCE.v TAPEOUT.def PLAN.tcl REPORT
       done_eco.py check CHANGED.v REFERENCE.v FLOP REPORT
"""

import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402
import ramp_eco  # noqa: E402
from ramp_eco import PATTERNS, compare, evaluate_cone, exclusive_cone, loads_of, reached_registers, unpack  # noqa: E402

REGISTER = 'registers.ramp_done'
CHANGED = {'registers.answer_data[4]/D', 'registers.answer_data[6]/D'}
NEW = {f'{REGISTER}/D'}
TIE_CELLS = ('sg13g2_tielo', 'sg13g2_tiehi')


def load(path, library, flop=None):
    """A netlist with the used spare flop named as the register it holds and
    the spares that are still tied left out."""
    netlist = netsim.Netlist(path, library)
    drivers = {net: netlist.instances[name][0] for net, (name, pin) in netlist.drivers.items()}
    for name in list(netlist.instances):
        if not name.startswith('spare_'):
            continue
        cell, pins = netlist.instances[name]
        if name == flop:
            netlist.instances[f'{REGISTER}$spare'] = netlist.instances.pop(name)
        elif cell in netlist.library.sequential and drivers.get(pins.get('CLK')) in TIE_CELLS:
            del netlist.instances[name]
    return netlist


def simulate(netlist):
    return ramp_eco.simulate(netlist)


def next_states(netlist):
    return ramp_eco.next_states(netlist, simulate(netlist))


def plan(tapeout_path, reference_path, tapeout_def, plan_path, report_path):
    held = set(subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'def_layers.py'), tapeout_def,
                               'Metal5', 'TopMetal1', 'TopMetal2'], check=True, capture_output=True, text=True).stdout.split())
    avoided = set(os.environ.get('ECO_AVOID', '').split())
    library = netsim.Library(ramp_eco.LIBERTY)
    tapeout = load(tapeout_path, library)
    reference = netsim.Netlist(reference_path, library)
    simulation = simulate(tapeout)
    reference_simulation = simulate(reference)
    reference_states = ramp_eco.next_states(reference, reference_simulation)
    report = [f'patterns: {PATTERNS}']

    # registers whose next state changed, and the new one
    differ, gone, new = compare(ramp_eco.next_states(tapeout, simulation), reference_states)
    report.append(f'changed next state: {" ".join(differ) or "none"}')
    report.append(f'new registers: {" ".join(new) or "none"}')
    report.append(f'registers gone: {" ".join(gone) or "none"}')
    if set(differ) != CHANGED or set(new) != NEW or gone:
        sys.exit('\n'.join(report + ['FAIL the netlists differ in other registers than the ECO plans for']))

    # functions over the registers
    def value(net):
        found = simulation.value(net)
        if found is None:
            sys.exit(f'FAIL no net {net} in {tapeout_path}')
        return unpack(found)

    def single(prefix):
        found = [name for name in tapeout.instances if name.startswith(prefix + '$')]
        if len(found) != 1:
            sys.exit(f'FAIL no single register {prefix}')
        return tapeout.instances[found[0]][1]

    ramp = single('registers.ramp_active')
    apply = unpack(simulation.value(single('registers.answer_pending')['D']))
    address = sum(value(f'bridge.cmd_addr[{bit}]').astype(np.int64) << bit for bit in range(12))
    write = value('bridge.cmd_write')
    functions = {
        'ramp': value(ramp['Q']),
        'ramp_next': value(ramp['D']),
        'status_write': apply & write & (address == 0x801),
        'data6': value('bridge.cmd_wdata[6]'),
        'is_status': address == 0x801,
        'is_info': address == 0x803,
        'apply': apply,
        'write': write,
    }
    falling = functions['ramp'] & ~functions['ramp_next']
    report.append(f'STATUS writes: {int(functions["status_write"].sum())} of {PATTERNS} patterns')
    report.append(f'RAMP falls: {int(falling.sum())} of {PATTERNS} patterns')
    for name, function in functions.items():
        if function.sum() < 8 or function.sum() > PATTERNS - 8:
            sys.exit('\n'.join(report + [f'FAIL {name} is too seldom toggled to be queried']))
    if falling.sum() < 64 or functions['status_write'].sum() < 64:
        sys.exit('\n'.join(report + ['FAIL too few patterns end a ramp or write STATUS']))

    packed = {name: ramp_eco.pack(function) for name, function in functions.items()}
    candidates = {name: [] for name in functions}
    for net, words in simulation.values.items():
        if net.startswith('spare_'):
            continue
        for name, signature in packed.items():
            if np.array_equal(words, signature):
                candidates[name].append((net, '+'))
            elif np.array_equal(words, ~signature):
                candidates[name].append((net, '-'))
    # A net wired on Metal5 or above, or without room for a load, is never
    # tapped, so that a held layer keeps its mask.
    loads = loads_of(tapeout)
    for name, found in candidates.items():
        report.append(f'nets of {name}: {" ".join(f"{net}({sign})" for net, sign in found) or "none"}')
        usable = [(net, sign) for net, sign in found
                  if net not in held and net not in avoided and len(loads.get(net, [])) < 8]
        report.append(f'  usable: {" ".join(f"{net}({sign})" for net, sign in usable) or "none"}')
        candidates[name] = usable

    # the gate change, as roles that the stage gives to spare cells
    # A literal of the wrong polarity costs a spare inverter.
    taps = {}
    roles = []

    def literal(name, sign):
        found = [net for net, polarity in candidates[name] if polarity == sign]
        if found:
            taps[f'{name}{sign}'] = found
            return f'@{name}{sign}'
        other = '-' if sign == '+' else '+'
        taps[f'{name}{other}'] = [net for net, polarity in candidates[name] if polarity == other]
        inverted = f'done_eco_{name}_inverted'
        if not any(role[0] == f'{name}_inverter' for role in roles):
            roles.append((f'{name}_inverter', 'inv', {'A': f'@{name}{other}', 'Y': inverted}))
        return inverted

    # RAMP_DONE's next state is fall | (done & ~clear), with fall = RAMP and
    # not its next state, and clear = STATUS write and data bit 6: two OAI
    # gates, keep_n = ~((~write | ~data6) & done) and
    # next = ~((~RAMP | next) & keep_n).
    # Where RAMP's next state has no usable net, its complement comes from
    # the inputs of the OR2 that drives it, through a spare NOR2, and the
    # last stage is two NAND2s: fall_n = ~(RAMP & ~next), next = ~(fall_n &
    # keep_n).
    done = 'done_eco_done'
    for name in ('ramp', 'data6', 'apply', 'write', 'is_status'):
        if not candidates[name]:
            sys.exit('\n'.join(report + [f'FAIL no usable net gives {name}']))

    # Without a usable net of the STATUS write decode, it is built from the
    # apply, write and is_status nets: ~(apply & write & is_status).
    if candidates['status_write']:
        status_write_n = literal('status_write', '-')
    else:
        report.append('STATUS write decode built from apply, cmd_write and is_status')
        roles += [
            ('apply_write', 'nand2', {'A': literal('apply', '+'), 'B': literal('write', '+'), 'Y': 'done_eco_apply_write_n'}),
            ('apply_write_inverter', 'inv', {'A': 'done_eco_apply_write_n', 'Y': 'done_eco_apply_write'}),
            ('status_write', 'nand2', {'A': 'done_eco_apply_write', 'B': literal('is_status', '+'), 'Y': 'done_eco_status_write_n'}),
        ]
        status_write_n = 'done_eco_status_write_n'
    roles.append(('keep', 'o21ai', {'A1': status_write_n, 'A2': literal('data6', '-'), 'B1': done, 'Y': 'done_eco_keep_n'}))
    if candidates['ramp_next']:
        roles.append(('next', 'o21ai', {'A1': literal('ramp', '-'), 'A2': literal('ramp_next', '+'), 'B1': 'done_eco_keep_n', 'Y': 'done_eco_next'}))
    else:
        driver = tapeout.drivers.get(ramp['D'])
        cell, pins = tapeout.instances[driver[0]] if driver else (None, {})
        if cell != 'sg13g2_or2_1':
            sys.exit('\n'.join(report + [f'FAIL RAMP\'s next state has no usable net and its driver is {cell}']))
        for pin in ('A', 'B'):
            net = pins[pin]
            if net in held or len(loads.get(net, [])) >= 8:
                sys.exit('\n'.join(report + [f'FAIL input {net} of RAMP\'s next-state OR2 is not usable']))
            taps[f'next_{pin.lower()}+'] = [net]
        report.append(f'RAMP\'s next state from the inputs of {driver[0]} ({pins["A"]}, {pins["B"]})')
        roles += [
            ('next_complement', 'nor2', {'A': '@next_a+', 'B': '@next_b+', 'Y': 'done_eco_ramp_next_n'}),
            ('fall', 'nand2', {'A': literal('ramp', '+'), 'B': 'done_eco_ramp_next_n', 'Y': 'done_eco_fall_n'}),
            ('next', 'nand2', {'A': 'done_eco_fall_n', 'B': 'done_eco_keep_n', 'Y': 'done_eco_next'}),
        ]
    roles.append(('flop', 'flop', {'D': 'done_eco_next', 'Q': done}))

    # STATUS bit 6 in the read multiplexer
    # The term (is_status and RAMP_DONE) joins the read multiplexer of bit 6
    # at a gate input in the fan-in that feeds answer_data[6] alone: ORed in on
    # an active-high net, masked on an active-low one. Both take an a21oi and
    # an inverter.
    loads = loads_of(tapeout)
    def places(register, term):
        answer = single(register[:-2])['D']
        target = reference_states[register]
        cone = exclusive_cone(tapeout, loads, answer, register)
        found = []
        for gate in cone:
            cell, pins = tapeout.instances[gate]
            for pin in library.inputs[cell]:
                if pin not in pins or pins[pin] in held:
                    continue
                net = pins[pin]
                for operation, forced in (('or', simulation.value(net) | term), ('mask', simulation.value(net) & ~term)):
                    if np.array_equal(evaluate_cone(tapeout, simulation, cone, {(gate, pin): forced}, answer), target):
                        found.append((gate, pin, operation, net))
        report.append(f'places for the {register} term: {len(found)} of {sum(len(tapeout.instances[g][1]) for g in cone)} pins in a cone of {len(cone)} gates')
        if not found:
            sys.exit('\n'.join(report + [f'FAIL no place in the read multiplexer takes the {register} term']))
        return found

    def value_of(name):
        net, sign = candidates[name][0]
        return simulation.value(net) if sign == '+' else ~simulation.value(net)

    done_words = netsim.seeded(words=ramp_eco.WORDS, override=ramp_eco.overrides())(f'{REGISTER}/Q', done)
    injections = {6: places('registers.answer_data[6]/D', value_of('is_status') & done_words)}
    roles += [
        ('term_or', 'a21oi', {'A1': literal('is_status', '+'), 'A2': done, 'B1': '%JOINED6', 'Y': '%OR6'}),
        ('term_inverter', 'inv', {'A': '%INVERTED6', 'Y': '%OUTPUT6'}),
    ]

    # the INFO term at bit 4
    # Revision 2 tied the input of the INFO term at bit 4 to a tie net. Its
    # input goes back to an is_info net of the polarity that gives bit 4,
    # unless the tie net is wired on a held layer. Then the tie stays, and an
    # is_info term joins the bit 4 cone as the STATUS term joins bit 6.
    tie_nets = {pins[pin] for name, (cell, pins) in tapeout.instances.items()
                if cell in TIE_CELLS and not name.startswith('spare_') for pin in tapeout.outputs(cell, pins)}
    info_terms = []
    for net in tie_nets:
        for name, pin in loads.get(net, []):
            cell, pins = tapeout.instances[name]
            outputs = tapeout.outputs(cell, pins)
            if len(outputs) == 1 and reached_registers(tapeout, loads, pins[outputs[0]]) == {'registers.answer_data[4]/D'}:
                info_terms.append((name, pin, cell, net))
    report.append(f'tied terms at bit 4: {" ".join(f"{name}/{pin} ({cell}) on {net}" for name, pin, cell, net in info_terms) or "none"}')
    if len(info_terms) != 1:
        sys.exit('\n'.join(report + ['FAIL no single tied term at answer_data[4]']))
    info_name, info_pin, info_cell, info_tie = info_terms[0]
    info_retie = info_tie not in held
    reconnect_info = []
    if info_retie:
        answer4 = single('registers.answer_data[4]')['D']
        cone4 = exclusive_cone(tapeout, loads, answer4, 'registers.answer_data[4]/D')
        info_sign = None
        for sign in ('+', '-'):
            forced = ramp_eco.pack(functions['is_info'] if sign == '+' else ~functions['is_info'])
            if np.array_equal(evaluate_cone(tapeout, simulation, cone4, {(info_name, info_pin): forced}, answer4),
                              reference_states['registers.answer_data[4]/D']):
                info_sign = sign
        if info_sign is None or not [net for net, polarity in candidates['is_info'] if polarity == info_sign]:
            sys.exit('\n'.join(report + ['FAIL no is_info net gives INFO bit 4 at the tied term']))
        taps[f'is_info{info_sign}'] = [net for net, polarity in candidates['is_info'] if polarity == info_sign]
        report.append(f'INFO term {info_name}/{info_pin} goes to is_info{info_sign}')
        plan_info = f'{{{{{info_name}}} {info_pin} is_info{info_sign}}}'
    else:
        report.append(f'INFO term {info_name}/{info_pin} stays on {info_tie}, which is wired on a held layer')
        injections[4] = places('registers.answer_data[4]/D', value_of('is_info'))
        roles += [
            ('info_or', 'nor2', {'A': '%JOINED4', 'B': literal('is_info', '+'), 'Y': '%OR4'}),
            ('info_inverter', 'inv', {'A': '%INVERTED4', 'Y': '%OUTPUT4'}),
        ]
        plan_info = '{}'

    # the whole change on the netlist
    # Each place is checked with the first place of the other bit; the stage
    # checks the pair that it takes.
    fewest = {token: min(nets, key=lambda net: (len(loads.get(net, [])), net)) for token, nets in taps.items()}

    def placeholders(bit, operation, net):
        if operation == 'or':
            return {f'%JOINED{bit}': net, f'%OR{bit}': f'done_eco_term{bit}_n',
                    f'%INVERTED{bit}': f'done_eco_term{bit}_n', f'%OUTPUT{bit}': f'done_eco_joined{bit}'}
        return {f'%JOINED{bit}': f'done_eco_joined{bit}_inverted', f'%OR{bit}': f'done_eco_joined{bit}',
                f'%INVERTED{bit}': net, f'%OUTPUT{bit}': f'done_eco_joined{bit}_inverted'}

    def agrees(choice):
        names = {}
        reconnect = list(reconnect_info)
        for bit, (gate, pin, operation, net) in choice.items():
            names.update(placeholders(bit, operation, net))
            reconnect.append((gate, pin, f'done_eco_joined{bit}'))
        if info_retie:
            reconnect.append((info_name, info_pin, fewest[f'is_info{info_sign}']))
        cells = []
        for role, kind, pins in roles:
            resolved = {}
            for role_pin, role_net in pins.items():
                role_net = names.get(role_net, role_net)
                resolved[role_pin] = fewest.get(role_net[1:], role_net) if role_net.startswith('@') else role_net
            master = 'sg13g2_sdfrbpq_1' if kind == 'flop' else f'sg13g2_{kind}_1'
            name = f'{REGISTER}$spare' if kind == 'flop' else f'done_eco_{role}'
            cells.append((name, master, resolved))
        differ, gone, new = compare(next_states(ramp_eco.patch(tapeout, cells, reconnect)), reference_states)
        return not differ and not gone and not new

    checked = {}
    for bit, found in injections.items():
        others = {other: places_found[0] for other, places_found in injections.items() if other != bit}
        checked[bit] = [place for place in found if agrees({**others, bit: place})]
        report.append(f'bit {bit} places that agree with the reference with the whole change: {len(checked[bit])}')
        if not checked[bit]:
            sys.exit('\n'.join(report + [f'FAIL no bit {bit} place gives the reference next states with the whole change']))
    report.append(f'roles: {len(roles)} ({" ".join(kind for role, kind, pins in roles)})')

    with open(plan_path, 'w') as file:
        file.write('# Gate change on the tapeout netlist, with the nets found by function (scripts/done_eco.py plan)\n')
        for name, found in candidates.items():
            file.write(f'# {name}: {" ".join("{%s %s}" % (net, sign) for net, sign in found)}\n')
        file.write('set plan_roles {\n')
        for role, kind, pins in roles:
            file.write('  {%s %s {%s}}\n' % (role, kind, ' '.join('%s {%s}' % (pin, net) for pin, net in pins.items())))
        file.write('}\n')
        file.write('set plan_taps {\n')
        for token, nets in taps.items():
            file.write('  %s {%s}\n' % (token, ' '.join('{%s}' % net for net in nets)))
        file.write('}\n')
        file.write('set plan_candidates {\n')
        for name, found in candidates.items():
            file.write('  %s {%s}\n' % (name, ' '.join('{{%s} %s}' % (net, sign) for net, sign in found)))
        file.write('}\n')
        file.write(f'set plan_info {plan_info}\n')
        file.write('set plan_injections {\n')
        for bit, found in checked.items():
            for gate, pin, operation, net in found:
                file.write(f'  {{{bit} {{{gate}}} {pin} {operation} {{{net}}}}}\n')
        file.write('}\n')
    with open(report_path, 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))


def check(changed_path, reference_path, flop, report_path):
    library = netsim.Library(ramp_eco.LIBERTY)
    changed = load(changed_path, library, flop)
    reference = netsim.Netlist(reference_path, library)
    changed_states = next_states(changed)
    reference_states = next_states(reference)
    differ, only_changed, only_reference = compare(changed_states, reference_states)
    lines = [f'patterns: {PATTERNS}',
             f'used spare flop: {flop}, compared as {REGISTER}',
             f'next states compared: {len(reference_states)}',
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
    if len(sys.argv) == 7 and sys.argv[1] == 'plan':
        plan(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'check':
        sys.exit(check(*sys.argv[2:]))
    else:
        sys.exit(__doc__)
