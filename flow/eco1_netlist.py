# Gate netlists for the functional ECO

import re

# Liberty cells

SEQUENTIAL = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.expressions = {}
        self.sequential = False


def _liberty_expression(text, inputs):
    # Turn a Liberty function into a Verilog expression of the input pins v[0], v[1] and so on
    text = text.strip().strip('"')
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']|\s+", text)
    out = []
    last = None
    for token in tokens:
        if token.isspace():
            continue
        operand = token not in "!&|^*+()'"
        # Juxtaposed operands and groups are an AND in Liberty
        if last is not None and (last == "operand" or last == ")") and (operand or token in "(!"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            # A postfix complement applies to the operand or group before it
            out.insert(_operand_start(out), "~(")
            out.append(")")
            last = ")"
            continue
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("1'b1")
        else:
            if token not in inputs:
                raise ValueError(f"function names an unknown pin {token}: {text}")
            out.append(f"v[{inputs.index(token)}]")
        last = "operand" if operand else (")" if token == ")" else "operator")
    return " ".join(out)


def _operand_start(out):
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        if out[index] == ")":
            depth += 1
        elif out[index] == "(":
            depth -= 1
        if depth == 0:
            return index
    return 0


def read_liberty(path):
    # Pins, directions and functions of every cell
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = _block(text, match.end() - 1)
        cell = Cell(name)
        for line in body.split("\n"):
            if SEQUENTIAL.match(line):
                cell.sequential = True
        functions = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            pin_body = _block(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else "input"
            if direction == "input":
                cell.inputs.append(pin.group(1))
            elif direction in ("output", "inout"):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                functions[pin.group(1)] = function.group(1) if function else None
        for pin, function in functions.items():
            if function is None or cell.sequential:
                cell.sequential = True
                cell.outputs[pin] = None
            else:
                cell.expressions[pin] = _liberty_expression(function, cell.inputs)
                cell.outputs[pin] = cell.expressions[pin]
        cells[name] = cell
    return cells


def _block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


# Verilog netlists written by Yosys

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def index(self, cells):
        # Driver and loads of every net, by pin direction in the library
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                elif cell is None and is_macro_output(pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


def is_macro_output(pin):
    return re.match(r"dout[01]\[", pin) is not None


def _identifiers(text):
    # Net names in a connection: a name, a bit of a vector, a constant or a concatenation
    text = text.strip()
    if text.startswith("{"):
        return [item for part in _split_concat(text[1:-1]) for item in _identifiers(part)]
    if text == "":
        return [None]
    if re.fullmatch(r"1'b[01]|1'h[01]", text):
        return ["1'b" + text[-1]]
    if text.startswith("\\"):
        return [text[1:].strip()]
    return [text.replace(" ", "")]


def _split_concat(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if char == "\\":
            escaped = True
        elif escaped and char == " ":
            escaped = False
        if char == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        name = match.group(5).lstrip("\\")
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        (netlist.inputs if match.group(1) == "input" else netlist.outputs).extend(bits)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "reg"):
            continue
        instance = Instance(match.group(2).lstrip("\\"), master)
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            nets = _identifiers(pin.group(2))
            if len(nets) == 1:
                instance.pins[pin.group(1)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    instance.pins[f"{pin.group(1)}[{bit}]"] = net
        netlist.instances[instance.name] = instance
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements are not handled")
    return netlist


# Combinational views for the equivalence proof

def _verilog_expression(code_text, names):
    # A Liberty expression of v[i] in Verilog, on the nets that drive the pins
    return re.sub(r"v\[(\d+)\]", lambda match: names[int(match.group(1))], code_text)


def escape(name):
    return "\\" + name + " "


def boundary_pins(netlist, cells):
    # Inputs and outputs of the combinational logic: register, clock gate and macro pins, and the ports
    sources = {}
    sinks = {}
    for port in netlist.inputs:
        sources[f"port:{port}"] = port
    for port in netlist.outputs:
        sinks[f"port:{port}"] = port
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and not cell.sequential:
            continue
        for pin, net in instance.pins.items():
            output = (cell is not None and pin in cell.outputs) or (cell is None and is_macro_output(pin))
            if net is None:
                continue
            (sources if output else sinks)[f"{instance.name}/{pin}"] = net
    return sources, sinks


def write_combinational(netlist, cells, path, module, source_keys, sink_keys):
    # Every boundary key becomes a port, so that two netlists can be matched port by port
    sources, sinks = boundary_pins(netlist, cells)
    lines = []
    ports = [escape(key) for key in sorted(source_keys)] + [escape("out:" + key) for key in sorted(sink_keys)]
    lines.append(f"module {module} ({', '.join(ports)});")
    for key in sorted(source_keys):
        lines.append(f"  input {escape(key)};")
    for key in sorted(sink_keys):
        lines.append(f"  output {escape('out:' + key)};")
    nets = set()
    for instance in netlist.instances.values():
        nets.update(net for net in instance.pins.values() if net is not None and not net.startswith("1'b"))
    nets.update(netlist.inputs)
    nets.update(netlist.outputs)
    for net in sorted(nets):
        lines.append(f"  wire {escape('n:' + net)};")

    def net_name(net):
        if net is None:
            return "1'b0"
        if net.startswith("1'b"):
            return net
        return escape("n:" + net)

    driven = set()
    for key, net in sources.items():
        if not key.startswith("port:"):
            lines.append(f"  assign {net_name(net)} = {escape(key)};")
            driven.add(net)
    for port in netlist.inputs:
        lines.append(f"  assign {net_name(port)} = {escape('port:' + port)};")
        driven.add(port)
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None or cell.sequential:
            continue
        names = [net_name(instance.pins.get(pin)) for pin in cell.inputs]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            lines.append(f"  assign {net_name(net)} = {_verilog_expression(cell.expressions[pin], names)};")
            driven.add(net)
    for net in sorted(nets - driven):
        lines.append(f"  assign {net_name(net)} = 1'b0;")
    for key in sorted(sink_keys):
        net = sinks.get(key)
        lines.append(f"  assign {escape('out:' + key)} = {net_name(net)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
