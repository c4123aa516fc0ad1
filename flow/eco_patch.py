#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: gate-level patch between two synthesized netlists
# ============================================================================
"""Usage: eco_patch.py --old OLD.v --new NEW.v --prefix P --tcl OUT.tcl
                       --report OUT.txt [--ignore PORT...] LIBERTY...

OLD is the netlist of the released layout and NEW the patched RTL's netlist
from the same synthesis script, so every register keeps its name. A register
input (or an output port) whose function of the registers and ports differs
is a changed endpoint. Its new fan-in is copied from the new netlist back to
nets whose function the layout already has, proved over every assignment of
their leaves, and the layout's cells that then drive nothing are the dead
gates. Timing repair restructured some logic of the layout, so its own nets,
not synthesis's, are the ones matched.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

sys.setrecursionlimit(1000000)


# ============================================================================
# Liberty: pin directions and sequential cells
# ============================================================================

def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", line):
                    sequential.add(cell)
    return directions, functions, sequential


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bdh][0-9a-fA-F]+|[(){},.;:\[\]]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}          # name -> direction
        self.cells = {}          # instance -> (master, {pin: [nets]})
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        self._parse(tokens)

    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        buses = {}
        while position < count:
            token = tokens[position]
            if token in ("module",):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = None
                if tokens[position].startswith("["):
                    high, low = map(int, tokens[position][1:-1].split(":"))
                    width = (high, low)
                    position += 1
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(unescape(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if width:
                        buses[name] = width
                    if kind in ("input", "output", "inout"):
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                        else:
                            self.ports[name] = kind
                continue
            if token == "endmodule":
                position += 1
                continue
            if token == "assign":
                raise SystemExit("eco_patch: assign statements are not expected")
            master = token
            instance = unescape(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise SystemExit(f"eco_patch: cannot read instance near {master} {instance}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"eco_patch: cannot read pins of {instance}")
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[position]
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token == ")" and depth == 0:
                        break
                    elif token != ",":
                        nets.append(self._net(token, buses))
                    position += 1
                position += 1
                pins[pin] = nets
            position += 2
            self.cells[instance] = (master, pins)

    @staticmethod
    def _net(token, buses):
        if re.match(r"\d+'", token):
            return "1'b" + token[-1]
        name = unescape(token)
        if name in buses:
            raise SystemExit(f"eco_patch: whole bus {name} on a pin is not expected")
        return name


# ============================================================================
# Function of every net, as a signature over random leaf values
# ============================================================================

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    return compile(expression.strip(), text, "eval")


# Densities of ones: near 0 and 1 a wide compare of two words is often
# true, in the middle most terms are
DENSITIES = [0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98, 0.5]


def leaf_value(name):
    """Random bits of a leaf, the same in both netlists. The first blocks
    share a density across leaves, the later ones draw it for each leaf."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for block in range(PATTERNS // 256):
        if block < len(DENSITIES):
            density = DENSITIES[block]
        else:
            density = generator.choice(DENSITIES)
        bits = 0
        for bit in range(256):
            if generator.random() < density:
                bits |= 1 << bit
        value |= bits << (256 * block)
    return value


class Structure:
    def __init__(self, netlist, directions, functions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.compiled = {}
        self.driver = {}         # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.driver[name] = ("<port>", name)
            else:
                self.loads[name].append(("<port>", name))
        for instance, (master, pins) in netlist.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master}")
            for pin, nets in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: no pin {master}/{pin}")
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.driver[net] = (instance, key)
                    else:
                        self.loads[net].append((instance, key))
        self.memo = {}

    def combinational(self, instance):
        return self.netlist.cells[instance][0] not in self.sequential

    def inputs(self, instance):
        master, pins = self.netlist.cells[instance]
        result = []
        for pin in sorted(pins):
            if self.directions[master][pin] != "output":
                nets = pins[pin]
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    result.append((key, net))
        return result

    def leaf(self, net):
        source = self.driver.get(net)
        if net.startswith("1'b"):
            return f"const {net}"
        if source is None:
            return f"undriven {net}"
        instance, pin = source
        if instance == "<port>":
            return f"port {pin}"
        if not self.combinational(instance):
            return f"register {instance} {pin}"
        return None

    def signature(self, net):
        """Values of a net over the random patterns."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "const 1'b0" or leaf.startswith("undriven"):
                    self.memo[current] = 0
                elif leaf == "const 1'b1":
                    self.memo[current] = MASK
                else:
                    self.memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            pending = [input_net for _, input_net in self.inputs(instance) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[instance][0]
            key = (master, pin)
            if key not in self.compiled:
                text = self.functions.get(master, {}).get(pin)
                if text is None:
                    raise SystemExit(f"eco_patch: no function for {master}/{pin}")
                self.compiled[key] = compile_function(text)
            values = {input_pin: self.memo[input_net] for input_pin, input_net in self.inputs(instance)}
            self.memo[current] = eval(self.compiled[key], {"MASK": MASK}, {"values": values}) & MASK
            stack.pop()
        return self.memo[net]

    def depth(self, net):
        """Cells between a net and the registers and ports behind it."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if self.leaf(current) is not None:
                self.depths[current] = 0
                stack.pop()
                continue
            instance, _ = self.driver[current]
            inputs = [input_net for _, input_net in self.inputs(instance)]
            pending = [input_net for input_net in inputs if input_net not in self.depths]
            if pending:
                stack.extend(pending)
                continue
            self.depths[current] = 1 + max((self.depths[input_net] for input_net in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def support(self, net, limit):
        """Leaves of a net's cone, or None past limit leaves."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if not leaf.startswith("const") and not leaf.startswith("undriven"):
                    leaves.add(leaf)
                    if len(leaves) > limit:
                        return None
                continue
            instance, _ = self.driver[current]
            stack.extend(input_net for _, input_net in self.inputs(instance))
        return leaves

    def truth_table(self, net, tables, full):
        """Values of a net for every assignment of its leaves."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "const 1'b1":
                    memo[current] = full
                elif leaf.startswith("const") or leaf.startswith("undriven"):
                    memo[current] = 0
                else:
                    memo[current] = tables[leaf]
                stack.pop()
                continue
            instance, pin = self.driver[current]
            pending = [input_net for _, input_net in self.inputs(instance) if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[instance][0]
            values = {input_pin: memo[input_net] for input_pin, input_net in self.inputs(instance)}
            memo[current] = eval(self.compiled[(master, pin)], {"MASK": full}, {"values": values}) & full
            stack.pop()
        return memo[net]

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports."""
        result = {}
        for instance in self.netlist.cells:
            if self.combinational(instance):
                continue
            for key, net in self.inputs(instance):
                result[(instance, key)] = net
        for name, kind in self.netlist.ports.items():
            if kind == "output":
                result[("<port>", name)] = name
        return result


# ============================================================================
# Patch
# ============================================================================

# A net is matched by its signature only if enough patterns set it both
# ways; a rare term (a wide compare) is copied instead of matched, because
# its signature cannot tell it from others.
LEAST_ONES = PATTERNS // 64


def informative(value):
    ones = bin(value).count("1")
    return LEAST_ONES <= ones <= PATTERNS - LEAST_ONES


# Largest cone support that is proved by a full truth table; wider cones
# go to ABC's equivalence check, up to WIDEST_CONE leaves
PROVE_LEAVES = 22
WIDEST_CONE = 400


def write_blif(structure, net, leaves, path):
    """One net's cone as a BLIF model over the given leaves."""
    names = {}
    lines = [".model cone", ".inputs " + " ".join(f"l{index}" for index in range(len(leaves))), ".outputs out"]
    leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
    stack = [net]
    while stack:
        current = stack.pop()
        if current in names:
            continue
        leaf = structure.leaf(current)
        if leaf is not None:
            if leaf in leaf_index:
                names[current] = f"l{leaf_index[leaf]}"
            else:
                names[current] = f"c{len(names)}"
                lines.append(f".names {names[current]}")
                if leaf == "const 1'b1":
                    lines.append("1")
            continue
        names[current] = f"n{len(names)}"
        instance, pin = structure.driver[current]
        master = structure.netlist.cells[instance][0]
        inputs = structure.inputs(instance)
        stack.extend(input_net for _, input_net in inputs)
        lines.append(("gate", current, master, pin, inputs))
    text = []
    for line in lines:
        if isinstance(line, str):
            text.append(line)
            continue
        _, current, master, pin, inputs = line
        count = len(inputs)
        size = 1 << count
        full = (1 << size) - 1
        values = {}
        for index, (input_pin, _) in enumerate(inputs):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            values[input_pin] = pattern * (full // ((1 << (2 * period)) - 1))
        table = eval(structure.compiled[(master, pin)], {"MASK": full}, {"values": values}) & full
        text.append(".names " + " ".join(names[input_net] for _, input_net in inputs) + " " + names[current])
        for row in range(size):
            if (table >> row) & 1:
                text.append("".join(str((row >> index) & 1) for index in range(count)) + " 1")
    text.append(f".names {names[net]} out")
    text.append("1 1")
    text.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def same_by_abc(old, old_net, new, new_net, leaves):
    with tempfile.TemporaryDirectory() as folder:
        write_blif(old, old_net, leaves, f"{folder}/old.blif")
        write_blif(new, new_net, leaves, f"{folder}/new.blif")
        result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/old.blif {folder}/new.blif"],
                                capture_output=True, text=True, timeout=120)
    if "Networks are equivalent" in result.stdout:
        return True
    if "Value in Network1" in result.stdout or "are NOT EQUIVALENT" in result.stdout:
        return False
    raise SystemExit(f"eco_patch: ABC gave no verdict on {new_net}:\n{result.stdout}{result.stderr}")


def same_function(old, old_net, new, new_net):
    """True only if both nets compute the same function of their leaves,
    proved over every assignment; a cone too wide to prove is not matched."""
    old_leaves = old.support(old_net, WIDEST_CONE)
    new_leaves = new.support(new_net, WIDEST_CONE)
    if old_leaves is None or new_leaves is None:
        return False
    leaves = sorted(old_leaves | new_leaves)
    if len(leaves) > PROVE_LEAVES:
        return same_by_abc(old, old_net, new, new_net, leaves)
    size = 1 << len(leaves)
    full = (1 << size) - 1
    tables = {}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        tables[leaf] = pattern * (full // ((1 << (2 * period)) - 1))
    return old.truth_table(old_net, tables, full) == new.truth_table(new_net, tables, full)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan rewired")
    parser.add_argument("--spares", default=None, help="pattern of the old netlist's spare cells")
    parser.add_argument("--avoid", default=None, help="file of old nets that the patch must not read")
    parser.add_argument("--prove-new-readers", action="store_true",
                        help="prove every endpoint that reads a new register, whatever its signature")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    directions, functions, sequential = read_liberty(arguments.liberty)
    old = Structure(Netlist(arguments.old), directions, functions, sequential)
    new = Structure(Netlist(arguments.new), directions, functions, sequential)

    if set(old.netlist.ports) != set(new.netlist.ports):
        raise SystemExit("eco_patch: the ports differ")

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    removed_registers = sorted({instance for instance, _ in removed if instance not in new.netlist.cells
                                and not (arguments.spares and fnmatch.fnmatch(instance, arguments.spares))})
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed: {removed_registers[:5]}")

    new_registers = sorted({instance for instance, _ in new_endpoints
                            if instance != "<port>" and instance not in old.netlist.cells})

    # A new register behind a wide decode (a read multiplexer) is set by
    # too few random patterns for its readers to differ, so those are proved
    reached = set()
    frontier = [net for instance in new_registers for _, nets in new.netlist.cells[instance][1].items()
                for net in nets if new.driver.get(net, (None,))[0] == instance]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, _ in new.loads[net]:
            if instance != "<port>" and new.combinational(instance):
                master, pins = new.netlist.cells[instance]
                frontier.extend(output for pin, nets in pins.items() if new.directions[master][pin] == "output"
                                for output in nets)
    def reads_new_register(net):
        return net in reached
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        instance = endpoint[0]
        if instance in new_registers:
            continue
        if instance == "<port>" and any(fnmatch.fnmatch(endpoint[1], pattern) for pattern in arguments.ignore):
            continue
        if endpoint not in old_endpoints:
            raise SystemExit(f"eco_patch: new endpoint {endpoint} on an old cell")
        if new.signature(net) != old.signature(old_endpoints[endpoint]):
            changed.append(endpoint)
        elif arguments.prove_new_readers and reads_new_register(net) \
                and not same_function(old, old_endpoints[endpoint], new, net):
            changed.append(endpoint)

    # Old nets by function. A buffer tree carries one function on several
    # nets, so registers and ports come first, then the net fewest cells
    # behind a register, then the strongest driver
    def rank(net, driver):
        if driver[0] == "<port>" or not old.combinational(driver[0]):
            return (0, 0, 0)
        found = re.search(r"x(\d+)", old.netlist.cells[driver[0]][0])
        drive = int(found.group(1)) if found else 1
        return (1, old.depth(net), -drive)

    avoided = set()
    if arguments.avoid:
        avoided = {unescape(line.strip()).replace("\\", "") for line in open(arguments.avoid) if line.strip()}
    old_nets = {}
    for net, driver in old.driver.items():
        if (avoided and driver[0] != "<port>" and net.replace("\\", "") in avoided
                and old.combinational(driver[0])):
            continue
        value = old.signature(net)
        if not informative(value):
            continue
        key = rank(net, driver)
        if value not in old_nets or key < old_nets[value][0]:
            old_nets[value] = (key, net)

    # Copy each changed cone back to nets whose function the old netlist has
    added = {}                   # new instance -> master
    sources = {}                 # (new instance, pin) -> source
    unproved = []                # nets whose match failed or was too wide
    def source_of(net):
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: new net {net} has no driver")
        instance, pin = driver
        if instance == "<port>":
            return ("port", pin)
        if instance in new_registers:
            return ("new", instance, pin)
        if not new.combinational(instance):
            return ("pin", instance, pin)
        value = new.signature(net)
        if value in old_nets and same_function(old, old_nets[value][1], new, net):
            old_driver = old.driver[old_nets[value][1]]
            if old_driver[0] == "<port>":
                return ("port", old_driver[1])
            return ("pin", old_driver[0], old_driver[1])
        if value in old_nets:
            unproved.append(net)
        if instance not in added:
            added[instance] = new.netlist.cells[instance][0]
            for key, input_net in new.inputs(instance):
                sources[(instance, key)] = source_of(input_net)
        return ("new", instance, pin)

    endpoint_sources = {}
    for endpoint in changed:
        endpoint_sources[endpoint] = source_of(new_endpoints[endpoint])
    for register in new_registers:
        added[register] = new.netlist.cells[register][0]
        for key, input_net in new.inputs(register):
            sources[(register, key)] = source_of(input_net)

    # Dead gates of the old netlist: cells that no kept endpoint reads
    kept_nets = set()
    for endpoint, net in old_endpoints.items():
        if endpoint not in changed:
            kept_nets.add(net)
    for source in list(endpoint_sources.values()) + list(sources.values()):
        if source[0] == "pin" and source[1] in old.netlist.cells:
            master, pins = old.netlist.cells[source[1]]
            kept_nets.update(pins.get(source[2], []))
    live = set()
    stack = list(kept_nets)
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "<port>" or not old.combinational(driver[0]):
            continue
        if driver[0] in live:
            continue
        live.add(driver[0])
        stack.extend(input_net for _, input_net in old.inputs(driver[0]))
    dead = sorted(instance for instance in old.netlist.cells
                  if old.combinational(instance) and instance not in live
                  and not (arguments.spares and fnmatch.fnmatch(instance, arguments.spares)))

    # Tcl description for the layout script
    def tcl_source(source):
        return "{" + " ".join("{" + str(part) + "}" for part in source) + "}"

    prefix = arguments.prefix
    renamed = {instance: f"{prefix}{index}"
               for index, instance in enumerate(sorted(i for i in added if i not in new_registers))}
    for register in new_registers:
        renamed[register] = register

    def layout_source(source):
        if source[0] == "new":
            return ("new", renamed[source[1]], source[2])
        return source

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from the released and the patched\n")
        handle.write("# synthesized netlists; not edited by hand\n\n")
        handle.write("set eco_cells {\n")
        for instance in sorted(added, key=lambda name: renamed[name]):
            kind = "register" if instance in new_registers else "gate"
            handle.write(f"    {{{{{renamed[instance]}}} {added[instance]} {kind}}}\n")
        handle.write("}\n\nset eco_inputs {\n")
        for (instance, pin), source in sorted(sources.items(), key=lambda item: (renamed[item[0][0]], item[0][1])):
            handle.write(f"    {{{{{renamed[instance]}}} {pin} {tcl_source(layout_source(source))}}}\n")
        handle.write("}\n\nset eco_endpoints {\n")
        for (instance, pin), source in sorted(endpoint_sources.items()):
            handle.write(f"    {{{{{instance}}} {pin} {tcl_source(layout_source(source))}}}\n")
        handle.write("}\n\nset eco_dead_gates {\n")
        for instance in dead:
            handle.write(f"    {{{instance}}}\n")
        handle.write("}\n")

    kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for master in added.values())
    with open(arguments.report, "w") as handle:
        handle.write(f"old cells {len(old.netlist.cells)}, new cells {len(new.netlist.cells)}\n")
        handle.write(f"changed endpoints {len(changed)}\n")
        for endpoint in changed:
            handle.write(f"  {endpoint[0]} {endpoint[1]}\n")
        handle.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            handle.write(f"  {register} {added[register]}\n")
        handle.write(f"cells added {len(added)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})\n")
        for instance in sorted(added, key=lambda name: renamed[name]):
            handle.write(f"  {renamed[instance]} {added[instance]} (synthesis {instance})\n")
        handle.write(f"matches not proved, copied instead {len(unproved)}\n")
        handle.write(f"dead gates {len(dead)}\n")
        for instance in dead:
            handle.write(f"  {instance} {old.netlist.cells[instance][0]}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(added)} cells added, {len(dead)} dead gates")


if __name__ == "__main__":
    main()
