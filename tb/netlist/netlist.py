# ------------------------------------------------------------------
# netlist.py  Structural Verilog reader for the netlist checks
# ------------------------------------------------------------------
import re

# Output pins of the kit's cells and of the memories
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = {}
    module = None
    line = 1
    for statement in text.split(";"):
        start_line = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            modules[module.name] = module
        elif module is None:
            raise NetlistError(f"{path}:{start_line}: statement outside a module")
        elif head in ("input", "output", "inout"):
            declare(module, tokens)
        elif head == "wire":
            continue
        elif head == "assign":
            equal = tokens.index("=")
            module.assigns.append((tokens[1:equal], tokens[equal + 1 :]))
        else:
            module.instances.append(parse_instance(tokens, path, start_line))
    return modules


def declare(module, tokens):
    kind = tokens[0]
    rest = tokens[1:]
    msb = lsb = None
    if rest and rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = strip_escape(token)
        module.ports.append(name)
        module.direction[name] = kind
        module.width[name] = (msb, lsb)


def parse_instance(tokens, path, line):
    if len(tokens) < 3 or tokens[2] != "(":
        raise NetlistError(f"{path}:{line}: unread statement starting {' '.join(tokens[:4])}")
    cell = tokens[0]
    name = strip_escape(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens):
        token = tokens[index]
        if token in (",", ")"):
            index += 1
            continue
        if token != ".":
            raise NetlistError(f"{path}:{line}: positional connection on {name}")
        pin = tokens[index + 1]
        if tokens[index + 2] != "(":
            raise NetlistError(f"{path}:{line}: unread pin {pin} on {name}")
        depth = 0
        end = index + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expand(tokens[index + 3 : end], path, line)
        index = end + 1
    return Instance(cell, name, pins)


def expand(tokens, path, line):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", token)
        if constant:
            value = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            value = value.rjust(width, "0")[-width:]
            bits.extend("1'b" + bit for bit in value)
            index += 1
            continue
        name = strip_escape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        if not re.match(r"^[A-Za-z_\\]", token):
            raise NetlistError(f"{path}:{line}: unread connection {token}")
        bits.append(name)
        index += 1
    return bits


class Level:
    """One module with its nets joined through assignments."""

    def __init__(self, module, submodules):
        self.module = module
        self.submodules = submodules
        self.parent = {}
        for left, right in module.assigns:
            left_bits = expand(left, module.name, 0)
            right_bits = expand(right, module.name, 0)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assignment of unequal widths")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        self.driver = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in self.port_bits(port):
                    self.add_driver(bit, ("port", port, bit))
        for instance in module.instances:
            sub = submodules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if sub is not None:
                    output = sub.direction.get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if not output:
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    self.add_driver(bit, ("cell", instance, pin, width - 1 - position))
        self.by_name = {instance.name: instance for instance in module.instances}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add_driver(self, net, driver):
        net = self.find(net)
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.driver[net] = driver

    def port_bits(self, port):
        msb, lsb = self.module.width[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def pin_net(self, instance, pin, bit=0):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - bit])

    def driver_of(self, net):
        return self.driver.get(self.find(net))


# ------------------------------------------------------------------
# Netlist edits for the bad inputs
# ------------------------------------------------------------------
def verilog_name(net):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net):
        return net
    return "\\" + net + " "


def edit_netlist(source, target, changes, module_name, additions=""):
    """Rewrites pins as changes ({instance: {pin: net}}) gives and puts
    additions at the end of the module. Every change must be made once."""
    pending = {(name, pin) for name, pins in changes.items() for pin in pins}
    start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    lines = []
    current = None
    in_module = False
    with open(source) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{module_name}\b", line):
                in_module = True
            match = start.match(line)
            if in_module and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = strip_escape(match.group(2))
            if in_module and current in changes:
                for pin, net in changes[current].items():
                    edited = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({verilog_name(net)})", line)
                    if edited != line:
                        pending.discard((current, pin))
                        line = edited
            if current is not None and line.rstrip().endswith(");"):
                current = None
            if in_module and re.match(r"^\s*endmodule\b", line):
                lines.append(additions)
                in_module = False
            lines.append(line)
    if pending:
        raise NetlistError(f"pins not found in {source}: {sorted(pending)}")
    with open(target, "w") as handle:
        handle.writelines(lines)
