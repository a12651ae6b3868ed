"""Reader of a flat structural Verilog netlist: ports, instances with their pin nets, and assigns."""
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(ValueError):
    pass


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise FileNotFoundError(f"missing input: {self.path}")
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._parse(self.path.read_text())

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        tokens = [_plain(token) for token in TOKEN.findall(text)]
        statements = _split(tokens)
        modules = [statement for statement in statements if statement and statement[0] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules; a flat netlist has one")
        for statement in statements:
            if not statement or statement[0] in ("endmodule",):
                continue
            head = statement[0]
            if head == "module":
                continue
            if head in DECLARATIONS:
                self._declare(statement)
            elif head == "assign":
                self._assign(statement)
            else:
                self._instance(statement)

    def _declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        while rest and rest[0] in ("wire", "reg", "logic", "signed"):
            rest = rest[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for name in [token for token in rest if token != ","]:
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def _assign(self, statement):
        equals = statement.index("=")
        left = self._expression(statement[1:equals])
        right = self._expression(statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of unequal widths: {' '.join(statement)}")
        self.assigns.extend(zip(left, right))

    def _instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            raise NetlistError(f"{self.path}: parameterised instance of {cell}")
        name = statement[position]
        body = statement[position + 1:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise NetlistError(f"{self.path}: unread statement: {' '.join(statement[:12])}")
        pins = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise NetlistError(f"{self.path}: {name}: connection by order is not read")
            pin = body[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._expression(body[start + 1:end])
            index = end + 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)

    def _expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits.extend(self._expression(part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self._expression(part))
            return bits
        if "'" in tokens[0]:
            return _constant(tokens[0])
        name = tokens[0]
        if len(tokens) == 1:
            return self.bits(name)
        if tokens[1] == "[" and len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and len(tokens) == 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.path}: unread expression: {' '.join(tokens)}")


def _plain(token):
    return token[1:] if token.startswith("\\") else token


def _split(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                statements.append(current)
            statements.append(["endmodule"])
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def _constant(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in format(int(digit, 16), "04b")]
    elif base == "d":
        bits = list(format(int(digits), "b"))
    else:
        raise NetlistError(f"unread constant {token}")
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]
