"""Reader for the flat structural Verilog that OpenROAD writes, with the tracing helpers of the
scan and BIST tables."""

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate4sd\d_1)_?\d*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def plain(name):
    """Name without Verilog or Tcl escapes, as both the netlist and chains.txt spell it."""
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, width or None)
        self.cells = {}        # instance -> (cell, {pin: [nets, MSB first]})
        self.drivers = {}      # net -> (instance, pin, bit) or ("port", port)

    def port_bits(self, port):
        direction, width = self.ports[port]
        return [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{}(),;.\[\]:]")


def _net_list(text):
    """A pin connection: one net, or a concatenation listed MSB first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed connection {text[:60]!r}")
        return [plain(part) for part in _split_top(text[1:-1])]
    return [plain(text)]


def _split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def _statements(body):
    """Split a module body at semicolons that are not inside an escaped name."""
    statements = []
    start = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return statements


DECLARATION = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", re.S)
INSTANCE = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def _pins(text):
    pins = {}
    index = 0
    while True:
        match = PIN.search(text, index)
        if not match:
            break
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                raise NetlistError(f"unbalanced pin list near {text[match.start():match.start() + 60]!r}")
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins[match.group(1)] = _net_list(text[match.end():position - 1])
        index = position
    return pins


def read(path, output_ports_of=None):
    """Modules of a netlist by name. output_ports_of maps a module name to the set of output
    ports of a submodule defined in another file (the partition inside the top)."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        for statement in _statements(match.group(3)):
            if not statement or statement.startswith(("wire", "assign")):
                if statement.startswith("assign"):
                    raise NetlistError(f"{path}: assign statements are not handled ({statement[:60]!r})")
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                width = None
                if declaration.group(2) is not None:
                    width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
                name = plain(declaration.group(4))
                module.ports[name] = (declaration.group(1), width)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement {statement[:80]!r}")
            module.cells[plain(instance.group(2))] = (instance.group(1), _pins(instance.group(3)))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")

    # Drivers: module inputs, then cell outputs
    known = {name: {port for port, (direction, _) in module.ports.items() if direction == "output"}
             for name, module in modules.items()}
    known.update(output_ports_of or {})
    for module in modules.values():
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    module.drivers[bit] = ("port", bit)
        for instance, (cell, pins) in module.cells.items():
            outputs = known.get(cell)
            for pin, nets in pins.items():
                is_output = pin in outputs if outputs is not None else (
                    pin in OUTPUT_PINS or pin.startswith("A_DOUT"))
                if not is_output:
                    continue
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if net in module.drivers and module.drivers[net][0] != "port":
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    module.drivers[net] = (instance, pin, bit)
    return modules


def pin_net(module, instance, pin, bit=0):
    cell, pins = module.cells[instance]
    nets = pins.get(pin)
    if not nets:
        raise NetlistError(f"{instance} ({cell}) has no connection on {pin}")
    return nets[len(nets) - 1 - bit]


def trace_scan(module, net, stop):
    """Walk back from a net through buffers and scan flops (Q from SCD) until stop(driver) is
    true for a driver. Returns the flops from the far end to the net, and the stopping driver."""
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"scan path loops at net {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        if stop(driver):
            if inversions % 2:
                raise NetlistError(f"scan path to {net} passes an odd number of inverters")
            flops.reverse()
            return flops, driver
        if driver[0] == "port":
            raise NetlistError(f"scan path reaches port {driver[1]} unexpectedly")
        instance, pin, _ = driver
        cell = module.cells[instance][0]
        if SCAN_FLOP.match(cell) and pin == "Q":
            flops.append(instance)
            net = pin_net(module, instance, "SCD")
        elif PASS_CELL.match(cell) and pin == "X":
            net = pin_net(module, instance, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pin_net(module, instance, "A")
        else:
            raise NetlistError(f"scan path meets {cell} {instance} pin {pin}")


def trace_clock(module, net, stop, test_mode=True):
    """Walk back along a clock net in test mode (muxes pass A1) through buffers, inverters,
    clock gates and clock muxes until stop(driver) is true. Returns that driver, or the first
    driver of another kind."""
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"clock path loops at net {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"clock net {net} has no driver")
        if driver[0] == "port" or stop(driver):
            return driver
        instance, pin, _ = driver
        cell = module.cells[instance][0]
        if (PASS_CELL.match(cell) and pin == "X") or (INVERTER.match(cell) and pin == "Y"):
            net = pin_net(module, instance, "A")
        elif cell.startswith("sg13g2_slgcp_") and pin == "GCLK":
            net = pin_net(module, instance, "CLK")
        elif cell.startswith("sg13g2_mux2_") and pin == "X":
            net = pin_net(module, instance, "A1" if test_mode else "A0")
        else:
            return driver
