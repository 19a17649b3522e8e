#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the chain description."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
TEST_PORTS = {"TEST_MODE", "test_mode"}
CLOCK_PORTS = {"SCAN_CLK", "core_clk"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}(),.;=]")


def bit_names(token, widths):
    """Expand one identifier token into bit names, most significant first."""
    if token.startswith("\\"):
        return [token[1:]]
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", token)
    if not match:
        return ["<const>"]
    name, high, low = match.groups()
    if high is None:
        if name in widths:
            first, last = widths[name]
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def expression_bits(tokens, widths):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.fullmatch(r"\d*'[bBhHdD].*|\d+", token):
            bits.append("<const>")
        else:
            bits.extend(bit_names(token, widths))
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.drivers = {}


def parse(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            body = match.group(2)
            statements = body.split(";")
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                if declaration:
                    kind, first, last, names = declaration.groups()
                    for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", names):
                        plain = name[1:] if name.startswith("\\") else name
                        if first is not None:
                            module.widths[plain] = (int(first), int(last))
                            bits = [f"{plain}[{i}]" for i in bit_range(int(first), int(last))]
                        else:
                            bits = [plain]
                        if kind == "input":
                            module.inputs.update(bits)
                        elif kind == "output":
                            module.outputs.update(bits)
                    continue
                if statement.startswith("assign"):
                    tokens = TOKEN.findall(statement[len("assign"):])
                    equal = tokens.index("=")
                    left = expression_bits(tokens[:equal], module.widths)
                    right = expression_bits(tokens[equal + 1:], module.widths)
                    for target, source in zip(left, right):
                        module.drivers[target] = ("assign", source)
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if instance and "." in instance.group(3):
                    cell, name, connections = instance.groups()
                    name = name[1:] if name.startswith("\\") else name
                    pins = {}
                    for pin, expression in split_connections(connections):
                        pins[pin] = expression_bits(TOKEN.findall(expression), module.widths)
                    module.instances[name] = (cell, pins)
            modules[module.name] = module
    return modules


def bit_range(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


def split_connections(text):
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        for position in range(open_paren, len(text)):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        yield pin, text[open_paren + 1:position]
        index = position + 1


def index_drivers(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    width = len(bits)
                    names = [b for b in sub_port_bits(sub, pin)]
                    if len(names) != width:
                        continue
                    for bit, sub_bit in zip(bits, names):
                        if sub_bit in sub.outputs:
                            module.drivers[bit] = ("port", name, sub_bit)
                elif pin in OUTPUT_PINS:
                    for bit in bits:
                        module.drivers[bit] = ("pin", name, pin)


def sub_port_bits(module, port):
    if port in module.widths:
        first, last = module.widths[port]
        return [f"{port}[{i}]" for i in bit_range(first, last)]
    return [port]


def connection(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    if not bits or len(bits) != 1:
        raise NetlistError(f"{module.name}: {instance} has no single net on {pin}")
    return bits[0]


def trace_clock(module, net):
    """Follow a clock net to a port; returns the port and 1 when it arrives inverted."""
    inverted = 0
    for _ in range(200):
        if net in module.inputs:
            if net not in CLOCK_PORTS:
                raise NetlistError(f"{module.name}: a clock comes from {net} and not from the scan clock")
            return net, inverted
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{module.name}: clock net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] != "pin":
            raise NetlistError(f"{module.name}: clock net {net} comes from a block")
        cell = module.instances[driver[1]][0]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = connection(module, driver[1], "A")
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = connection(module, driver[1], "A")
        elif re.match(r"sg13g2_s?lgcp", cell):
            net = connection(module, driver[1], "CLK")
        elif cell.startswith("sg13g2_mux2"):
            select, _ = trace_static(module, connection(module, driver[1], "S"))
            if select not in TEST_PORTS:
                raise NetlistError(f"{module.name}: clock mux {driver[1]} is not a test mux")
            net = connection(module, driver[1], "A1")
        else:
            raise NetlistError(f"{module.name}: clock net {net} comes from {cell} {driver[1]}")
    raise NetlistError(f"{module.name}: clock net {net} does not reach a port")


def trace_static(module, net):
    inverted = 0
    while net not in module.inputs:
        driver = module.drivers.get(net)
        if driver is None or driver[0] == "port":
            return net, inverted
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell = module.instances[driver[1]][0]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = connection(module, driver[1], "A")
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = connection(module, driver[1], "A")
        else:
            return net, inverted
    return net, inverted


def trace_chain(modules, module, out_bit):
    """Elements from scan input to scan output, each (kind, clock polarity, name)."""
    elements = []
    inverted = 0
    net = out_bit
    for _ in range(1000000):
        if net in module.inputs:
            elements.reverse()
            return net, elements, inverted
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{module.name}: chain to {out_bit} breaks at net {net}")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            instance, port = driver[1], driver[2]
            cell, pins = module.instances[instance]
            sub = modules[cell]
            _, clock_inverted = trace_clock(module, connection(module, instance, "core_clk"))
            start, sub_elements, sub_inverted = trace_chain(modules, sub, port)
            for kind, polarity, name in reversed(sub_elements):
                elements.append((kind, polarity ^ clock_inverted, f"{instance}/{name}"))
            inverted ^= sub_inverted
            start_bits = sub_port_bits(sub, start.split("[")[0])
            net = pins[start.split("[")[0]][start_bits.index(start)]
            continue
        instance = driver[1]
        cell, pins = module.instances[instance]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = connection(module, instance, "A")
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = connection(module, instance, "A")
        elif "SCD" in pins:
            _, polarity = trace_clock(module, connection(module, instance, "CLK"))
            elements.append(("flop", polarity, instance))
            net = connection(module, instance, "SCD")
        elif re.match(r"sg13g2_dll", cell):
            _, polarity = trace_clock(module, connection(module, instance, "GATE_N"))
            elements.append(("latch_low", polarity, instance))
            net = connection(module, instance, "D")
        elif re.match(r"sg13g2_dlh", cell):
            _, polarity = trace_clock(module, connection(module, instance, "GATE"))
            elements.append(("latch_high", polarity, instance))
            net = connection(module, instance, "D")
        else:
            raise NetlistError(f"{module.name}: chain to {out_bit} meets {cell} {instance}")
    raise NetlistError(f"{module.name}: chain to {out_bit} does not end")


# a bit is driven at a falling edge of SCAN_CLK and read just before a rising edge,
# in half cycles with the rising edges at even times. A falling-edge flop then adds half a
# cycle, and a lockup latch nothing or a whole cycle, as each does in the silicon
def shift_cycles(elements):
    time = -1
    for kind, polarity, _ in elements:
        if kind == "flop":
            time += 1
            while time % 2 != polarity:
                time += 1
        else:
            # open while the gate clock is low (latch_low) or high (latch_high)
            closing = polarity if kind == "latch_low" else 1 - polarity
            if time % 2 == closing:
                time += 1
    time += 1
    while time % 2 != 0:
        time += 1
    return time // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-out", required=True, help="scan output bus of the top")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {' '.join(arguments.netlists)}")
    index_drivers(modules)
    top = modules[arguments.top]
    outputs = sub_port_bits(top, arguments.scan_out)

    lines = [f"# generated by tests/scan_shift/scan_chains.py from {' '.join(arguments.netlists)}",
             "# chain scan_in scan_out registers falling latches cycles"]
    failed = False
    for out_bit in sorted(outputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
        index = int(re.search(r"\[(\d+)\]", out_bit).group(1))
        try:
            start, elements, inverted = trace_chain(modules, top, out_bit)
        except NetlistError as error:
            print(f"scan_chains: {error}", file=sys.stderr)
            failed = True
            continue
        if inverted:
            print(f"scan_chains: chain {index} inverts its data", file=sys.stderr)
            failed = True
        flops = [e for e in elements if e[0] == "flop"]
        falling = sum(1 for e in flops if e[1] == 1)
        latches = len(elements) - len(flops)
        cycles = shift_cycles(elements)
        lines.append(f"{index} {start} {out_bit} {len(flops)} {falling} {latches} {cycles}")
        print(f"chain {index}: {start} -> {out_bit}, {len(flops)} registers ({falling} on the falling edge), "
              f"{latches} lockup latches, {cycles} shift cycles")
    if failed:
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
