# ============================================================================
# liberty.py   Cell functions read from Liberty
# ============================================================================

import gzip
import re

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')

WANTED = {
    'direction', 'function', 'state_function', 'clocked_on', 'next_state',
    'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2', 'enable',
    'data_in', 'clock_gating_integrated_cell', 'clock_gate_clock_pin',
    'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin',
}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.pin_order = []
        self.storage = None
        self.clock_gate = None

    def outputs(self):
        return [pin for pin in self.pin_order if self.pins[pin].get('direction') == 'output']


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(paths, wanted_cells=None):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_file(handle, cells, wanted_cells)
    return cells


def read_file(handle, cells, wanted_cells):
    stack = []
    cell = None
    for line in handle:
        opened = line.count('{')
        closed = line.count('}')
        group = GROUP.match(line) if opened else None

        if group:
            kind = group.group(1)
            names = [unquote(word) for word in group.group(2).split(',')]
            parent = stack[-1][0] if stack else None
            if kind == 'cell':
                wanted = wanted_cells is None or names[0] in wanted_cells
                cell = Cell(names[0]) if wanted else None
                if cell:
                    cells[cell.name] = cell
            elif cell and parent == 'cell' and kind == 'pin':
                cell.pins[names[0]] = {}
                cell.pin_order.append(names[0])
            elif cell and parent == 'cell' and kind in ('ff', 'latch'):
                cell.storage = {'kind': kind, 'variables': [name.strip() for name in names]}
            stack.append((kind, names[0]))
            opened -= 1
        elif cell and stack:
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) in WANTED:
                key = attribute.group(1)
                value = unquote(attribute.group(2))
                kind, name = stack[-1]
                parent = stack[-2][0] if len(stack) > 1 else None
                if kind == 'pin' and parent == 'cell':
                    cell.pins[name][key] = value
                elif kind in ('ff', 'latch') and parent == 'cell':
                    cell.storage[key] = value
                elif kind == 'cell' and key == 'clock_gating_integrated_cell':
                    cell.clock_gate = value

        stack.extend([('', '')] * opened)
        for _ in range(closed):
            kind, _name = stack.pop()
            if kind == 'cell':
                cell = None
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'unread function {text!r}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    parser = FunctionParser(tokens, text)
    tree = parser.expression()
    if parser.position != len(tokens):
        raise ValueError(f'unread function {text!r}')
    return tree


class FunctionParser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expression(self):
        tree = self.exclusive()
        while self.peek() in ('+', '|'):
            self.take()
            tree = ('or', tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.product()
        while self.peek() == '^':
            self.take()
            tree = ('xor', tree, self.product())
        return tree

    def product(self):
        tree = self.factor()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
                tree = ('and', tree, self.factor())
            elif token is not None and (token in ('!', '(', '0', '1') or token[0].isalpha() or token[0] == '_'):
                tree = ('and', tree, self.factor())
            else:
                return tree

    def factor(self):
        token = self.take()
        if token == '!':
            tree = ('not', self.factor())
        elif token == '(':
            tree = self.expression()
            if self.take() != ')':
                raise ValueError(f'unbalanced function {self.text!r}')
        elif token in ('0', '1'):
            tree = ('const', int(token))
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            tree = ('name', token)
        else:
            raise ValueError(f'unread function {self.text!r}')
        while self.peek() == "'":
            self.take()
            tree = ('not', tree)
        return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == 'name':
        return tree[1]
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return f'~{to_verilog(tree[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'name':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def names_in(tree):
    if tree[0] == 'name':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))
