#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import (Circuit, EcoError, add_patterns, prove, read_def_places, read_liberty, read_verilog,
                     restricted_liberty, stimulus, substitute, verilog_code, write_verilog)

SPARE = re.compile(r'^spare_g(\d+)_([a-z0-9]+)_(\d+)$')
WIDTH = 1 << 14
SEED = 14


def point_outputs(circuit, keys):
    outputs = {}
    for number, key in enumerate(keys):
        point = circuit.points[key]
        outputs[f'p{number}'] = substitute(point.node, {pin: ('var', net) for pin, net in zip(point.pins, point.ins)})
    return outputs


def register_of(key):
    return key.rsplit(':', 1)[0] if ':' in key and not key.startswith('port:') else key


class Log:
    def __init__(self):
        self.start = time.time()

    def step(self, text):
        print(f'[{time.time() - self.start:7.1f} s] {text}', flush=True)


class CheckFailure(EcoError):
    def __init__(self, text, counterexample):
        super().__init__(text)
        self.counterexample = counterexample


# source values shared by every circuit, grown by the counterexamples of failed proofs
class Patterns:
    def __init__(self, circuits, seed):
        self.circuits = circuits
        self.values = stimulus(set().union(*(circuit.sources for circuit in circuits)), WIDTH, seed)
        self.width = WIDTH
        self.generator = random.Random(seed + 1)
        self.simulate()

    def simulate(self):
        for circuit in self.circuits:
            circuit.simulate(self.values, self.width)

    def add(self, counterexample):
        if not counterexample:
            return False
        self.width = add_patterns(self.values, self.width, counterexample, 64, self.generator)
        self.simulate()
        return True


# changed points

# random simulation can miss a change that needs a rare state (the count's top bit needs the
# other seven set), so every other common point is proven unchanged. ABC names one failing
# output a run.
def changed_points(base, patched, patterns, log, folder):
    common = [key for key in patched.points if key in base.points]
    changed = [key for key in common if base.point_value(key) != patched.point_value(key)]
    simulated = len(changed)
    log.step(f'simulation: {simulated} of {len(common)} points differ')
    rounds = 0
    while True:
        rounds += 1
        rest = [key for key in common if key not in changed]
        equal, failing, counterexample = prove(patched, point_outputs(patched, rest), base,
                                               point_outputs(base, rest), folder, f'unchanged_{rounds}',
                                               seconds=1800)
        if equal:
            log.step(f'proof: the other {len(rest)} points are unchanged')
            return changed, simulated, len(rest)
        found = [rest[int(name[1:])] for name in failing]
        if not found:
            raise EcoError('proof of the unchanged points failed without naming a point')
        log.step(f'proof: {len(found)} more changed point(s) {found}')
        changed += found
        patterns.add(counterexample)


# spares

# an unused spare has its output open and every input on a tie net
def spare_cells(netlist, circuit, library):
    ties = set()
    for instance in netlist.instances.values():
        cell = library.get(instance.cell)
        if cell and not cell.inputs and len(cell.outputs) == 1 and \
                next(iter(cell.outputs.values())) in (('const', 0), ('const', 1)):
            ties.update(instance.pins.values())
    spares = {}
    for name, instance in netlist.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == 'tie':
            continue
        cell = library.get(instance.cell)
        if cell is None or cell.state:
            continue
        used = False
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and circuit.loads.get(circuit.index.get(net)):
                used = True
        if any(instance.pins.get(pin) not in ties for pin in cell.inputs):
            used = True
        spares[name] = {'group': int(match.group(1)), 'kind': match.group(2), 'cell': instance.cell, 'used': used,
                        'avoided': []}
    return spares, ties


# The pin access screen of eco/wires.py lists one blocked pin a line and ends with its count line.
# A file without that line is taken as a screen that did not finish.
def read_avoided(path, spares):
    avoided = {}
    summary = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^(\S+)/(\S+) (blocked .*)$', line)
        if match:
            name = match.group(1)
            if name not in spares:
                raise EcoError(f'{path}: {name} is not a spare gate of the base netlist')
            avoided.setdefault(name, []).append(f'{match.group(2)} {match.group(3)}')
        elif re.match(r'^access: \d+ of \d+ pins blocked', line):
            summary = line
        elif line.strip():
            raise EcoError(f'{path}: unread line: {line}')
    if summary is None:
        raise EcoError(f'{path}: no count line, so the screen did not finish')
    listed = int(summary.split()[1])
    if listed != sum(len(pins) for pins in avoided.values()):
        raise EcoError(f'{path}: the count line gives {listed} blocked pins, but '
                       f'{sum(len(pins) for pins in avoided.values())} are listed')
    return avoided, summary[len('access: '):]


# rectification

# base nets equal to nets of the patched netlist in simulation, nearest first
class Matcher:
    def __init__(self, base, patched, places, centre, excluded, banned=()):
        self.base = base
        self.patched = patched
        mask = base.mask
        table = {}
        for net, value in enumerate(base.values):
            if value in (0, mask) or net in excluded or net not in base.driver:
                continue
            table.setdefault(value, []).append(net)
        self.table = table
        self.places = places
        self.centre = centre
        self.banned = set(banned)
        self.excluded = excluded
        self.cache = {}

    def distance(self, net):
        owner = self.base.driver[net]
        if owner[0] == 'gate':
            instance = self.base.gates[owner[1]].instance
        elif owner[1].startswith('port:'):
            return 1e9
        else:
            instance = owner[1].split('/')[0]
        place = self.places.get(instance)
        if place is None:
            return 1e9
        return abs(place[0] - self.centre[0]) + abs(place[1] - self.centre[1])

    def candidates(self, net):
        if net not in self.cache:
            value = self.patched.values[net]
            mask = self.patched.mask
            found = []
            if value not in (0, mask):
                found += [(other, False) for other in self.table.get(value, ())]
                found += [(other, True) for other in self.table.get(value ^ mask, ())]
            found.sort(key=lambda item: (item[1], self.distance(item[0])))
            self.cache[net] = found
        return [item for item in self.cache[net] if (net, item[0]) not in self.banned]


# gates of the patched netlist above a cut of nets that the base already has
def extract(patched, roots, matcher, forbidden):
    cut = {}
    constants = {}
    gates = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched.constants:
            constants[net] = patched.constants[net]
            continue
        owner = patched.driver.get(net)
        if owner is None:
            constants[net] = 0
            continue
        if owner[0] == 'source' and owner[1].startswith('port:') and owner[1][5:] in patched.holds:
            constants[net] = patched.holds[owner[1][5:]]
            continue
        usable = [item for item in matcher.candidates(net) if item[0] not in forbidden]
        if usable:
            cut[net] = usable[0]
            continue
        if owner[0] == 'source':
            return None
        gates.append(owner[1])
        stack.extend(patched.gates[owner[1]].ins)
    return {'roots': list(roots), 'cut': cut, 'constants': constants, 'gates': gates}


def cone_logic(patched, extraction, inverted=False):
    inputs = []
    lines = []
    wires = set()

    def wire(net):
        wires.add(f'w{net}')
        return f'w{net}'

    for net, (other, flipped) in sorted(extraction['cut'].items()):
        if other not in inputs:
            inputs.append(other)
        lines.append(f'  assign {wire(net)} = {"~" if flipped else ""}i{inputs.index(other)};')
    for net, value in sorted(extraction['constants'].items()):
        lines.append(f"  assign {wire(net)} = 1'b{value};")
    for number in extraction['gates']:
        gate = patched.gates[number]
        names = {pin: wire(net) for pin, net in zip(gate.pins, gate.ins)}
        lines.append(f'  assign {wire(gate.out)} = {verilog_code(gate.node, names.get)};')
    for number, root in enumerate(extraction['roots']):
        lines.append(f'  assign o{number} = {"~" if inverted else ""}{wire(root)};')
    return inputs, [f'  wire {name};' for name in sorted(wires)] + lines


# smallest sets of base nets that determine the wanted function on the care set, by a beam search
# on the number of (on, off) pattern pairs that a set does not tell apart.
def search_support(pool, values, on, care, size, beam=8):
    off = care & ~on

    def conflicts(classes):
        return sum((part & on).bit_count() * (part & off).bit_count() for part in classes)

    states = [((), [care])]
    for _ in range(size):
        scored = {}
        for support, classes in states:
            for net in pool:
                if net in support:
                    continue
                key = tuple(sorted(support + (net,)))
                if key in scored:
                    continue
                value = values[net]
                split = []
                for part in classes:
                    for piece in (part & value, part & ~value):
                        if piece & on and piece & off:
                            split.append(piece)
                scored[key] = (conflicts(split), split)
        if not scored:
            return []
        ranked = sorted(scored.items(), key=lambda item: (item[1][0], item[0]))
        solved = [support for support, (count, _) in ranked if count == 0]
        if solved:
            return solved[:beam]
        states = [(support, classes) for support, (_, classes) in ranked[:beam]]
    return []


# Quine-McCluskey primes and a greedy cover, as (value, fixed bits) terms
def minimize(ones, dont_care, count):
    full = (1 << count) - 1
    terms = {(minterm, full) for minterm in ones | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        listed = sorted(terms)
        for index, (value, fixed) in enumerate(listed):
            for other, other_fixed in listed[index + 1:]:
                if fixed != other_fixed:
                    continue
                difference = value ^ other
                if difference & (difference - 1) == 0 and difference & fixed:
                    merged.add((value & ~difference, fixed & ~difference))
                    used.add((value, fixed))
                    used.add((other, other_fixed))
        primes |= terms - used
        terms = merged
    cover = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda term: (sum(1 for minterm in left if minterm & term[1] == term[0]),
                                                     -bin(term[1]).count('1')))
        cover.append(best)
        left = {minterm for minterm in left if minterm & best[1] != best[0]}
    return cover


# truth tables over each output's support, written as the smaller sum of products of the function
# or of its complement. Support values never seen in simulation are free, and the proof of the
# patched netlist settles them.
def table_logic(supports, values, targets, mask):
    inputs = []
    lines = []
    description = []
    for number, (support, on, care) in enumerate(zip(supports, *zip(*targets))):
        ones, zeros = set(), set()
        for minterm in range(1 << len(support)):
            part = care
            for bit, net in enumerate(support):
                part &= values[net] if (minterm >> bit) & 1 else ~values[net]
            if part & on:
                ones.add(minterm)
            elif part & mask:
                zeros.add(minterm)
        unseen = set(range(1 << len(support))) - ones - zeros
        names = []
        for net in support:
            if net not in inputs:
                inputs.append(net)
            names.append(f'i{inputs.index(net)}')

        def expression(cover):
            if not cover:
                return "1'b0"
            products = []
            for value, fixed in cover:
                literals = [('' if (value >> bit) & 1 else '~') + names[bit]
                            for bit in range(len(support)) if (fixed >> bit) & 1]
                products.append('(' + ' & '.join(literals or ["1'b1"]) + ')')
            return ' | '.join(products)

        direct = minimize(ones, unseen, len(support))
        complement = minimize(zeros, unseen, len(support))
        if sum(bin(fixed).count('1') for _, fixed in complement) < sum(bin(fixed).count('1') for _, fixed in direct):
            lines.append(f'  assign o{number} = ~({expression(complement)});')
        else:
            lines.append(f'  assign o{number} = {expression(direct)};')
        description.append(lines[-1].strip())
    return inputs, lines, description


# rectification at every changed point's data pin, and at each single base net of the changed
# points' fan-in whose loads, moved to one new function, give every changed point. The new function
# is either the patched netlist's own cone above nets that the base has, or a truth table over a
# few base nets.
def rectify_candidates(base, patched, changed, matcher, log, rejected):
    candidates = []
    mask = base.mask

    # at the points
    roots = []
    moves = []
    for key in changed:
        point = patched.points[key]
        if point.node != ('var', point.pins[0]) or len(point.ins) != 1:
            raise EcoError(f'{key}: the patched point is not a single pin')
        roots.append(point.ins[0])
        base_point = base.points[key]
        if base_point.instance is None:
            raise EcoError(f'{key}: an output port cannot be rewired at its pin')
        pin = 'D' if 'D' in base_point.pins else base_point.pins[0]
        moves.append([(base_point.instance, pin, [('point', key, base_point.pins.index(pin))])])
    cone_gates, cone_nets = base.fanin_gates({net for key in changed for net in base.points[key].ins})
    pool = {}
    for net in sorted(cone_nets, key=matcher.distance):
        value = base.values[net]
        if value in (0, mask) or net not in base.driver or net in matcher.excluded:
            continue
        pool.setdefault(min(value, value ^ mask), net)
    pool = sorted(pool.values())

    extraction = extract(patched, roots, matcher, set())
    if extraction:
        inputs, lines = cone_logic(patched, extraction)
        candidates.append({'name': 'changed register inputs, patched cone', 'moves': moves, 'inputs': inputs,
                           'lines': lines, 'outputs': len(roots), 'extraction': extraction,
                           'estimate': len(extraction['gates'])})
    supports = []
    for root in roots:
        found = search_support(pool, base.values, patched.values[root], mask, 6)
        if not found:
            break
        supports.append(found[0])
    if len(supports) == len(roots):
        inputs, lines, description = table_logic(supports, base.values,
                                                 [(patched.values[root], mask) for root in roots], mask)
        candidates.append({'name': 'changed register inputs, truth tables', 'moves': moves, 'inputs': inputs,
                           'lines': lines, 'outputs': len(roots), 'description': description,
                           'estimate': sum(len(support) for support in supports)})

    # at one base net
    patched_cone = sorted(patched.fanin_gates(roots)[1])
    cone_gate_set = set(cone_gates)
    single = 0
    for net in sorted(cone_nets):
        if net in base.constants or net not in base.driver:
            continue
        pins = {}
        for kind, item, position in base.loads.get(net, ()):
            if kind == 'gate' and item in cone_gate_set:
                gate = base.gates[item]
                pins[(gate.instance, gate.pins[position])] = []
            elif kind == 'point' and item in changed:
                point = base.points[item]
                pins[(point.instance, point.pins[position])] = []
        if not pins:
            continue
        for kind, item, position in base.loads[net]:
            owner = base.gates[item] if kind == 'gate' else base.points[item]
            key = (owner.instance, owner.pins[position])
            if key in pins:
                pins[key].append((kind, item, position))
        moved = {load for entries in pins.values() for load in entries}
        gates, points = base.fanout(moved)
        if not set(changed) <= points:
            continue
        agree = []
        for value in (0, mask):
            values = {}
            for number in gates:
                gate = base.gates[number]
                inputs = [value if ('gate', number, position) in moved else values.get(other, base.values[other])
                          for position, other in enumerate(gate.ins)]
                values[gate.out] = gate.function(inputs, mask)
            ok = mask
            for key in points:
                point = base.points[key]
                inputs = [value if ('point', key, position) in moved else values.get(other, base.values[other])
                          for position, other in enumerate(point.ins)]
                target = patched.point_value(key) if key in patched.points else base.point_value(key)
                ok &= ~(point.function(inputs, mask) ^ target) & mask
            agree.append(ok)
        if agree[0] | agree[1] != mask:
            continue
        single += 1
        care = agree[0] ^ agree[1]
        on = agree[1] & ~agree[0] & mask
        forbidden = {base.gates[number].out for number in gates}
        move_list = [[(instance, pin, entries) for (instance, pin), entries in pins.items()]]
        name = f'base net {base.names[net]}'

        local_pool = [other for other in pool if other not in forbidden]
        if net not in local_pool:
            local_pool.append(net)
        for support in search_support(local_pool, base.values, on, care, 6):
            inputs, lines, description = table_logic([support], base.values, [(on, care)], mask)
            candidates.append({'name': name + ', truth table', 'moves': move_list, 'inputs': inputs,
                               'lines': lines, 'outputs': 1, 'description': description,
                               'estimate': len(support)})

        for other in patched_cone:
            value = patched.values[other]
            if (value ^ on) & care == 0:
                inverted = False
            elif (value ^ on ^ mask) & care == 0:
                inverted = True
            else:
                continue
            extraction = extract(patched, [other], matcher, forbidden)
            if extraction is None:
                continue
            inputs, lines = cone_logic(patched, extraction, inverted)
            candidates.append({'name': name + f', patched cone of {patched.names[other]}', 'moves': move_list,
                               'inputs': inputs, 'lines': lines, 'outputs': 1, 'extraction': extraction,
                               'estimate': len(extraction['gates'])})
    candidates = [candidate for candidate in candidates
                  if (candidate['name'], tuple(candidate['lines'])) not in rejected]
    log.step(f'rectification: {len(cone_nets)} nets in the base cone, {single} single-net points, '
             f'{len(candidates)} candidates')
    return candidates


# mapping onto the spare kinds

def map_logic(candidate, folder, liberty, tag):
    folder.mkdir(parents=True, exist_ok=True)
    inputs = [f'i{number}' for number in range(len(candidate['inputs']))]
    outputs = [f'o{number}' for number in range(candidate['outputs'])]
    text = [f'module eco_patch ({", ".join(inputs + outputs)});']
    text += [f'  input {name};' for name in inputs]
    text += [f'  output {name};' for name in outputs]
    text += candidate['lines'] + ['endmodule']
    source = folder / f'{tag}.v'
    source.write_text('\n'.join(text) + '\n')

    # both of ABC's mappings, keeping the one with fewer cells
    results = []
    for script_name, command in (('delay', f'abc -liberty {liberty}'),
                                 ('area', f'abc -liberty {liberty} -script +strash;dch,-f;map,-a;topo')):
        mapped = folder / f'{tag}_{script_name}.v'
        script = (f'read_verilog {source}; hierarchy -top eco_patch; proc; opt_clean; techmap; opt -fast; '
                  f'{command}; opt_clean -purge; write_verilog -noattr {mapped}')
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            raise EcoError(f'yosys mapping {tag}: {result.stderr.strip()[-400:]}')
        netlist = read_verilog(mapped)
        results.append((len(netlist.instances), script_name, netlist))
    results.sort(key=lambda item: item[0])
    _, script_name, netlist = results[0]
    return {'netlist': netlist, 'inputs': {f'i{number}': net for number, net in enumerate(candidate['inputs'])},
            'outputs': outputs, 'script': script_name, 'source': source}


# Places that the patch must wire to: every pin of each base net that it reads, and each moved
# load pin. A group is as near as the sum of its distances to the nearest place of each.
def wiring_anchors(circuit, candidate, places):
    def instance_of(owner):
        if owner[0] == 'gate':
            return circuit.gates[owner[1]].instance
        if owner[0] == 'point':
            return circuit.points[owner[1]].instance
        if owner[0] == 'source' and not owner[1].startswith('port:'):
            return owner[1].split('/')[0]
        return None

    anchors = []
    for net in candidate['inputs']:
        owners = [circuit.driver[net]] if net in circuit.driver else []
        owners += circuit.loads.get(net, [])
        points = [places[name] for name in map(instance_of, owners) if name in places]
        if not points:
            raise EcoError(f'base net {circuit.names[net]} has no placed pin')
        anchors.append(points)
    for moves in candidate['moves']:
        for instance, _, _ in moves:
            if instance not in places:
                raise EcoError(f'moved load {instance} has no place')
            anchors.append([places[instance]])
    return anchors


def choose_spares(mapped, spares, places, centre, anchors=None):
    needed = {}
    for instance in mapped.instances.values():
        needed[instance.cell] = needed.get(instance.cell, 0) + 1
    groups = {}
    for name, spare in spares.items():
        if spare['used'] or spare['avoided']:
            continue
        groups.setdefault(spare['group'], []).append(name)
    if not needed:
        return [], {}, 0.0
    if not groups:
        raise EcoError('no unused spare cells in the base netlist')

    def group_place(group):
        points = [places[name] for name in groups[group] if name in places]
        if not points:
            raise EcoError(f'spare group {group} has no place in the DEF')
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def wiring(group):
        x, y = group_place(group)
        if anchors is None:
            return abs(x - centre[0]) + abs(y - centre[1])
        return sum(min(abs(x - px) + abs(y - py) for px, py in points) for points in anchors)

    distance = {group: wiring(group) for group in groups}
    nearest = sorted(groups, key=distance.get)

    def covers(chosen):
        for cell, count in needed.items():
            if sum(1 for group in chosen for name in groups[group] if spares[name]['cell'] == cell) < count:
                return False
        return True

    chosen = None
    for size in (1, 2):
        options = [combo for combo in itertools.combinations(nearest[:12], size) if covers(combo)]
        if options:
            chosen = min(options, key=lambda combo: sum(distance[group] for group in combo))
            break
    if chosen is None:
        chosen = []
        for group in nearest:
            chosen.append(group)
            if covers(chosen):
                break
        else:
            raise EcoError(f'spares do not suffice: need {needed}')
    chosen = sorted(chosen, key=distance.get)
    total = sum(distance[group] for group in chosen)

    assignment = {}
    free = {cell: [name for group in chosen for name in sorted(groups[group]) if spares[name]['cell'] == cell]
            for cell in needed}
    for name, instance in mapped.instances.items():
        assignment[name] = free[instance.cell].pop(0)
    return chosen, assignment, total


def connections_for(candidate, mapping, assignment, base, library):
    mapped = mapping['netlist']
    alias = {}
    for left, right in mapped.assigns:
        alias[left] = right

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    driven = {}
    for name, instance in mapped.instances.items():
        for pin, net in instance.pins.items():
            if pin in library[instance.cell].outputs:
                driven[net] = f'eco_{assignment[name]}'
    existing = set(base.index)
    for net in driven.values():
        if net in existing:
            raise EcoError(f'net {net} exists in the base')

    # a constant low input stays on its tie net
    connections = []
    for name, instance in mapped.instances.items():
        spare = assignment[name]
        for pin, net in sorted(instance.pins.items()):
            net = resolve(net)
            if net in driven:
                connections.append({'inst': spare, 'pin': pin, 'net': driven[net]})
            elif net in mapping['inputs']:
                connections.append({'inst': spare, 'pin': pin, 'net': base.names[mapping['inputs'][net]]})
            elif net != '$0':
                raise EcoError(f'mapped net {net} is neither a spare output, a base net nor low')
    for output, moves in zip(mapping['outputs'], candidate['moves']):
        net = resolve(output)
        if net in ('$0', '$1'):
            raise EcoError('the rectification is a constant')
        target = driven.get(net) or base.names[mapping['inputs'][net]]
        for instance, pin, _ in moves:
            connections.append({'inst': instance, 'pin': pin, 'net': target})
    return connections, sorted(set(driven.values()))


# applying and checking a connection list

def apply_patch(netlist, library, connections, spares, ties):
    patched = netlist.copy()
    existing = netlist.nets()
    new_nets = set()
    for connection in connections:
        name, pin, net = connection['inst'], connection['pin'], connection['net']
        instance = patched.instances.get(name)
        if instance is None:
            raise EcoError(f'patch: no instance {name}')
        cell = library.get(instance.cell)
        if cell is None or (pin not in cell.inputs and pin not in cell.outputs):
            raise EcoError(f'patch: {name} ({instance.cell}) has no pin {pin}')
        old = netlist.instances[name].pins.get(pin)
        if name in spares:
            if spares[name]['used']:
                raise EcoError(f'patch: spare {name} is already in use')
            if spares[name]['avoided']:
                raise EcoError(f'patch: spare {name} is avoided, {spares[name]["avoided"][0]}')
            if pin in cell.inputs and old not in ties:
                raise EcoError(f'patch: spare input {name}/{pin} is not on a tie net')
        else:
            if pin not in cell.inputs:
                raise EcoError(f'patch: {name}/{pin} is an output of a cell that is not a spare')
            if old is None:
                raise EcoError(f'patch: {name}/{pin} was not connected')
        if net not in existing:
            new_nets.add(net)
        instance.pins[pin] = net
    return patched, new_nets


def check_patch(base_netlist, library, holds, connections, spares, ties, patched_circuit, patterns, folder, log,
                changed, name='check'):
    netlist, new_nets = apply_patch(base_netlist, library, connections, spares, ties)
    circuit = Circuit(netlist, library, holds)
    for net in new_nets:
        index = circuit.index[net]
        owner = circuit.driver.get(index)
        if owner is None or owner[0] != 'gate' or not SPARE.match(circuit.gates[owner[1]].instance):
            raise EcoError(f'check: new net {net} is not driven by a spare')
        if not circuit.loads.get(index):
            raise EcoError(f'check: new net {net} has no load')
    circuit.simulate(patterns.values, patterns.width)
    common = [key for key in patched_circuit.points if key in circuit.points]
    differing = [key for key in common if circuit.point_value(key) != patched_circuit.point_value(key)]
    if differing:
        raise EcoError(f'check: {len(differing)} points still differ in simulation, first {differing[:4]}')
    log.step(f'check: all {len(common)} common points agree in simulation')

    instances = {connection['inst'] for connection in connections}
    touched = {('gate', number, -1) for number, gate in enumerate(circuit.gates) if gate.instance in instances}
    touched |= {('point', key, -1) for key, point in circuit.points.items() if point.instance in instances}
    _, points = circuit.fanout(touched)
    keys = sorted((points | set(changed)) & set(common))
    equal, failing, counterexample = prove(patched_circuit, point_outputs(patched_circuit, keys), circuit,
                                           point_outputs(circuit, keys), folder, name, seconds=1800)
    if not equal:
        raise CheckFailure(f'check: proof fails at {[keys[int(name[1:])] for name in failing]}', counterexample)
    log.step(f'check: proof of {len(keys)} points touched by the patch passes')
    return netlist, new_nets, keys


def main():
    # patch.json is one object: "connections" is a list of {"inst", "pin", "net"}, each putting one
    # pin on a net (spare inputs and outputs, and load pins of existing cells moved to a new net);
    # "new_nets" names the nets to create and "spares" the spare cells used. Names are the
    # database's, as in the DEF.
    parser = argparse.ArgumentParser(description='logic of a metal-only ECO on spare cells')
    parser.add_argument('--base', required=True, help='final netlist of the frozen release')
    parser.add_argument('--def', dest='def_file', required=True, help='its DEF, for the places')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', required=True, action='append', help='cell functions, then macro views')
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in the comparison')
    parser.add_argument('--work', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--check', help='check this connection list instead of making one')
    parser.add_argument('--avoid', help='blocked spare pins from eco/wires.py access, whose spares stay unused')
    args = parser.parse_args()

    log = Log()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    outputs = [Path(args.patch), Path(args.report), work / 'patched_netlist.v']
    if not args.check:
        for path in outputs:
            path.unlink(missing_ok=True)
    holds = {}
    for item in args.hold:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            raise EcoError(f'--hold {item}: value must be 0 or 1')
        holds[port] = int(value)

    library = read_liberty(args.liberty)
    base_netlist = read_verilog(args.base)
    patched_netlist = read_verilog(args.patched)
    places = read_def_places(args.def_file)
    log.step(f'read {len(base_netlist.instances)} base and {len(patched_netlist.instances)} patched cells, '
             f'{len(places)} places')
    for port in holds:
        if port not in base_netlist.port_bits:
            raise EcoError(f'held port {port} is not a port of the base')

    base = Circuit(base_netlist, library, holds)
    patched = Circuit(patched_netlist, library, holds)
    missing = [key for key in patched.sources if key not in base.sources]
    missing += [key for key in patched.points if key not in base.points]
    if missing:
        raise EcoError(f'registers or pins of the patched netlist missing in the base: {missing[:8]}')
    patterns = Patterns([base, patched], SEED)

    changed, simulated, unchanged = changed_points(base, patched, patterns, log, work / 'proofs')
    if not changed:
        raise EcoError('no change found: the patched netlist is equivalent to the base')
    registers = sorted({register_of(key) for key in changed})
    for register in registers:
        if register not in places:
            raise EcoError(f'changed register {register} has no place in the DEF')
    centre = (sum(places[name][0] for name in registers) / len(registers),
              sum(places[name][1] for name in registers) / len(registers))

    spares, ties = spare_cells(base_netlist, base, library)
    unused = [name for name, spare in spares.items() if not spare['used']]
    log.step(f'{len(registers)} changed registers, {len(unused)} '
             f'unused spare gates in {len({spare["group"] for spare in spares.values()})} groups')
    screen = None
    if args.avoid:
        avoided, screen = read_avoided(args.avoid, spares)
        for name, pins in avoided.items():
            spares[name]['avoided'] = pins
        free = [name for name in unused if not spares[name]['avoided']]
        log.step(f'{args.avoid}: {len(avoided)} spare gates avoided, {len(free)} left')
        if not free:
            raise EcoError(f'all {len(unused)} unused spare gates are avoided in {args.avoid}, so none is left '
                           f'for the patch')

    if args.check:
        patch = json.loads(Path(args.check).read_text())
        _, created, _ = check_patch(base_netlist, library, holds, patch['connections'], spares, ties, patched,
                                    patterns, work / 'proofs', log, changed)
        if set(created) != set(patch['new_nets']):
            raise EcoError(f'{args.check}: new nets {sorted(created)}, listed {patch["new_nets"]}')
        touched = {connection['inst'] for connection in patch['connections'] if connection['inst'] in spares}
        if touched != set(patch['spares']):
            raise EcoError(f'{args.check}: spares {sorted(touched)}, listed {patch["spares"]}')
        log.step(f'{args.check}: passes')
        return 0

    spare_kinds = sorted({spare['cell'] for spare in spares.values()})
    if not spare_kinds:
        raise EcoError('the base netlist has no spare cells')
    liberty = work / 'spares.lib'
    restricted_liberty(args.liberty[0], spare_kinds, liberty)

    excluded = set()
    for net in ties:
        excluded.add(base.index[net])
    for number, gate in enumerate(base.gates):
        if SPARE.match(gate.instance):
            excluded.add(gate.out)
    matcher = Matcher(base, patched, places, centre, excluded)

    # candidates are ranked by mapped cells, then spare groups, distance and moved pins. A candidate
    # whose cut or check fails is dropped, its counterexample joins the patterns, and the search runs
    # again.
    rejected = set()
    mapped = {}
    for attempt in range(1, 41):
        candidates = rectify_candidates(base, patched, changed, matcher, log, rejected)
        if not candidates:
            raise EcoError('the changed registers cannot be rectified from the base netlist')
        candidates.sort(key=lambda candidate: (candidate['estimate'], sum(len(move) for move in candidate['moves'])))
        ranked = []
        unmapped = []
        shortage = None
        for candidate in candidates[:24]:
            signature = (tuple(candidate['inputs']), tuple(candidate['lines']))
            if signature not in mapped:
                mapped[signature] = map_logic(candidate, work / 'mapping', liberty, f'candidate{len(mapped)}')
            mapping = mapped[signature]
            try:
                chosen, assignment, distance = choose_spares(mapping['netlist'], spares, places, centre,
                                                             wiring_anchors(base, candidate, places))
            except EcoError as error:
                unmapped.append((len(mapping['netlist'].instances), candidate))
                if shortage is None or unmapped[-1][0] < shortage[0]:
                    shortage = (unmapped[-1][0], error)
                continue
            moved = sum(len(move) for move in candidate['moves'])
            ranked.append(((len(mapping['netlist'].instances), len(chosen), round(distance), moved),
                           candidate, mapping, chosen, assignment))
        if not ranked:
            raise EcoError(f'no candidate fits the unused spares; the smallest: {shortage[1]}')
        ranked.sort(key=lambda item: item[0])
        (count, _, _, _), candidate, mapping, chosen, assignment = ranked[0]
        log.step(f'best of {len(ranked)}: {candidate["name"]}, {count} cells in {len(chosen)} group(s)')

        cut = sorted(candidate.get('extraction', {}).get('cut', {}).items())
        if cut:
            gold = {f'c{number}': ('var', net) for number, (net, _) in enumerate(cut)}
            gate = {f'c{number}': ('not', ('var', other)) if inverted else ('var', other)
                    for number, (_, (other, inverted)) in enumerate(cut)}
            equal, failing, counterexample = prove(patched, gold, base, gate, work / 'proofs', f'cut_{attempt}')
            if not equal:
                for name in failing:
                    net, (other, _) = cut[int(name[1:])]
                    matcher.banned.add((net, other))
                if patterns.add(counterexample):
                    matcher = Matcher(base, patched, places, centre, excluded, matcher.banned)
                log.step(f'cut: {len(failing)} net(s) not equal, searching again')
                continue
            log.step(f'cut: {len(cut)} base nets proven equal to the patched cone')

        connections, new_nets = connections_for(candidate, mapping, assignment, base, library)
        try:
            netlist, created, keys = check_patch(base_netlist, library, holds, connections, spares, ties, patched,
                                                 patterns, work / 'proofs', log, changed, f'check_{attempt}')
        except CheckFailure as error:
            log.step(f'{error}; searching again')
            rejected.add((candidate['name'], tuple(candidate['lines'])))
            if patterns.add(error.counterexample):
                matcher = Matcher(base, patched, places, centre, excluded, matcher.banned)
            continue
        break
    else:
        raise EcoError('no rectification passed its check within 40 attempts')

    if set(created) != set(new_nets):
        raise EcoError(f'new nets {sorted(created)} differ from those made {new_nets}')
    write_verilog(netlist, work / 'patched_netlist.v')
    used = sorted(assignment.values())
    Path(args.patch).parent.mkdir(parents=True, exist_ok=True)
    Path(args.patch).write_text(json.dumps({'connections': connections, 'new_nets': new_nets, 'spares': used},
                                           indent=1) + '\n')

    # report
    report = []
    report.append(f'base netlist      {args.base}')
    report.append(f'patched netlist   {args.patched}')
    report.append(f'held ports        {", ".join(f"{port}={value}" for port, value in holds.items()) or "none"}')
    report.append('')
    report.append('changed registers (next state differs from the base)')
    for register in registers:
        x, y = places[register]
        report.append(f'  {register:60s} at ({x:.1f}, {y:.1f}) um')
    report.append(f'  {simulated} of the {len(changed)} changed points differ in simulation, the rest were found by '
                  f'proof, and the other {unchanged} points were proven unchanged')
    report.append('')
    report.append(f'rectification at   {candidate["name"]}')
    report.append(f'moved load pins    {sum(len(move) for move in candidate["moves"])}')
    for moves in candidate['moves']:
        for instance, pin, _ in moves:
            report.append(f'  {instance}/{pin}')
    report.append(f'base inputs        {len(candidate["inputs"])}')
    for number, net in enumerate(candidate['inputs']):
        report.append(f'  i{number} = {base.names[net]}')
    if 'extraction' in candidate:
        cells = {}
        for number in candidate['extraction']['gates']:
            cell = patched.gates[number].cell
            cells[cell] = cells.get(cell, 0) + 1
        report.append(f'gates before mapping  {len(candidate["extraction"]["gates"])} of the patched netlist: '
                      + ', '.join(f'{count} {cell}' for cell, count in sorted(cells.items())))
    else:
        report.append('function before mapping')
        report += [f'  {line}' for line in candidate['description']]
    cells = {}
    for instance in mapping['netlist'].instances.values():
        cells[instance.cell] = cells.get(instance.cell, 0) + 1
    report.append(f'gates after mapping   {len(mapping["netlist"].instances)} ({mapping["script"]} script): '
                  + ', '.join(f'{count} {cell}' for cell, count in sorted(cells.items())))
    report.append('')
    report.append('candidates of the last search (cells after mapping, spare groups, the sum of their distances to the nets and pins they wire to, moved pins)')
    for (count, groups, distance, moved), other, _, _, _ in ranked:
        size = f', {len(other["extraction"]["gates"])} gates before mapping' if 'extraction' in other else ''
        report.append(f'  {count:3d} {groups:2d} {distance:6d} um {moved:3d}  {other["name"]}{size}')
    if unmapped:
        report.append(f'  and {len(unmapped)} that the spares cannot take: '
                      + ', '.join(f'{other["name"]} ({count} cells)' for count, other in unmapped))
    report.append('')
    report.append(f'spares used, distance to the changed registers\' centre ({centre[0]:.1f}, {centre[1]:.1f}) um')
    for name in used:
        x, y = places[name]
        report.append(f'  {name:24s} {spares[name]["cell"]:16s} ({x:.1f}, {y:.1f}) um, '
                      f'{abs(x - centre[0]) + abs(y - centre[1]):.1f} um')
    report.append(f'groups used        {", ".join(f"{group:02d}" for group in chosen)}')
    report.append(f'new nets           {", ".join(new_nets)}')
    report.append(f'connections        {len(connections)}')
    report.append('')
    if screen is None:
        report.append('spares avoided for pin access: no screen given')
    else:
        # Avoided gates of the chosen groups and of every group nearer the centre, which explain
        # why a nearer group was passed over.
        group_places = {}
        for name, spare in spares.items():
            if name in places:
                group_places.setdefault(spare['group'], []).append(places[name])
        group_distance = {group: abs(sum(x for x, _ in points) / len(points) - centre[0]) +
                          abs(sum(y for _, y in points) / len(points) - centre[1])
                          for group, points in group_places.items()}
        farthest = max(group_distance[group] for group in chosen) if chosen else 0.0
        near = sorted((group for group in group_distance if group in chosen or group_distance[group] <= farthest),
                      key=group_distance.get)
        report.append(f'spares avoided for pin access ({screen})')
        report.append(f'  {sum(1 for spare in spares.values() if spare["avoided"])} spare gates avoided in all, listed here for '
                      f'groups {", ".join(f"{group:02d}" for group in near)} '
                      f'(the chosen ones and any nearer)')
        for group in near:
            names = sorted(name for name, spare in spares.items() if spare['group'] == group and spare['avoided'])
            report.append(f'  group {group:02d} at {group_distance[group]:.1f} um'
                          f'{", chosen" if group in chosen else ""}: {len(names)} avoided')
            for name in names:
                for reason in spares[name]['avoided']:
                    report.append(f'    {name:24s} {reason}')
    report.append('')
    report.append(f'check: the connection list applied to the base netlist agrees with the patched netlist at '
                  f'every point in simulation, and {len(keys)} points touched by it are proven equal')
    report.append(f'search rounds {attempt}, simulation patterns {patterns.width}')
    report.append(f'run time {time.time() - log.start:.0f} s')
    Path(args.report).write_text('\n'.join(report) + '\n')
    log.step(f'wrote {args.patch} and {args.report}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except EcoError as error:
        print(f'logic_patch: {error}', file=sys.stderr)
        sys.exit(1)
