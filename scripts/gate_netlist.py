import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Splits the text at semicolons outside escaped names."""
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens):
    """Joins the tokens of one net reference. Escaped names keep their backslash."""
    return "".join(tokens)


def split_top(tokens, separator=","):
    parts = []
    depth = 0
    current = []
    for token in tokens:
        if token in "([{" and len(token) == 1:
            depth += 1
        elif token in ")]}" and len(token) == 1:
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    if current:
        parts.append(current)
    return parts


def expression_bits(tokens):
    """Returns the nets of a connection, most significant first; constants stay as strings."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for part in split_top(tokens[1:-1]):
            bits.extend(expression_bits(part))
        return bits
    return [net_name(tokens)]


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            text = strip_comments(source.read())
        for statement in statements(text):
            self.add(statement)

    def add(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0]
        if head == "module":
            self.module = tokens[1]
        elif head in ("input", "output", "inout"):
            self.add_ports(head, tokens[1:])
        elif head == "assign":
            equal = tokens.index("=")
            self.assigns.append((net_name(tokens[1:equal]), expression_bits(tokens[equal + 1:])))
        elif head not in KEYWORDS:
            self.add_instance(tokens)

    def add_ports(self, direction, tokens):
        width = None
        if tokens and tokens[0] in ("wire", "reg", "logic"):
            tokens = tokens[1:]
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[close + 1:]
        for part in split_top(tokens):
            self.ports[net_name(part)] = (direction, width)

    def add_instance(self, tokens):
        master = tokens[0]
        index = 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = net_name([tokens[index]])
        body = tokens[index + 2:-1]
        pins = {}
        for part in split_top(body):
            if len(part) >= 3 and part[0] == ".":
                pins[part[1]] = expression_bits(part[3:-1])
        self.instances[name] = (master, pins)

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                step = 1 if width[1] >= width[0] else -1
                bits.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
        return bits
