#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp|sighold)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
TIE_PIN = {1: "L_HI", 0: "L_LO"}
CONTROL_PINS = ("CLK", "RESET_B", "SET_B")
ANONYMOUS = re.compile(r"^(_\d+_|net\d+|clkbuf_.*|clkload\d+|rebuffer\d+|split\d+|hold\d+|input\d+|output\d+|wire\d+|max_length\d+|place\d+|fanout\d+|load_slew\d+|ANTENNA_.*)$")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)


class NetlistError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": "CORE", "pins": {}}
                continue
            if pin is None:
                if words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = "INPUT"
                elif words == ["END", macro]:
                    macro = None
                continue
            if words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro]["pins"][pin] = "SUPPLY"
            elif words == ["END", pin]:
                if masters[macro]["pins"][pin] == "SUPPLY":
                    del masters[macro]["pins"][pin]
                pin = None
    return masters


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        elif symbol is not None:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"constant {text} holds x or z")
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("netlist ends early")
        if value is not None and item[1] != value:
            raise NetlistError(f"expected {value!r}, found {item[1]!r}")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                self.instance(module, word)
            else:
                raise NetlistError(f"unexpected {word!r} in module {module.name}")

    def declaration(self, module, kind):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind
                module.ports.append(name)
            if self.take()[1] == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self):
        kind, value = self.take()
        if value == "{":
            parts = []
            while True:
                parts.append(self.expression())
                if self.take()[1] == "}":
                    return [bit for part in parts for bit in part]
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise NetlistError(f"unexpected {value!r} in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take()[1]
                self.take("]")
                return [("ref", value, index) for index in span(msb, lsb)]
            self.take("]")
            return [("ref", value, msb)]
        return [("ref", value, None)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    def __init__(self, path, masters, top=None):
        modules = Parser(open(path).read()).modules()
        if top is None:
            used = {master for module in modules.values() for master, _, _ in module.instances}
            tops = sorted(name for name in modules if name not in used)
            if len(tops) != 1:
                raise NetlistError(f"{path}: cannot tell the top module among {tops}")
            top = tops[0]
        self.path = path
        self.module = modules[top]
        self.masters = masters
        self.driver = {}
        self.instances = {}
        self.registers = {}
        for name in self.module.ports:
            if self.module.directions[name] == "input":
                for bit in self.bits(("ref", name, None)):
                    self.driver[bit] = ("port", bit)
        for left, right in self.module.assigns:
            left = [self.bit(item) for item in left]
            right = [self.bit(item) for item in right]
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.drive(target, ("assign", source))
        for master, name, connections in self.module.instances:
            if master not in masters:
                raise NetlistError(f"{path}: no LEF has the master {master} of {name}")
            pins = {}
            for pin, expression in connections:
                bits = [self.bit(item) for item in expression]
                for index, bit in enumerate(bits):
                    pins[self.pin_name(master, pin, len(bits), index)] = bit
            self.instances[name] = (master, pins)
            for pin, bit in pins.items():
                if masters[master]["pins"][pin] == "OUTPUT" and bit is not None and not bit.startswith("1'b"):
                    self.drive(bit, ("pin", name, pin))
            if self.is_register(name, master):
                self.registers.setdefault(rtl_name(name), name)

    def bits(self, item):
        _, name, index = item
        if index is None and name in self.module.ranges:
            return [f"{name}[{bit}]" for bit in span(*self.module.ranges[name])]
        return [name if index is None else f"{name}[{index}]"]

    def bit(self, item):
        if isinstance(item, str):
            return item
        bits = self.bits(item)
        if len(bits) != 1:
            raise NetlistError(f"{self.path}: whole vector {item[1]} inside a concatenation")
        return bits[0]

    def pin_name(self, master, pin, width, index):
        pins = self.masters[master]["pins"]
        if width == 1 and pin in pins:
            return pin
        name = f"{pin}[{width - 1 - index}]"
        if name not in pins:
            raise NetlistError(f"{self.path}: master {master} has no pin {name}")
        return name

    def drive(self, bit, source):
        if bit in self.driver:
            raise NetlistError(f"{self.path}: net {bit} has two drivers")
        self.driver[bit] = source

    def is_register(self, name, master):
        return "$_" in name or bool(SEQUENTIAL.match(master))

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def register(self, rtl):
        if rtl not in self.registers:
            raise NetlistError(f"{self.path}: no register {rtl}")
        return self.registers[rtl]

    def source(self, bit):
        while True:
            if bit is None:
                return None
            if bit.startswith("1'b"):
                return ("constant", int(bit[3]))
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "assign":
                return driver
            bit = driver[1]

    def describe(self, bit, depth=3):
        inverted = 0
        while True:
            source = self.source(bit)
            if source is None:
                return ("undriven", bit, inverted)
            if source[0] in ("port", "constant"):
                return source + (inverted,)
            _, name, pin = source
            master, pins = self.instances[name]
            if self.is_register(name, master):
                return ("register", rtl_name(name), pin, inverted)
            if self.is_block(master):
                return ("block", name, pin, inverted)
            if master in TIE:
                return ("constant", TIE[master] ^ inverted)
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= 1 if INVERTER.match(master) else 0
                bit = pins["A"]
                continue
            if not ANONYMOUS.match(name):
                return ("cell", name, pin, inverted)
            function = re.sub(r"_\d+$", "", master)
            if depth == 0:
                return ("gate", function, inverted)
            inputs = tuple(sorted(self.describe(pins[other], depth - 1) for other in sorted(pins)
                                  if self.masters[master]["pins"][other] != "OUTPUT"))
            return ("gate", function, inputs, inverted)


def rtl_name(instance):
    return instance.split("$_")[0]


def braced(text):
    if re.search(r"[{}\\\s]", text):
        raise NetlistError(f"name {text!r} cannot be written in braces")
    return "{" + text + "}"


class Cones:
    def __init__(self, netlist, prefix):
        self.netlist = netlist
        self.prefix = prefix
        self.cells = {}
        self.order = []
        self.nets = {}
        self.ties = {}
        self.leaves = set()

    def new_net(self):
        name = f"{self.prefix}n{len(self.nets) + 1}"
        self.nets[name] = None
        return name

    def tie(self, value):
        if value not in self.ties:
            net = self.new_net()
            cell = f"{self.prefix}{len(self.order) + 1}"
            master = "sg13g2_tiehi" if value else "sg13g2_tielo"
            self.order.append((cell, master, [(TIE_PIN[value], ("net", net))]))
            self.ties[value] = ("net", net)
        return self.ties[value]

    def net(self, bit):
        source = self.netlist.source(bit)
        if source is None:
            raise NetlistError(f"{self.netlist.path}: net {bit} in a cone has no driver")
        if source[0] == "constant":
            return self.tie(source[1])
        if source[0] == "port":
            self.leaves.add(("port", source[1]))
            return ("port", source[1])
        _, name, pin = source
        master, pins = self.netlist.instances[name]
        if master in TIE:
            return self.tie(TIE[master])
        if self.netlist.is_register(name, master):
            self.leaves.add(("register", rtl_name(name), pin))
            if "$_" in name:
                return ("register", rtl_name(name), pin)
            return ("instance", name, pin)
        if self.netlist.is_block(master):
            self.leaves.add(("instance", name, pin))
            return ("instance", name, pin)
        return self.copy(name, pin)

    def copy(self, name, output):
        if name not in self.cells:
            master, pins = self.netlist.instances[name]
            directions = self.netlist.masters[master]["pins"]
            outputs = {pin: ("net", self.new_net()) for pin in sorted(pins)
                       if directions[pin] == "OUTPUT" and pins[pin] is not None}
            self.cells[name] = outputs
            connections = [(pin, self.net(pins[pin])) for pin in sorted(pins)
                           if directions[pin] != "OUTPUT" and pins[pin] is not None]
            cell = f"{self.prefix}{len(self.order) + 1}"
            self.order.append((cell, master, connections + sorted(outputs.items())))
        return self.cells[name][output]


def tcl_net(reference):
    kind = reference[0]
    if kind == "net":
        return f"net {braced(reference[1])}"
    if kind == "port":
        return f"port {braced(reference[1])}"
    return f"{kind} {braced(reference[1])} {braced(reference[2])}"


PRELUDE = r"""set eco_block [ord::get_db_block]
set eco_added {}
set eco_touched {}
set eco_released {}
set eco_by_name {}
set eco_by_register {}
foreach inst [$eco_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set eco_by_name $name $inst
    set cut [string first {$_} $name]
    if {$cut > 0} {
        dict set eco_by_register [string range $name 0 [expr {$cut - 1}]] $inst
    }
}
set eco_by_port {}
foreach bterm [$eco_block getBTerms] {
    dict set eco_by_port [string map {\\ {}} [$bterm getName]] $bterm
}

proc eco_find {kind name} {
    set index [dict get {register eco_by_register instance eco_by_name} $kind]
    if {![dict exists [set ::$index] $name]} {
        error "eco: the database has no $kind $name"
    }
    return [dict get [set ::$index] $name]
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc eco_net {kind name {pin {}}} {
    switch $kind {
        net {
            set net [$::eco_block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::eco_block $name]
            }
        }
        port {
            if {![dict exists $::eco_by_port $name]} {
                error "eco: the database has no port $name"
            }
            set net [[dict get $::eco_by_port $name] getNet]
        }
        default {
            set inst [eco_find $kind $name]
            set iterm [eco_iterm $inst $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::eco_block "[string map {\\ {}} [$inst getName]]_$pin"]
                $iterm connect $net
            }
        }
    }
    lappend ::eco_touched [$net getName]
    return $net
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$::eco_block findInst $name] ne "NULL"} {
        error "eco: an instance $name exists already"
    }
    odb::dbInst_create $::eco_block $cell $name
    lappend ::eco_added $name
}

proc eco_pin {name pin args} {
    [eco_iterm [$::eco_block findInst $name] $pin] connect [eco_net {*}$args]
}

proc eco_data {register pin args} {
    set iterm [eco_iterm [eco_find register $register] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_released [$old getName]
        lappend ::eco_touched [$old getName]
        $iterm disconnect
    }
    $iterm connect [eco_net {*}$args]
}
"""


def source_text(source):
    kind, inverted = source[0], source[-1]
    if kind == "gate":
        inputs = ", ".join(source_text(item) for item in source[2]) if len(source) == 4 else "..."
        text = f"{source[1]}({inputs})"
    elif kind == "constant":
        return f"constant {source[1]}"
    else:
        text = " ".join(str(item) for item in source[:-1])
    return f"inverted {text}" if inverted else text


def check_controls(patched, start, rtl):
    new = patched.register(rtl)
    old = start.register(rtl)
    for pin in CONTROL_PINS:
        new_bit = patched.instances[new][1].get(pin)
        old_bit = start.instances[old][1].get(pin)
        if new_bit is None and old_bit is None:
            continue
        new_source = patched.describe(new_bit)
        old_source = start.describe(old_bit)
        if new_source != old_source:
            raise NetlistError(f"{rtl}: {pin} is driven by {source_text(new_source)} in {patched.path} "
                               f"but by {source_text(old_source)} in {start.path}")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--output", required=True)
    parser.add_argument("registers", nargs="+")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    patched = Netlist(arguments.netlist, masters)
    start = Netlist(arguments.start_netlist, masters, patched.module.name)

    # control pins first, so that a mismatch stops before any edit is written
    for rtl in arguments.registers:
        check_controls(patched, start, rtl)

    cones = Cones(patched, arguments.prefix)
    data = []
    for rtl in arguments.registers:
        instance = patched.register(rtl)
        bit = patched.instances[instance][1].get("D")
        if bit is None:
            raise NetlistError(f"{rtl}: no D pin in {arguments.netlist}")
        data.append((rtl, cones.net(bit)))

    lines = [PRELUDE]
    lines.append("# cells")
    lines += [f"eco_cell {cell} {master}" for cell, master, _ in cones.order]
    lines.append("")
    lines.append("# connections")
    for cell, _, connections in cones.order:
        lines += [f"eco_pin {cell} {pin} {tcl_net(net)}" for pin, net in connections]
    lines.append("")
    lines.append("# changed registers")
    lines += [f"eco_data {braced(rtl)} D {tcl_net(net)}" for rtl, net in data]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(arguments.registers)} registers, {len(cones.order)} cells, "
          f"{len(cones.nets)} nets, {len(cones.leaves)} leaves")
    for rtl, _ in data:
        print(f"eco_cones: {rtl} clock and reset match")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
