import bisect
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "escaped":
            result.append("\\" + match.group("escaped"))
        else:
            result.append(match.group(kind))
    return result


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1" if value >> i & 1 else "0" for i in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").strip().lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str(value >> i & 1) for i in reversed(range(max(value.bit_length(), 1)))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * per_digit)
            else:
                value = int(digit, 16)
                bits.extend(str(value >> i & 1) for i in reversed(range(per_digit)))
    if width:
        width = int(width)
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([pad] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(port, self.directions.get(port), self.bits_of(port)) for port in self.ports]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {item!r} near token {self.position}")
        self.position += 1
        return item

    def skip_to(self, word):
        while self.peek() not in (word, None):
            self.position += 1
        self.take(word)

    def range(self):
        self.take("[")
        items = []
        while self.peek() != "]":
            items.append(self.take())
        self.take("]")
        if len(items) == 3 and items[1] == ":" and items[0].isdigit() and items[2].isdigit():
            return int(items[0]), int(items[2])
        # a parameterised range, met only in the models read for their port directions
        return None

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if item is None:
            raise NetlistError(f"{self.source}: expression expected at the end")
        self.take()
        if item[0].isdigit() or item[0] == "'":
            return ["const:" + bit for bit in constant_bits(item)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{item}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{item}[{msb}]"]
        return [("name", item)]

    def declaration(self, module, keyword):
        width = None
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        names = []
        while True:
            names.append(self.take())
            if self.peek() == "[":
                self.range()
            if self.peek() == "=":
                self.skip_to(";")
                self.position -= 1
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS or self.peek() == ")":
                    break
                continue
            break
        for name in names:
            if width:
                module.ranges[name] = width
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
        return names

    def module(self, ports_only):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    keyword = self.take()
                    module.ports.extend(self.declaration(module, keyword))
                    continue
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        pending = []
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif ports_only:
                self.take()
                closing = {"specify": "endspecify", "function": "endfunction", "task": "endtask"}.get(keyword)
                if closing:
                    self.skip_to(closing)
            elif keyword == "assign":
                self.take()
                while True:
                    pending.append(("assign", self.position))
                    self.skip_to("=")
                    depth = 0
                    while not (depth == 0 and self.peek() in (",", ";")):
                        item = self.take()
                        if item in ("(", "{"):
                            depth += 1
                        elif item in (")", "}"):
                            depth -= 1
                    if self.take() == ";":
                        break
            else:
                pending.append(("instance", self.position))
                self.skip_instance()
        self.take("endmodule")
        if not ports_only:
            end = self.position
            for kind, position in pending:
                self.position = position
                if kind == "assign":
                    left = self.resolve(module, self.expression(module))
                    self.take("=")
                    right = self.resolve(module, self.expression(module))
                    if len(left) != len(right):
                        raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns.append((left, right))
                else:
                    module.instances.append(self.instance(module))
            self.position = end
        return module

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            item = self.take()
            depth += item == opening
            depth -= item == closing

    def skip_instance(self):
        self.take()
        if self.peek() == "#":
            self.take("#")
            self.balanced("(", ")")
        self.take()
        self.balanced("(", ")")
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.resolve(module, self.expression(module))
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    @staticmethod
    def resolve(module, bits):
        result = []
        for bit in bits:
            if isinstance(bit, tuple):
                result.extend(module.bits_of(bit[1]))
            else:
                result.append(bit)
        return result


def read_modules(path, ports_only=False):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module(ports_only)
            modules[module.name] = module
        elif parser.peek() == "primitive":
            parser.skip_to("endprimitive")
        else:
            parser.take()
    return modules


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    braces = [(match.start(), match.group()) for match in re.finditer(r"[{}]", text)]
    positions = [position for position, _ in braces]
    depth_after = []
    depth = 0
    for _, brace in braces:
        depth += 1 if brace == "{" else -1
        depth_after.append(depth)

    def group_end(opening):
        index = bisect.bisect_left(positions, opening)
        level = depth_after[index] - 1
        for later in range(index + 1, len(braces)):
            if depth_after[later] == level:
                return positions[later]
        raise NetlistError(f"{path}: group at {opening} does not close")

    def children(start, end, kind):
        found = []
        pattern = re.compile(kind + r"\s*\(\s*\"?([\w,\s]*?)\"?\s*\)\s*\{")
        position = start
        while True:
            match = pattern.search(text, position, end)
            if not match:
                return found
            opening = match.end() - 1
            closing = group_end(opening)
            found.append((match.group(1), opening, closing))
            position = closing

    cells = {}
    for name, opening, closing in children(0, len(text), r"\bcell"):
        cell = {"pins": {}, "sequential": None, "clock_gate": False}
        for pin, pin_open, pin_close in children(opening + 1, closing, r"(?<![\w])pin"):
            # the pins of a test_cell group lie one level deeper and are not the cell's own
            if text.count("{", opening + 1, pin_open) - text.count("}", opening + 1, pin_open) != 0:
                continue
            body = text[pin_open:pin_close]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            cell["pins"][pin] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1).replace(" ", "") if function else None,
            }
        head = text[opening:closing]
        if re.search(r"\bff\s*\(", head):
            cell["sequential"] = "ff"
        elif re.search(r"\blatch\s*\(", head):
            cell["sequential"] = "latch"
        if "clock_gating_integrated_cell" in head:
            cell["clock_gate"] = True
        cells[name] = cell
    return cells
