#!/usr/bin/env python3
# ============================================================================
# gate_enables.py: macro clock gates' enables against their macros' enables
# ============================================================================
import glob
import gzip
import os
import re
import sys

# Macro clock pins and the enable pin that gates each
MACRO_PORTS = {
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
BANK_MACRO = "fakeram_256x64"
TABLE_MACRO = "fakeregfile_64x64"
SCAN_ENABLE = "scan_en"
USAGE = "usage: gate_enables.py [--kit DIR] --banks N --tables N NETLIST"


class CheckError(Exception):
    pass


# ============================================================================
# Kit views
# ============================================================================

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def liberty_cells(paths):
    """Per cell: its buffer or inverter input, or its clock gate pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S).replace("\\\n", " ")
        groups = []
        statement_start = 0
        for mark in re.finditer(r"[{};]", text):
            statement = text[statement_start:mark.start()].strip()
            statement_start = mark.end()
            if mark.group() == "{":
                head = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)", statement)
                groups.append(head.groups() if head else (statement, ""))
                if head and head.group(1) == "cell":
                    cells[head.group(2)] = {"pins": {}, "gate": False}
            elif mark.group() == "}":
                if not groups:
                    raise CheckError(f"{path}: unbalanced braces")
                groups.pop()
            elif ":" in statement and len(groups) >= 2 and groups[1][0] == "cell":
                name, value = (part.strip().strip('"') for part in statement.split(":", 1))
                cell = cells[groups[1][1]]
                if len(groups) == 2 and name == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif len(groups) == 3 and groups[2][0] == "pin":
                    cell["pins"].setdefault(groups[2][1], {})[name] = value
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
        if cell["gate"]:
            roles = {}
            for pin, attributes in pins.items():
                for role in ("clock", "enable", "test", "out"):
                    if attributes.get(f"clock_gate_{role}_pin") == "true":
                        roles[role] = pin
            kinds[name] = ("gate", roles)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]].get("function", "").replace(" ", "").strip("()")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], outputs[0])
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                kinds[name] = ("inverter", inputs[0], outputs[0])
    return kinds


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\S")


def tokens_of(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = bin(number)[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Netlist:
    def __init__(self, path):
        self.tokens = tokens_of(path)
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.assigns = []
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: '{expected}' expected, '{token}' found near token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"netlist: number expected, '{token}' found")
        return int(token)

    def parse(self):
        self.take("module")
        self.top = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError("netlist: assignment of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.update(self.bits_of(name))
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                bits = self.expression()
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if not re.match(r"\\|[A-Za-z_]", token):
            raise CheckError(f"netlist: '{token}' is no net")
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits_of(token)

    def instance(self):
        cell = self.take()
        name = self.take()
        if not re.match(r"[A-Za-z_]", cell) or name in ("(", ";", "#"):
            raise CheckError(f"netlist: statement '{cell} {name}' is not understood")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, pins)


# ============================================================================
# Tracing
# ============================================================================

class Tracer:
    def __init__(self, netlist, directions, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise CheckError(f"cell {cell} of {name} has no LEF view")
            for pin, bits in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    for bit in bits:
                        self.drive(bit, (name, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("=", right))

    def drive(self, bit, source):
        if bit in self.drivers or bit in self.netlist.inputs:
            raise CheckError(f"net {bit} has more than one driver")
        self.drivers[bit] = source

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if bits is None or len(bits) != 1:
            raise CheckError(f"{instance}/{pin} is not connected to one net")
        return bits[0]

    # Two pins carry one enable when both trace back through buffers,
    # inverters and assignments to the same net with the same parity of
    # inversions. Any other cell or an input port ends the trace, so an
    # enable rebuilt by a copy of its logic counts as another enable.
    def root(self, net):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.drivers.get(net)
            if source is None:
                return net, inverted, None
            if source[0] == "=":
                net = source[1]
                continue
            instance, pin = source
            kind = self.kinds.get(self.netlist.instances[instance][0])
            if kind and kind[0] in ("buffer", "inverter") and pin == kind[2]:
                if kind[0] == "inverter":
                    inverted ^= 1
                net = self.pin_net(instance, kind[1])
                continue
            return net, inverted, source
        raise CheckError(f"buffer loop through net {net}")

    def describe(self, root):
        net, inverted, source = root
        text = f"{'inverted ' if inverted else ''}{net}"
        if source:
            return text + f" (driven by {source[0]}/{source[1]})"
        if net in self.netlist.inputs:
            return text + " (port)"
        return text if net.startswith("1'b") else text + " (undriven)"


# ============================================================================
# Check
# ============================================================================

def check(netlist, tracer, kinds):
    failures = []
    gates = {}
    macros = {BANK_MACRO: 0, TABLE_MACRO: 0}
    scan_root = (SCAN_ENABLE, 0, None)
    if SCAN_ENABLE not in netlist.inputs:
        failures.append(f"no input port {SCAN_ENABLE}")

    for name, (cell, pins) in sorted(netlist.instances.items()):
        if cell not in MACRO_PORTS:
            continue
        macros[cell] += 1
        for clock_pin, enable_pin in MACRO_PORTS[cell]:
            where = f"{name}/{clock_pin}"
            net, inverted, source = tracer.root(tracer.pin_net(name, clock_pin))
            kind = kinds.get(netlist.instances[source[0]][0]) if source else None
            if not kind or kind[0] != "gate" or source[1] != kind[1].get("out"):
                failures.append(f"{where}: clock from {tracer.describe((net, inverted, source))}, not from a clock gate")
                continue
            if inverted:
                failures.append(f"{where}: clock inverted after gate {source[0]}")
            gate = source[0]
            if gate in gates:
                failures.append(f"{where}: gate {gate} also clocks {'/'.join(gates[gate])}")
                continue
            gates[gate] = (name, clock_pin)

            enable = tracer.root(tracer.pin_net(gate, kind[1]["enable"]))
            macro_enable = tracer.root(tracer.pin_net(name, enable_pin))
            if enable[2] is None and enable[0] not in netlist.inputs:
                failures.append(f"{where}: gate {gate} enable is undriven or constant ({tracer.describe(enable)})")
            elif enable[:2] != macro_enable[:2]:
                failures.append(f"{where}: gate {gate} enable {tracer.describe(enable)}, "
                                f"macro {enable_pin} {tracer.describe(macro_enable)}")
            test = tracer.root(tracer.pin_net(gate, kind[1]["test"]))
            if test != scan_root:
                failures.append(f"{where}: gate {gate} test enable {tracer.describe(test)}, not {SCAN_ENABLE}")
    return failures, gates, macros


def main(arguments):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    expected = {}
    netlist_path = None
    while arguments:
        option = arguments.pop(0)
        if option in ("--kit", "--banks", "--tables") and arguments:
            value = arguments.pop(0)
            if option == "--kit":
                kit = value
            else:
                expected[option[2:]] = int(value)
        elif netlist_path is None and not option.startswith("-"):
            netlist_path = option
        else:
            raise CheckError(f"argument '{option}' not understood")
    if netlist_path is None or set(expected) != {"banks", "tables"}:
        raise CheckError(USAGE)

    lefs = sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_*.lef")) + \
        [f"{kit}/lef/{macro}.lef" for macro in MACRO_PORTS]
    libraries = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_*.lib*")) + \
        sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_*.lib"))
    if len(lefs) < 3 + len(MACRO_PORTS) or len(libraries) < 6:
        raise CheckError(f"kit views missing under {kit}")
    directions = lef_directions(lefs)
    kinds = liberty_cells(libraries)
    if not any(kind[0] == "gate" for kind in kinds.values()):
        raise CheckError("no clock gate cell in the kit's Liberty")

    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, directions, kinds)
    failures, gates, macros = check(netlist, tracer, kinds)

    bank_gates = sum(1 for macro, _ in gates.values() if netlist.instances[macro][0] == BANK_MACRO)
    table_gates = len(gates) - bank_gates
    expected_gates = expected["banks"] + 2 * expected["tables"]
    if macros[BANK_MACRO] != expected["banks"]:
        failures.append(f"{macros[BANK_MACRO]} bank macros, expected {expected['banks']}")
    if macros[TABLE_MACRO] != expected["tables"]:
        failures.append(f"{macros[TABLE_MACRO]} table macros, expected {expected['tables']}")
    if len(gates) != expected_gates:
        failures.append(f"{len(gates)} gates checked, expected {expected_gates}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"gate_enables: {verdict} {netlist_path}: {len(gates)} gates checked of {expected_gates} "
          f"({bank_gates} bank, {table_gates} table), {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"FAIL {error}")
        print("gate_enables: FAIL cannot check")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("gate_enables: FAIL cannot check")
        sys.exit(1)
