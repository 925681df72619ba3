import random
import re
import subprocess
from pathlib import Path


class EcoError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_text(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                position += 1
                return
            name = token
            position += 1
            if tokens[position] == ':':
                position += 1
                value = []
                while tokens[position] != ';':
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = ' '.join(value).strip('"')
            elif tokens[position] == '(':
                position += 1
                args = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    group.attributes[name] = args
            else:
                raise EcoError(f'liberty: unexpected token {tokens[position]!r} after {name!r}')

    root = Group('root', [])
    body(root)
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}
        self.state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty_text(Path(path).read_text())
        for library in root.groups:
            for group in library.find('cell'):
                cell = Cell(group.args[0])
                cell.area = float(group.attributes.get('area', 0) or 0)
                for pin in group.find('pin') + group.find('bus'):
                    direction = pin.attributes.get('direction')
                    if direction == 'input':
                        cell.inputs.append(pin.args[0])
                    elif direction in ('output', 'inout'):
                        function = pin.attributes.get('function')
                        cell.outputs[pin.args[0]] = parse_function(function) if function else None
                for kind in ('ff', 'latch'):
                    for state in group.find(kind):
                        cell.state = {'kind': kind, 'variables': state.args}
                        for key in ('next_state', 'clocked_on', 'clear', 'preset', 'data_in', 'enable'):
                            if key in state.attributes:
                                cell.state[key] = parse_function(state.attributes[key])
                if group.find('statetable'):
                    cell.state = {'kind': 'table'}
                cells[cell.name] = cell
    return cells


def restricted_liberty(path, names, out_path):
    text = Path(path).read_text()
    spans = []
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        spans.append((match.group(1), match.start(), index + 1))
    if not spans:
        raise EcoError(f'{path}: no cells found')
    found = {name for name, _, _ in spans}
    missing = set(names) - found
    if missing:
        raise EcoError(f'{path}: no cell {sorted(missing)}')
    parts = [text[:spans[0][1]]]
    parts += [text[start:end] for name, start, end in spans if name in names]
    parts.append('\n}\n')
    Path(out_path).write_text(''.join(parts))


# boolean functions of liberty and of points

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
            elif token is None or token in (')', '+', '|'):
                return node
            node = ('and', node, exclusive())

    def exclusive():
        node = unary()
        while peek() == '^':
            take()
            node = ('xor', node, unary())
        return node

    def unary():
        if peek() == '!':
            take()
            return ('not', unary())
        token = take()
        if token == '(':
            node = expression()
            if take() != ')':
                raise EcoError(f'function {text!r}: unbalanced')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is None or not re.match(r'[A-Za-z_]', token):
            raise EcoError(f'function {text!r}: unexpected {token!r}')
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    node = expression()
    if position != len(tokens):
        raise EcoError(f'function {text!r}: trailing {tokens[position:]}')
    return node


def function_variables(node, found=None):
    found = [] if found is None else found
    if node[0] == 'var':
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != 'const':
        for child in node[1:]:
            function_variables(child, found)
    return found


def substitute(node, names):
    if node[0] == 'var':
        return names[node[1]]
    if node[0] == 'const':
        return node
    return (node[0],) + tuple(substitute(child, names) for child in node[1:])


def python_code(node, variable):
    kind = node[0]
    if kind == 'var':
        return variable(node[1])
    if kind == 'const':
        return 'M' if node[1] else '0'
    if kind == 'not':
        return f'(M ^ {python_code(node[1], variable)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_code(node[1], variable)} {operator} {python_code(node[2], variable)})'


def verilog_code(node, variable):
    kind = node[0]
    if kind == 'var':
        return variable(node[1])
    if kind == 'const':
        return f"1'b{node[1]}"
    if kind == 'not':
        return f'~{verilog_code(node[1], variable)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog_code(node[1], variable)} {operator} {verilog_code(node[2], variable)})'


def compile_function(node, variables):
    position = {name: index for index, name in enumerate(variables)}
    code = python_code(node, lambda name: f'a[{position[name]}]')
    return eval(f'lambda a, M: {code}')


def truth_table(function, count):
    rows = 1 << count
    mask = (1 << rows) - 1
    values = []
    for index in range(count):
        value = 0
        for row in range(rows):
            if (row >> index) & 1:
                value |= 1 << row
        values.append(value)
    return function(values, mask), rows


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


def odb_name(token):
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = []
        self.port_bits = {}
        self.instances = {}
        self.assigns = []

    def copy(self):
        other = Netlist()
        other.top = self.top
        other.ports = list(self.ports)
        other.port_bits = dict(self.port_bits)
        other.instances = {name: Instance(name, instance.cell, dict(instance.pins))
                           for name, instance in self.instances.items()}
        other.assigns = list(self.assigns)
        return other

    def nets(self):
        found = set(self.port_bits)
        for instance in self.instances.values():
            found.update(instance.pins.values())
        for left, right in self.assigns:
            found.add(left)
            found.add(right)
        return found


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search('[xXzZ?]', digits):
        return ['$0'] * width
    value = int(digits, base)
    return ['$1' if (value >> bit) & 1 else '$0' for bit in reversed(range(width))]


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == 'module':
            end = tokens.index('endmodule', position)
            modules.append((position, end))
            position = end
        position += 1
    if not modules:
        raise EcoError(f'{path}: no module')
    netlists = [parse_module(tokens[start:end], path) for start, end in modules]
    used = {instance.cell for netlist in netlists for instance in netlist.instances.values()}
    tops = [netlist for netlist in netlists if netlist.top not in used]
    if len(tops) != 1:
        raise EcoError(f'{path}: expected one top module, found {[netlist.top for netlist in tops]}')
    if len(netlists) > 1:
        raise EcoError(f'{path}: hierarchical netlist, modules {[netlist.top for netlist in netlists]}')
    return tops[0]


def parse_module(tokens, path):
    netlist = Netlist()
    netlist.top = odb_name(tokens[1])
    ranges = {}
    position = tokens.index(';') + 1

    def statement():
        nonlocal position
        end = position
        depth = 0
        while tokens[end] != ';' or depth:
            if tokens[end] in '({':
                depth += 1
            elif tokens[end] in ')}':
                depth -= 1
            end += 1
        part = tokens[position:end]
        position = end + 1
        return part

    def declared_range(part):
        if part and part[0] == '[':
            close = part.index(']')
            return int(part[1]), int(part[3]), part[close + 1:]
        return None, None, part

    def bits(part):
        result = []
        index = 0
        while index < len(part):
            token = part[index]
            if token == '{':
                depth = 1
                close = index + 1
                while depth:
                    if part[close] == '{':
                        depth += 1
                    elif part[close] == '}':
                        depth -= 1
                    close += 1
                inner = part[index + 1:close - 1]
                item = []
                for element in inner + [',']:
                    if element == ',' and item.count('{') == item.count('}'):
                        result += bits(item)
                        item = []
                    else:
                        item.append(element)
                index = close
            elif token == ',':
                index += 1
            elif "'" in token:
                result += constant_bits(token)
                index += 1
            else:
                name = odb_name(token)
                if index + 1 < len(part) and part[index + 1] == '[':
                    close = part.index(']', index)
                    select = part[index + 2:close]
                    if ':' in select:
                        high, low = int(select[0]), int(select[2])
                        step = -1 if high >= low else 1
                        result += [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                    else:
                        result.append(f'{name}[{select[0]}]')
                    index = close + 1
                elif name in ranges:
                    high, low = ranges[name]
                    step = -1 if high >= low else 1
                    result += [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                    index += 1
                else:
                    result.append(name)
                    index += 1
        return result

    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ('input', 'output', 'inout', 'wire'):
            position += 1
            high, low, names = declared_range(statement())
            for token in names:
                if token == ',':
                    continue
                name = odb_name(token)
                if high is not None:
                    ranges[name] = (high, low)
                if keyword != 'wire':
                    netlist.ports.append((name, keyword, high, low))
                    if high is None:
                        netlist.port_bits[name] = keyword
                    else:
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            netlist.port_bits[f'{name}[{bit}]'] = keyword
        elif keyword == 'assign':
            position += 1
            part = statement()
            equal = part.index('=')
            left, right = bits(part[:equal]), bits(part[equal + 1:])
            if len(left) != len(right):
                raise EcoError(f'{path}: assign of unequal widths near {part[:4]}')
            netlist.assigns += list(zip(left, right))
        else:
            part = statement()
            cell = part[0]
            index = 1
            if part[index] == '#':
                depth = 0
                index += 1
                while True:
                    if part[index] == '(':
                        depth += 1
                    elif part[index] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
            name = odb_name(part[index])
            if part[index + 1] != '(':
                raise EcoError(f'{path}: cannot read statement {" ".join(part[:6])}')
            pins = {}
            connections = part[index + 2:-1]
            item = 0
            while item < len(connections):
                if connections[item] == ',':
                    item += 1
                    continue
                if connections[item] != '.':
                    raise EcoError(f'{path}: {name}: positional connections are not read')
                pin = connections[item + 1]
                depth = 0
                close = item + 2
                while True:
                    if connections[close] == '(':
                        depth += 1
                    elif connections[close] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                expression = connections[item + 3:close]
                item = close + 1
                if not expression:
                    continue
                nets = bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f'{pin}[{len(nets) - 1 - offset}]'] = net
            if name in netlist.instances:
                raise EcoError(f'{path}: instance {name} twice')
            netlist.instances[name] = Instance(name, cell, pins)
    return netlist


def write_verilog(netlist, path):
    def escape(name):
        plain = name.replace('\\[', '[').replace('\\]', ']')
        if plain == name and name in netlist.port_bits:
            return name
        if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', plain):
            return plain
        return f'\\{plain} '

    lines = [f'module {netlist.top} ({", ".join(name for name, _, _, _ in netlist.ports)});']
    for name, direction, high, low in netlist.ports:
        width = f' [{high}:{low}]' if high is not None else ''
        lines.append(f' {direction}{width} {name};')
    ports = set(netlist.port_bits)
    for net in sorted(netlist.nets() - ports):
        if not net.startswith('$'):
            lines.append(f' wire {escape(net)};')
    for left, right in netlist.assigns:
        lines.append(f' assign {escape(left)} = {escape(right)};')
    for instance in netlist.instances.values():
        buses = {}
        for pin, net in instance.pins.items():
            match = re.fullmatch(r'(.+)\[(\d+)\]', pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        pins = [f'.{pin}({escape(net)})' for pin, net in sorted(instance.pins.items())
                if not re.fullmatch(r'.+\[\d+\]', pin)]
        for pin, bits in sorted(buses.items()):
            nets = [escape(bits.get(bit, '$0')) for bit in range(max(bits), -1, -1)]
            pins.append(f'.{pin}({{{", ".join(nets)}}})')
        lines.append(f' {instance.cell} {escape(instance.name)} ({", ".join(pins)});')
    lines.append('endmodule')
    text = '\n'.join(lines) + '\n'
    text = text.replace('\\$0 ', "1'b0").replace('\\$1 ', "1'b1")
    Path(path).write_text(text)


# def placement

def read_def_places(path):
    places = {}
    scale = None
    inside = False
    pending = ''
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END COMPONENTS'):
                break
            pending += line
            if ';' not in line:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             pending, re.S)
            if match:
                places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            pending = ''
    if scale is None or not places:
        raise EcoError(f'{path}: no placed components')
    return places


# simulation model

class Gate:
    __slots__ = ('instance', 'pin', 'out', 'ins', 'pins', 'function', 'node', 'cell')

    def __init__(self, instance, pin, out, ins, pins, function, node, cell):
        self.instance = instance
        self.pin = pin
        self.out = out
        self.ins = ins
        self.pins = pins
        self.function = function
        self.node = node
        self.cell = cell


class Point:
    __slots__ = ('key', 'instance', 'ins', 'pins', 'function', 'node')

    def __init__(self, key, instance, ins, pins, function, node):
        self.key = key
        self.instance = instance
        self.ins = ins
        self.pins = pins
        self.function = function
        self.node = node


# combinational view of a netlist. Register states, input ports and black-box outputs are
# sources, and next states, black-box inputs and output ports are points. Both are keyed by
# instance and pin names, so that two netlists of one design can be compared.
class Circuit:
    def __init__(self, netlist, library, holds=None):
        self.holds = dict(holds or {})
        self.index = {}
        self.names = []
        self.sources = {}
        self.gates = []
        self.points = {}
        self.driver = {}
        self.constants = {self.net('$0'): 0, self.net('$1'): 1}
        functions = {}

        def function_of(cell_name, pin, node, variables):
            key = (cell_name, pin)
            if key not in functions:
                functions[key] = compile_function(node, variables)
            return functions[key]

        def drive(net, owner):
            if net in self.driver:
                raise EcoError(f'net {self.names[net]} has two drivers')
            self.driver[net] = owner

        for name, direction in netlist.port_bits.items():
            net = self.net(name)
            if direction == 'input':
                self.sources['port:' + name] = net
                drive(net, ('source', 'port:' + name))
            else:
                node = ('var', 'P')
                self.points['port:' + name] = Point('port:' + name, None, (net,), ('P',),
                                                    compile_function(node, ['P']), node)
        for number, (left, right) in enumerate(netlist.assigns):
            out, source = self.net(left), self.net(right)
            node = ('var', 'A')
            gate = Gate(f'$assign{number}', 'Y', out, (source,), ('A',), function_of('$assign', 'Y', node, ['A']),
                        node, '$assign')
            drive(out, ('gate', len(self.gates)))
            self.gates.append(gate)

        black_boxes = []
        for instance in netlist.instances.values():
            cell = library.get(instance.cell)
            if cell is None or (cell.state and cell.state['kind'] == 'table') or \
                    any(node is None for node in cell.outputs.values()):
                black_boxes.append(instance)
                continue
            if not cell.outputs:
                continue
            if cell.state:
                state = self.net(f'{instance.name}#state')
                self.sources[instance.name] = state
                drive(state, ('source', instance.name))
                variables = cell.state['variables']
                for pin, node in cell.outputs.items():
                    if pin not in instance.pins:
                        continue
                    out = self.net(instance.pins[pin])
                    inverse = ('not', ('var', variables[0]))
                    node = substitute(node, {variables[0]: ('var', variables[0]), variables[1]: inverse})
                    gate = Gate(instance.name, pin, out, (state,), (variables[0],),
                                function_of(cell.name + '#state', pin, node, [variables[0]]), node, cell.name)
                    drive(out, ('gate', len(self.gates)))
                    self.gates.append(gate)
                for kind in ('next_state', 'clocked_on', 'clear', 'preset', 'data_in', 'enable'):
                    if kind not in cell.state:
                        continue
                    node = cell.state[kind]
                    pins = tuple(function_variables(node))
                    ins = tuple(self.pin_net(instance, pin) for pin in pins)
                    key = f'{instance.name}:{kind}'
                    self.points[key] = Point(key, instance.name, ins, pins,
                                             function_of(cell.name + ':' + kind, '', node, list(pins)), node)
                continue
            for pin, node in cell.outputs.items():
                if pin not in instance.pins:
                    continue
                out = self.net(instance.pins[pin])
                pins = tuple(function_variables(node))
                ins = tuple(self.pin_net(instance, name) for name in pins)
                gate = Gate(instance.name, pin, out, ins, pins, function_of(cell.name, pin, node, list(pins)),
                            node, cell.name)
                drive(out, ('gate', len(self.gates)))
                self.gates.append(gate)

        # black boxes (pads, memories, the analog block, clock gates) have no function here. A pin of
        # one without a Liberty view counts as an output where nothing else drives its net.
        pending = {}
        for instance in black_boxes:
            cell = library.get(instance.cell)
            for pin, name in instance.pins.items():
                net = self.net(name)
                if cell is not None:
                    base_pin = pin.split('[')[0]
                    output = base_pin in cell.outputs
                elif net in self.driver or net in self.constants:
                    output = False
                else:
                    pending.setdefault(net, []).append((instance, pin))
                    continue
                self.black_pin(instance, pin, net, output)
        for net, pins in pending.items():
            if net in self.driver:
                for instance, pin in pins:
                    self.black_pin(instance, pin, net, False)
            elif len(pins) == 1:
                self.black_pin(pins[0][0], pins[0][1], net, True)
            else:
                raise EcoError(f'net {self.names[net]} joins only black-box pins {pins[:4]}: no driver known')

        self.width = 0
        self.order = self.sort()
        self.loads = {}
        for number, gate in enumerate(self.gates):
            for position, net in enumerate(gate.ins):
                self.loads.setdefault(net, []).append(('gate', number, position))
        for key, point in self.points.items():
            for position, net in enumerate(point.ins):
                self.loads.setdefault(net, []).append(('point', key, position))

    def net(self, name):
        index = self.index.get(name)
        if index is None:
            index = len(self.names)
            self.index[name] = index
            self.names.append(name)
        return index

    def pin_net(self, instance, pin):
        name = instance.pins.get(pin)
        if name is None:
            return self.net('$0')
        return self.net(name)

    def black_pin(self, instance, pin, net, output):
        key = f'{instance.name}/{pin}'
        if output:
            if net in self.driver:
                raise EcoError(f'net {self.names[net]} has two drivers')
            self.sources[key] = net
            self.driver[net] = ('source', key)
        else:
            node = ('var', 'P')
            self.points[key] = Point(key, instance.name, (net,), ('P',), compile_function(node, ['P']), node)

    def sort(self):
        waiting = [0] * len(self.gates)
        users = {}
        for number, gate in enumerate(self.gates):
            for net in set(gate.ins):
                owner = self.driver.get(net)
                if owner and owner[0] == 'gate':
                    waiting[number] += 1
                    users.setdefault(owner[1], []).append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for user in users.get(number, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = [self.gates[number].instance for number, count in enumerate(waiting) if count][:5]
            raise EcoError(f'combinational loop through {stuck}')
        return order

    def simulate(self, stimulus, width):
        mask = (1 << width) - 1
        values = [0] * len(self.names)
        values[self.index['$1']] = mask
        for key, net in self.sources.items():
            if key.startswith('port:') and key[5:] in self.holds:
                values[net] = mask if self.holds[key[5:]] else 0
            else:
                values[net] = stimulus[key] if key in stimulus else stimulus['$undriven']
        for number in self.order:
            gate = self.gates[number]
            values[gate.out] = gate.function([values[net] for net in gate.ins], mask)
        self.values = values
        self.width = width
        self.mask = mask
        return values

    def point_value(self, key, values=None):
        values = self.values if values is None else values
        point = self.points[key]
        return point.function([values[net] for net in point.ins], self.mask)

    def fanin_gates(self, nets, stop=()):
        seen = set()
        found = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop:
                continue
            owner = self.driver.get(net)
            if owner and owner[0] == 'gate':
                found.append(owner[1])
                stack.extend(self.gates[owner[1]].ins)
        return found, seen

    def fanout(self, loads):
        # gates in evaluation order
        gates = set()
        points = set()
        stack = list(loads)
        while stack:
            kind, item, _ = stack.pop()
            if kind == 'point':
                points.add(item)
                continue
            if item in gates:
                continue
            gates.add(item)
            stack.extend(self.loads.get(self.gates[item].out, ()))
        rank = {number: place for place, number in enumerate(self.order)}
        return sorted(gates, key=rank.get), points


def stimulus(keys, width, seed, segments=16):
    # half of the segments of the pattern word give every source a bias of its own and the other
    # half one bias for all, so that wide compares and decoders are seen true as well as false.
    generator = random.Random(seed)
    size = width // segments
    modes = [generator.randrange(5) if segment % 2 else None for segment in range(segments)]
    values = {}
    for key in sorted(keys):
        value = 0
        for segment in range(segments):
            mode = generator.randrange(5) if modes[segment] is None else modes[segment]
            if mode == 0:
                part = generator.getrandbits(size)
            else:
                count = 3 if mode in (1, 2) else 5
                part = generator.getrandbits(size)
                for _ in range(count - 1):
                    if mode in (1, 3):
                        part &= generator.getrandbits(size)
                    else:
                        part |= generator.getrandbits(size)
            value |= part << (segment * size)
        values[key] = value
    values['$undriven'] = 0
    return values


def add_patterns(values, width, assignment, count, generator):
    # count patterns with a counterexample's source values, the rest random
    for key in values:
        if key == '$undriven':
            continue
        if key in assignment:
            part = (1 << count) - 1 if assignment[key] else 0
        else:
            part = generator.getrandbits(count)
        values[key] |= part << width
    return width + count


# proofs

def write_blif(path, model, inputs, outputs, nodes):
    lines = [f'.model {model}', '.inputs ' + ' '.join(inputs), '.outputs ' + ' '.join(outputs)]
    for out, ins, table, rows in nodes:
        lines.append('.names ' + ' '.join(list(ins) + [out]))
        count = len(ins)
        if count == 0:
            if table & 1:
                lines.append('1')
            continue
        for row in range(rows):
            if (table >> row) & 1:
                lines.append(''.join('1' if (row >> bit) & 1 else '0' for bit in range(count)) + ' 1')
    lines.append('.end')
    Path(path).write_text('\n'.join(lines) + '\n')


def cone_blif(circuit, path, model, outputs, source_names):
    # source_names must be shared by both sides of a proof
    roots = set()
    for node in outputs.values():
        roots.update(function_variables(node))
    gates, seen = circuit.fanin_gates(roots)
    net_name = {}
    inputs = []
    constants = []
    for net in sorted(seen):
        owner = circuit.driver.get(net)
        if owner and owner[0] == 'source':
            key = owner[1]
            if key.startswith('port:') and key[5:] in circuit.holds:
                constants.append((net, circuit.holds[key[5:]]))
                net_name[net] = f'n{net}'
                continue
            net_name[net] = source_names.setdefault(key, f's{len(source_names)}')
            inputs.append(net_name[net])
        elif net in circuit.constants:
            constants.append((net, circuit.constants[net]))
            net_name[net] = f'n{net}'
        elif owner is None:
            constants.append((net, 0))
            net_name[net] = f'n{net}'
        else:
            net_name[net] = f'n{net}'
    nodes = [(net_name[net], (), value, 1) for net, value in constants]
    rank = {number: place for place, number in enumerate(circuit.order)}
    for number in sorted(gates, key=rank.get):
        gate = circuit.gates[number]
        table, rows = truth_table(gate.function, len(gate.ins))
        nodes.append((net_name[gate.out], [net_name[net] for net in gate.ins], table, rows))
    for name, node in outputs.items():
        variables = function_variables(node)
        function = compile_function(node, variables)
        table, rows = truth_table(function, len(variables))
        nodes.append((name, [net_name[net] for net in variables], table, rows))
    write_blif(path, model, inputs, list(outputs), nodes)
    return inputs


def prove(gold, gold_outputs, gate, gate_outputs, folder, name, seconds=600):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    source_names = {}
    gold_inputs = cone_blif(gold, folder / f'{name}_gold.blif', 'gold', gold_outputs, source_names)
    gate_inputs = cone_blif(gate, folder / f'{name}_gate.blif', 'gate', gate_outputs, source_names)
    (folder / f'{name}_inputs.txt').write_text(''.join(f'{blif} {key}\n' for key, blif in source_names.items()))
    # ABC matches inputs by name and wants the same set on both sides, so each side gets the
    # other's unused inputs as dangling ones.
    for side, own, other in (('gold', gold_inputs, gate_inputs), ('gate', gate_inputs, gold_inputs)):
        extra = sorted(set(other) - set(own))
        if extra:
            path = folder / f'{name}_{side}.blif'
            text = path.read_text().replace('.inputs ', '.inputs ' + ' '.join(extra) + ' ', 1)
            path.write_text(text)
    command = f'cec -T {seconds} -C 1000000 {folder / (name + "_gold.blif")} {folder / (name + "_gate.blif")}'
    try:
        result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True,
                                timeout=seconds + 120)
    except FileNotFoundError:
        raise EcoError('yosys-abc not found')
    except subprocess.TimeoutExpired:
        raise EcoError(f'proof {name} timed out')
    log = result.stdout + result.stderr
    (folder / f'{name}.log').write_text(log)
    if result.returncode != 0:
        raise EcoError(f'proof {name}: yosys-abc exit {result.returncode}')
    if re.search(r'Networks are equivalent', log):
        return True, [], {}
    if 'NOT EQUIVALENT' not in log:
        raise EcoError(f'proof {name} undecided, see {folder / (name + ".log")}')
    failing = re.search(r'Verification failed for at least \d+ outputs:\s*(.*)', log)
    keys = {blif: key for key, blif in source_names.items()}
    counterexample = {}
    pattern = re.search(r'INPUT:(.*?)\.\s+OUTPUT:', log, re.S)
    if pattern:
        for name, value in re.findall(r"(\S+) = 1'h([01])", pattern.group(1)):
            if name in keys:
                counterexample[keys[name]] = int(value)
    return False, failing.group(1).split() if failing else [], counterexample
