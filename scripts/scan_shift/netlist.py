# ============================================================================
# netlist.py   Structural Verilog reader, bit by bit
# ============================================================================

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg'}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [(port, None)]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [(port, index) for index in range(high, low + step, step)]


class Instance:
    __slots__ = ('cell', 'name', 'pins')

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class NetlistError(Exception):
    pass


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(' ', handle.read())
        for module in Reader(text, path).modules():
            modules[module.name] = module
    return modules


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(('id', escaped))
            elif name is not None:
                self.tokens.append(('id', name))
            elif number is not None:
                self.tokens.append(('num', number))
            else:
                self.tokens.append(('sym', symbol))
        self.position = 0

    def fail(self, message):
        raise NetlistError(f'{self.path}: {message} near token {self.position}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            self.fail(f'expected {value!r}, found {text!r}')

    def identifier(self):
        kind, text = self.take()
        if kind != 'id':
            self.fail(f'expected a name, found {text!r}')
        return text

    def modules(self):
        while self.position < len(self.tokens):
            kind, text = self.take()
            if kind == 'id' and text == 'module':
                yield self.module()

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                kind, text = self.take()
                if kind == 'id':
                    module.ports.append(text)
            self.take()
        self.expect(';')

        while True:
            kind, text = self.take()
            if kind is None:
                self.fail(f'module {module.name} has no end')
            if text == 'endmodule':
                return module
            if text in DECLARATIONS:
                self.declaration(module, text)
            elif text == 'assign':
                left = self.expression(module)
                self.expect('=')
                right = self.expression(module)
                self.expect(';')
                if len(left) != len(right):
                    self.fail(f'assign of {len(right)} bits to {len(left)}')
                module.assigns.extend(zip(left, right))
            elif kind == 'id':
                self.instance(module, text)
            else:
                self.fail(f'unexpected {text!r} in module {module.name}')

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            self.expect(':')
            low = int(self.take()[1])
            self.expect(']')
            bounds = (high, low)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind in ('input', 'output', 'inout'):
                module.direction[name] = kind
            kind_, text = self.take()
            if text == ';':
                return
            if text != ',':
                self.fail(f'unexpected {text!r} in a declaration')

    def instance(self, module, cell):
        if self.peek()[1] == '#':
            self.take()
            self.skip_group()
        instance = Instance(cell, self.identifier())
        self.expect('(')
        while self.peek()[1] != ')':
            self.expect('.')
            pin = self.identifier()
            self.expect('(')
            if self.peek()[1] == ')':
                bits = []
            else:
                bits = self.expression(module)
            self.expect(')')
            instance.pins[pin] = bits
            if self.peek()[1] == ',':
                self.take()
        self.take()
        self.expect(';')
        module.instances.append(instance)

    def skip_group(self):
        self.expect('(')
        depth = 1
        while depth:
            kind, text = self.take()
            if text == '(':
                depth += 1
            elif text == ')':
                depth -= 1

    # Bits of an expression, most significant first. Constants become
    # ('1'b0', None) style keys that no driver map holds.
    def expression(self, module):
        kind, text = self.peek()
        if text == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, text = self.take()
                if text == '}':
                    return bits
                if text != ',':
                    self.fail(f'unexpected {text!r} in a concatenation')
        if kind == 'num':
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take()[1])
            self.expect(']')
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return module.port_bits(name)


def constant_bits(text):
    if "'" not in text:
        return [(f"const:{text}", None)]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in 'sS' else value[1].lower()
    digits = value[1:] if value[0] not in 'sS' else value[2:]
    if base != 'b':
        number = int(digits.replace('_', ''), {'o': 8, 'd': 10, 'h': 16}[base])
        digits = format(number, 'b')
    width = int(width) if width else len(digits)
    digits = digits.replace('_', '').rjust(width, '0')[-width:]
    return [(f'const:{digit}', None) for digit in digits]
