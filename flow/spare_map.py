#!/usr/bin/env python3
# ============================================================================
# spare_map.py: gate-level patch rebuilt from spare cell kinds
# ============================================================================

import argparse
import ast
import itertools
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty  # noqa: E402


# ============================================================================
# Patch from the patch finder
# ============================================================================

def tcl_lists(text):
    """The brace lists of the patch file, as nested Python lists."""
    tokens = re.findall(r"\{|\}|[^\s{}]+", text)
    stack = [[]]
    for token in tokens:
        if token == "{":
            stack.append([])
        elif token == "}":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    return stack[0]


def flatten_word(item):
    return item[0] if isinstance(item, list) and len(item) == 1 and isinstance(item[0], str) else item


def read_patch(path):
    text = open(path).read()
    sections = {}
    for name in ("eco_cells", "eco_inputs", "eco_endpoints", "eco_dead_gates"):
        found = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not found:
            raise SystemExit(f"spare_map: {path} has no {name}")
        sections[name] = tcl_lists(found.group(1))
    cells = {}
    for name, master, kind in sections["eco_cells"]:
        cells[flatten_word(name)] = (master, kind)
    inputs = {}
    for name, pin, source in sections["eco_inputs"]:
        inputs.setdefault(flatten_word(name), {})[pin] = [flatten_word(part) for part in source]
    endpoints = [(flatten_word(name), pin, [flatten_word(part) for part in source])
                 for name, pin, source in sections["eco_endpoints"]]
    dead = [flatten_word(name) for name in sections["eco_dead_gates"]]
    return cells, inputs, endpoints, dead


# ============================================================================
# Functions as trees
# ============================================================================

def parse_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return simplify(ast.parse(expression.strip(), mode="eval").body)


def simplify(node):
    """Nested tuples: ('var', name), ('not', x), ('and', [..]), ('or', [..]),
    ('xor', a, b)."""
    if isinstance(node, ast.Name):
        return ("var", node.id)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        inner = simplify(node.operand)
        if inner[0] == "not":
            return inner[1]
        return ("not", inner)
    if isinstance(node, ast.BinOp):
        left = simplify(node.left)
        right = simplify(node.right)
        if isinstance(node.op, ast.BitXor):
            return ("xor", left, right)
        kind = "and" if isinstance(node.op, ast.BitAnd) else "or"
        if not isinstance(node.op, (ast.BitAnd, ast.BitOr)):
            raise SystemExit(f"spare_map: operator {node.op} in a cell function")
        terms = []
        for side in (left, right):
            terms.extend(side[1] if side[0] == kind else [side])
        return (kind, terms)
    raise SystemExit(f"spare_map: cannot read {ast.dump(node)}")


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "and":
        return int(all(evaluate(term, values) for term in node[1]))
    if kind == "or":
        return int(any(evaluate(term, values) for term in node[1]))
    return evaluate(node[1], values) ^ evaluate(node[2], values)


# ============================================================================
# Mapping onto the spare kinds
# ============================================================================

def spare_kinds(settings, functions, directions):
    """Labels of the set's gates with their master, inputs, output and
    function; the two inverters of a set are one kind."""
    text = open(settings).read()
    found = re.search(r"set set_cells \{(.*?)\}", text, re.S)
    if not found:
        raise SystemExit(f"spare_map: {settings} has no set_cells")
    words = found.group(1).split()
    kinds = {}
    for label, master in zip(words[0::2], words[1::2]):
        label = re.sub(r"_[ab]$", "", label)
        outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
        inputs = [pin for pin, direction in directions[master].items() if direction == "input"]
        if len(outputs) != 1:
            raise SystemExit(f"spare_map: {master} has {len(outputs)} outputs")
        kinds[label] = (master, inputs, outputs[0], parse_function(functions[master][outputs[0]]))
    return kinds


def genlib_expression(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "not":
        return "!(" + genlib_expression(node[1]) + ")"
    if kind in ("and", "or"):
        joiner = "*" if kind == "and" else "+"
        return "(" + joiner.join(genlib_expression(term) for term in node[1]) + ")"
    left, right = genlib_expression(node[1]), genlib_expression(node[2])
    return f"(({left}*!{right})+(!{left}*{right}))"


def write_genlib(kinds, path):
    # Every gate costs one spare, so the mapper counts gates
    with open(path, "w") as handle:
        for label, (master, inputs, output, function) in kinds.items():
            handle.write(f"GATE {label} 1 {output}={genlib_expression(function)};\n")
            handle.write("PIN * UNKNOWN 1 999 1 0 1 0\n")
        handle.write("GATE zero 0 Y=CONST0;\n")
        handle.write("GATE one 0 Y=CONST1;\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    directions, functions, sequential = read_liberty(arguments.liberty)
    kinds = spare_kinds(arguments.settings, functions, directions)
    found = re.search(r"^set spare_fanout\s+(\d+)", open(arguments.settings).read(), re.M)
    if not found:
        raise SystemExit(f"spare_map: {arguments.settings} sets no spare_fanout")
    fanout = int(found.group(1))
    cells, inputs, endpoints, dead = read_patch(arguments.patch)

    # New registers take spare flops, so their outputs are inputs of the
    # logic network and their data inputs are outputs of it
    registers = sorted(name for name, (master, kind) in cells.items() if kind == "register")
    for register in registers:
        master = cells[register][0]
        outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
        if outputs != ["QN"] or "D" not in inputs.get(register, {}):
            raise SystemExit(f"spare_map: register {register} ({master}) is not a flop with D and QN alone")

    # The patch as a logic network: its sources are the inputs, the
    # endpoints' drivers the outputs
    sources = {}
    def signal(source):
        source = tuple(source)
        if source[0] == "new" and source[1] not in registers:
            return "c_" + source[1]
        if source not in sources:
            sources[source] = f"x{len(sources)}"
        return sources[source]

    lines = []
    for name, (master, kind) in sorted(cells.items()):
        if kind == "register":
            continue
        pins = [pin for pin, direction in directions[master].items() if direction == "output"]
        if len(pins) != 1:
            raise SystemExit(f"spare_map: {name} ({master}) has {len(pins)} outputs")
        text = functions[master][pins[0]].strip()
        pin_names = [pin for pin in directions[master] if directions[master][pin] == "input"]
        if text in ("0", "1"):
            lines.append(f".names c_{name}\n" + ("1\n" if text == "1" else ""))
            continue
        tree = parse_function(text)
        used = sorted(pin for pin in pin_names if re.search(r"\b%s\b" % pin, text))
        rows = []
        for bits in itertools.product((0, 1), repeat=len(used)):
            if evaluate(tree, dict(zip(used, bits))):
                rows.append("".join(map(str, bits)) + " 1")
        names = " ".join(signal(inputs[name][pin]) for pin in used)
        lines.append(f".names {names} c_{name}\n" + "".join(row + "\n" for row in rows))

    mapped_endpoints = []
    outputs = []
    for instance, pin, source in endpoints:
        if source[0] == "new":
            outputs.append("c_" + source[1])
        mapped_endpoints.append((instance, pin, tuple(source)))
    register_data = {}
    for register in registers:
        source = tuple(inputs[register]["D"])
        if source[0] == "new" and source[1] not in registers:
            outputs.append("c_" + source[1])
            register_data[register] = "c_" + source[1]
        else:
            register_data[register] = source
    outputs = sorted(set(outputs))

    folder = tempfile.mkdtemp(prefix="spare_map_")
    with open(f"{folder}/patch.blif", "w") as handle:
        handle.write(".model patch\n")
        handle.write(".inputs " + " ".join(sorted(sources.values(), key=lambda name: int(name[1:]))) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("".join(lines))
        handle.write(".end\n")
    write_genlib(kinds, f"{folder}/spare.genlib")

    # Mapped for the fewest spares, then proved equal to the patch
    script = (f"read_genlib {folder}/spare.genlib; read_blif {folder}/patch.blif; strash; "
              f"dch -f; map; write_blif {folder}/mapped.blif; cec {folder}/patch.blif {folder}/mapped.blif")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode != 0 or "Networks are equivalent" not in log:
        raise SystemExit(f"spare_map: the mapped patch is not proved equal to the patch ({folder})\n{log[-2000:]}")

    # Mapped gates
    gates = []
    gate_inputs = {}
    driver = {}
    aliases = {}
    text = open(f"{folder}/mapped.blif").read().replace("\\\n", " ")
    blocks = re.split(r"\n(?=\.)", text)
    count = 0
    for block in blocks:
        words = block.split()
        if not words:
            continue
        if words[0] == ".gate":
            label = words[1]
            connections = dict(word.split("=", 1) for word in words[2:])
            if label in ("zero", "one"):
                aliases[connections["Y"]] = ("const", "0" if label == "zero" else "1")
                continue
            master, pins, output, function = kinds[label]
            name = f"{arguments.prefix}_{count}"
            count += 1
            gates.append((name, label))
            gate_inputs[name] = {pin: connections[pin] for pin in pins}
            driver[connections[output]] = ("new", name, output)
        elif words[0] == ".names":
            # A wire from one signal to another, or a constant
            body = block.split("\n")
            names = body[0].split()[1:]
            rows = [row.strip() for row in body[1:] if row.strip()]
            if len(names) == 2 and rows == ["1 1"]:
                aliases[names[1]] = names[0]
            elif len(names) == 1:
                aliases[names[0]] = ("const", "1" if rows == ["1"] else "0")
            else:
                raise SystemExit(f"spare_map: unmapped logic in {folder}/mapped.blif: {body[0]}")

    # A spare gate is small, so one that drives many pins across the core is
    # slow: a gate with more loads than the limit is cloned, and each copy
    # takes a share of the loads
    loads = {}
    for name, label in gates:
        for pin, net in gate_inputs[name].items():
            loads.setdefault(net, []).append((name, pin))
    for index, (instance, pin, source) in enumerate(mapped_endpoints):
        if source[0] == "new" and source[1] not in registers:
            loads.setdefault("c_" + source[1], []).append(("<endpoint>", index))
    endpoint_nets = {}
    for net, readers in list(loads.items()):
        while net in aliases and not isinstance(aliases[net], tuple):
            net = aliases[net]
        if net not in driver or len(readers) <= fanout:
            continue
        original = driver[net][1]
        label = dict(gates)[original]
        output = kinds[label][2]
        for share in range(1, (len(readers) + fanout - 1) // fanout):
            clone = f"{arguments.prefix}_{count}"
            count += 1
            gates.append((clone, label))
            gate_inputs[clone] = dict(gate_inputs[original])
            clone_net = f"clone_{clone}"
            driver[clone_net] = ("new", clone, output)
            for reader, pin in readers[share * fanout:(share + 1) * fanout]:
                if reader == "<endpoint>":
                    endpoint_nets[pin] = clone_net
                else:
                    gate_inputs[reader][pin] = clone_net

    inverse = {name: source for source, name in sources.items()}
    def resolve(net):
        seen = 0
        while True:
            if isinstance(net, tuple):
                return net
            if net in driver:
                return driver[net]
            if net in inverse:
                return inverse[net]
            if net in aliases:
                net = aliases[net]
                seen += 1
                if seen > 100:
                    raise SystemExit(f"spare_map: alias loop at {net}")
                continue
            raise SystemExit(f"spare_map: net {net} of the mapped patch has no driver")

    def tcl(source):
        return "{" + " ".join("{" + str(part) + "}" for part in source) + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/spare_map.py from the gate-level patch; not edited by hand\n\n")
        handle.write("set spare_gates {\n")
        for name, label in gates:
            handle.write(f"    {{{{{name}}} {label} {kinds[label][0]}}}\n")
        handle.write("}\n\nset spare_inputs {\n")
        for name, label in gates:
            for pin, net in gate_inputs[name].items():
                handle.write(f"    {{{{{name}}} {pin} {tcl(resolve(net))}}}\n")
        handle.write("}\n\nset spare_endpoints {\n")
        for index, (instance, pin, source) in enumerate(mapped_endpoints):
            if index in endpoint_nets:
                target = resolve(endpoint_nets[index])
            else:
                target = resolve("c_" + source[1]) if source[0] == "new" and source[1] not in registers else source
            handle.write(f"    {{{{{instance}}} {pin} {tcl(target)}}}\n")
        if registers:
            handle.write("}\n\nset spare_registers {\n")
            for register in registers:
                data = register_data[register]
                handle.write(f"    {{{{{register}}} {tcl(resolve(data) if isinstance(data, str) else data)}}}\n")
        handle.write("}\n\nset spare_idle_gates {\n")
        for instance in dead:
            handle.write(f"    {{{instance}}}\n")
        handle.write("}\n")

    used = Counter(label for _, label in gates)
    summary = ", ".join(f"{count} {label}" for label, count in sorted(used.items()))
    with open(arguments.report, "w") as handle:
        handle.write(f"patch cells {len(cells)}, sources {len(sources)}, endpoints {len(endpoints)}\n")
        handle.write(f"spare gates {len(gates)} ({summary}), proved equal to the patch by ABC's cec\n")
        if registers:
            handle.write(f"registers on spare flops {len(registers)}\n")
            for register in registers:
                handle.write(f"  {register}\n")
        handle.write(f"gates left idle {len(dead)}\n")
        for instance in dead:
            handle.write(f"  {instance}\n")
    print(f"spare_map: {len(cells)} patch cells rebuilt from {len(gates)} spare gates ({summary})")


if __name__ == "__main__":
    main()
