# Scan chain tracer for netlists

import argparse
import re
import sys
from collections import defaultdict

# cell kinds by master name
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
PLAIN = re.compile(r"^(BUF|HB|INV|CKINV)")


class NetlistError(Exception):
    pass


def progress(message):
    print(f"scan chains: {message}", flush=True)


# tokens of structural Verilog
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


def constant_bits(text):
    """Return the bits of a sized constant, most significant first."""
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if not width:
        width = "32"
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Return the bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesised()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += list(zip(left, right))
                    if self.take() == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def skip_parenthesised(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            value = self.take()
            if value == ";":
                return
            if value == "=":
                self.skip_statement()
                return

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesised()
        name = self.take()
        if self.peek()[1] == "[":
            self.range()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(text).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        progress(f"read {path}: {', '.join(found) or 'no module'}")
        modules.update(found)
    return modules


# cell models: pin directions and the gates of combinational cells
MODEL_WORD = re.compile(r"\[[^\]]*\]|[A-Za-z_][A-Za-z0-9_$]*|[;,()]")
GATE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.MULTILINE)
UDP = re.compile(r"^\s*altos_\w+\s*\(", re.MULTILINE)


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            body = match.group(2)
            pins = {}
            direction = None
            for word in MODEL_WORD.findall(re.sub(r"//[^\n]*", "", body)):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word[0] not in "[,(" and word not in ("reg", "wire", "logic", "signed"):
                    pins.setdefault(word, direction)

            # Treat a cell with a table primitive or behaviour as sequential.
            function = body.split("// Timing")[0].split("specify")[0]
            gates = None
            if "// Function" in body and not UDP.search(function) and "always" not in function:
                gates = [(op, [a.strip() for a in args.split(",")]) for op, args in GATE.findall(function)]
            models[match.group(1)] = {"pins": pins, "gates": gates}
    return models


def evaluate(gates, values):
    """Evaluate a cell's gates in three values (0, 1, None for unknown)."""
    values = dict(values)
    values["1'b1"] = 1
    values["1'b0"] = 0
    for _ in range(len(gates) + 1):
        changed = False
        for op, (out, *ins) in gates:
            inputs = [values.get(name) for name in ins]
            base = op.lstrip("n") if op not in ("not",) else op
            if op in ("xnor",):
                base = "xor"
            if base == "and":
                result = 0 if 0 in inputs else (1 if None not in inputs else None)
            elif base == "or":
                result = 1 if 1 in inputs else (0 if None not in inputs else None)
            elif base == "xor":
                result = None if None in inputs else sum(inputs) % 2
            elif base in ("buf", "not"):
                result = inputs[0]
            else:
                raise NetlistError(f"unknown gate {op}")
            if result is not None and op in ("nand", "nor", "xnor", "not"):
                result = 1 - result
            if values.get(out, "unset") != result:
                values[out] = result
                changed = True
        if not changed:
            return values
    raise NetlistError("a cell's gates do not settle")


# a module turned into nets, drivers, loads and the nets held constant in shift
class Graph:
    def __init__(self, module, modules, models, constants):
        self.module = module
        self.models = models
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        self.output_ports = {}
        aliases = {}

        # Merge the two sides of each assign into one net.
        def find(bit):
            while bit in aliases:
                bit = aliases[bit]
            return bit

        for left, right in module.assigns:
            left, right = find(left), find(right)
            if left != right:
                aliases[left] = right
        self.find = find

        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(find(bit), []).append(bit)

        for master, name, pins in module.instances:
            if master in modules:
                sub = modules[master]
                cell = {"master": master, "pins": {}, "module": True}
                for pin, bits in pins.items():
                    declared = sub.bits(pin)
                    if bits and len(declared) != len(bits):
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits for {len(declared)}")
                    for pin_bit, net in zip(declared, bits):
                        net = find(net)
                        cell["pins"][pin_bit] = net
                        if sub.direction.get(pin) == "output":
                            self.driver[net] = (name, pin_bit)
                        else:
                            self.loads[net].append((name, pin_bit))
                self.cells[name] = cell
                continue
            model = models.get(master)
            if model is None:
                raise NetlistError(f"no model for {master} ({name})")
            cell = {"master": master, "pins": {}, "module": False}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    # macro buses are never on a chain
                    continue
                net = find(bits[0])
                cell["pins"][pin] = net
                direction = model["pins"].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = cell

        self.constant = self.propagate(constants)

    def outputs(self, cell):
        pins = self.models[cell["master"]]["pins"]
        return [pin for pin, net in cell["pins"].items() if pins.get(pin) == "output"]

    def propagate(self, constants):
        """Nets held constant in shift: the given ports, ties and what they decide."""
        constant = {"1'b0": 0, "1'b1": 1}
        work = ["1'b0", "1'b1"]
        for port, value in constants.items():
            if port in self.module.direction:
                constant[self.find(port)] = value
                work.append(self.find(port))
        for name, cell in self.cells.items():
            model = None if cell["module"] else self.models[cell["master"]]
            if model and model["gates"] is not None and not [p for p, d in model["pins"].items() if d == "input"]:
                values = evaluate(model["gates"], {})
                for pin in self.outputs(cell):
                    if values.get(pin) is not None:
                        constant[cell["pins"][pin]] = values[pin]
                        work.append(cell["pins"][pin])
        while work:
            net = work.pop()
            for name, _ in self.loads.get(net, []):
                cell = self.cells[name]
                if cell["module"]:
                    continue
                model = self.models[cell["master"]]
                if model["gates"] is None:
                    continue
                values = evaluate(model["gates"], {pin: constant.get(net) for pin, net in cell["pins"].items()})
                for pin in self.outputs(cell):
                    out = cell["pins"][pin]
                    if values.get(pin) is not None and out not in constant:
                        constant[out] = values[pin]
                        work.append(out)
        return constant

    def passes(self, name, pin):
        """(output net, inversion) for each output that follows this input alone."""
        cell = self.cells[name]
        if cell["module"]:
            return []
        model = self.models[cell["master"]]
        if model["gates"] is None:
            return []
        values = {p: self.constant.get(net) for p, net in cell["pins"].items() if p != pin}
        low = evaluate(model["gates"], {**values, pin: 0})
        high = evaluate(model["gates"], {**values, pin: 1})
        found = []
        for out in self.outputs(cell):
            if low.get(out) is not None and high.get(out) is not None and low[out] != high[out]:
                found.append((cell["pins"][out], low[out]))
        return found


class Tracer:
    def __init__(self, modules, models, scan_in, scan_out, scan_enable, constants):
        self.modules = modules
        self.models = models
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.constants = constants
        self.graphs = {}
        self.memo = {}

    def graph(self, name):
        if name not in self.graphs:
            progress(f"building the net graph of {name}")
            graph = Graph(self.modules[name], self.modules, self.models, self.constants)
            progress(f"{name}: {len(graph.cells)} cells, {len(graph.constant)} nets constant in shift")
            self.graphs[name] = graph
        return self.graphs[name]

    def reach(self, graph, net):
        """Chain pins reached from a net: (kind, cell, pin, inversion, cells passed)."""
        found = []
        seen = {net}
        walk = [(net, 0, 0, False)]
        while walk:
            net, inversion, passed, muxed = walk.pop()
            for bit in graph.output_ports.get(net, []):
                if bit.startswith(self.scan_out + "["):
                    found.append(("port", bit, None, inversion, passed))
            for name, pin in graph.loads.get(net, []):
                cell = graph.cells[name]
                master = cell["master"]
                if cell["module"]:
                    if pin.startswith(self.scan_in + "["):
                        found.append(("module", name, pin, inversion, passed))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("scan flop", name, pin, inversion, passed))
                elif LATCH.match(master):
                    if pin == "D":
                        found.append(("latch", name, pin, inversion, passed))
                elif FLOP.match(master):
                    # only through a scan multiplexer
                    if pin == "D" and muxed:
                        found.append(("flop", name, pin, inversion, passed))
                else:
                    for out, flip in graph.passes(name, pin):
                        if out not in seen:
                            seen.add(out)
                            walk.append((out, inversion ^ flip, passed + 1, muxed or not PLAIN.match(master)))
        return found

    def trace(self, module_name, start_bit, stack=()):
        """Trace one chain inside a module from an input bit; return its record."""
        key = (module_name, start_bit)
        if key in self.memo:
            return self.memo[key]
        if module_name in stack:
            raise NetlistError(f"{module_name} instantiates itself")
        graph = self.graph(module_name)
        net = graph.find(start_bit)
        record = {"length": 0, "inversion": 0, "latches": 0, "passed": 0, "cells": [], "end": None}
        visited = set()
        where = f"{module_name} {start_bit}"
        while True:
            found = self.reach(graph, net)
            if not found:
                raise NetlistError(f"{where}: the chain ends at net {net} after {record['length']} flops ({self.last(record)})")
            if len(found) > 1:
                names = ", ".join(f"{kind} {cell}" + (f".{pin}" if pin else "") for kind, cell, pin, _, _ in found[:4])
                raise NetlistError(f"{where}: the chain forks at net {net} after {self.last(record)}: {names}")
            kind, name, pin, inversion, passed = found[0]
            record["inversion"] ^= inversion
            record["passed"] += passed
            if kind == "port":
                record["end"] = name
                break
            if name in visited:
                raise NetlistError(f"{where}: the chain loops at {name}")
            visited.add(name)
            cell = graph.cells[name]
            if kind == "module":
                inner_end_bit = pin.replace(self.scan_in, self.scan_out, 1)
                if graph.constant.get(cell["pins"].get(self.scan_enable)) != 1:
                    raise NetlistError(f"{name}.{self.scan_enable} is not held at 1 in shift")
                inner = self.trace(cell["master"], pin, stack + (module_name,))
                if inner["end"] != inner_end_bit:
                    raise NetlistError(f"{name}: {pin} leaves at {inner['end']}")
                for field in ("length", "latches", "passed"):
                    record[field] += inner[field]
                record["inversion"] ^= inner["inversion"]
                record["cells"] += [f"{name}/{inner_cell}" for inner_cell in inner["cells"]]
                net = cell["pins"].get(inner_end_bit)
            elif kind == "latch":
                record["latches"] += 1
                net = cell["pins"].get("Q")
            else:
                if kind == "scan flop" and graph.constant.get(cell["pins"].get("SE")) != 1:
                    raise NetlistError(f"{where}: {name}.SE is not held at 1 in shift")
                record["length"] += 1
                record["cells"].append(name)
                record["inversion"] ^= 1 if "QN" in cell["pins"] else 0
                net = cell["pins"].get("QN", cell["pins"].get("Q"))
            if net is None:
                raise NetlistError(f"{where}: {name} has no output on the chain")
        self.memo[key] = record
        return record

    @staticmethod
    def last(record):
        return f"last cell {record['cells'][-1]}" if record["cells"] else "no cell"

    def flops(self, module_name, prefix=""):
        """Return the scan flops, the other flops and the spare scan flops, whose
        clock is held by a tie, of a module and those below it."""
        graph = self.graph(module_name)
        scan, other, spare = [], [], []
        for name, cell in graph.cells.items():
            master = cell["master"]
            if cell["module"]:
                inner_scan, inner_other, inner_spare = self.flops(master, f"{prefix}{name}/")
                scan += inner_scan
                other += inner_other
                spare += inner_spare
            elif SCAN_FLOP.match(master) and graph.constant.get(cell["pins"].get("CLK")) is not None:
                spare.append(f"{prefix}{name}")
            elif SCAN_FLOP.match(master):
                scan.append(f"{prefix}{name}")
            elif FLOP.match(master):
                other.append(f"{prefix}{name}")
        return scan, other, spare


def read_chain_list(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise NetlistError(f"{path}:{number}: not a chain and a cell: {line.strip()}")
            chains[int(fields[0])].append(fields[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (repeat for partitions)")
    parser.add_argument("--models", action="append", default=[], help="cell and macro model file")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--chain-list", help="chain list to compare, chain and cell on each line")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=VALUE held in shift (the scan enable, the test mode)")
    parser.add_argument("--only", help="trace only chains FIRST-LAST (a partial run)")
    parser.add_argument("--output", required=True, help="chain, length and inversion, a line each")
    parser.add_argument("--cells", help="cells of each chain in shift order")
    options = parser.parse_args()

    constants = {}
    for item in options.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--constant {item}: give PORT=0 or PORT=1")
        constants[port] = int(value)

    try:
        models = read_models(options.models)
        progress(f"{len(models)} cell and macro models read")
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        tracer = Tracer(modules, models, options.scan_in, options.scan_out, options.scan_enable, constants)
        chains = range(options.chains)
        if options.only:
            first, _, last = options.only.partition("-")
            chains = range(int(first), int(last or first) + 1)
            progress(f"only chains {chains.start} to {chains.stop - 1}; the run is partial")
        records = []
        for chain in chains:
            start = f"{options.scan_in}[{chain}]"
            end = f"{options.scan_out}[{chain}]"
            record = tracer.trace(options.top, start)
            if record["end"] != end:
                raise NetlistError(f"chain {chain} from {start} leaves at {record['end']}")
            if record["length"] == 0:
                raise NetlistError(f"chain {chain} has no flop")
            progress(f"chain {chain}: {record['length']} flops, {'inverting' if record['inversion'] else 'not inverting'}, "
                     f"{record['latches']} lockup latches, {record['passed']} cells passed between them")
            record["chain"] = chain
            records.append(record)

        # every scan flop on exactly one chain
        on_chains = [cell for record in records for cell in record["cells"]]
        if len(set(on_chains)) != len(on_chains):
            raise NetlistError("a flop is on two chains")
        scan, other, spare = tracer.flops(options.top)
        on_set = set(on_chains)
        scan_missing = sorted(set(scan) - on_set)
        other_missing = sorted(set(other) - on_set)
        progress(f"{len(scan) + len(other)} flops in the netlist ({len(scan)} scan flops), {len(on_chains)} on the chains")
        if spare:
            progress(f"{len(spare)} spare scan flops with a tied clock left out, first {spare[0]}")
        spare_on_chains = sorted(set(spare) & on_set)
        if spare_on_chains:
            raise NetlistError(f"{len(spare_on_chains)} flops with a tied clock on the chains, first {spare_on_chains[0]}")
        if other_missing:
            progress(f"{len(other_missing)} flops without a scan input on no chain, first {other_missing[0]}")
        if scan_missing and not options.only:
            raise NetlistError(f"{len(scan_missing)} scan flops on no chain, first {scan_missing[0]}")

        # the chain list, if given, names the same cells in the same order
        if options.chain_list:
            listed = read_chain_list(options.chain_list)
            for record in records:
                chain = record["chain"]
                cells = listed.get(chain, [])
                if cells != record["cells"]:
                    index = next((i for i, (a, b) in enumerate(zip(cells, record["cells"])) if a != b),
                                 min(len(cells), len(record["cells"])))
                    listed_cell = cells[index] if index < len(cells) else "nothing"
                    found_cell = record["cells"][index] if index < len(record["cells"]) else "nothing"
                    raise NetlistError(f"chain {chain} differs from the chain list at position {index}: "
                                       f"list {listed_cell}, netlist {found_cell} "
                                       f"({len(cells)} listed, {len(record['cells'])} found)")
            extra = set(listed) - set(chains)
            if extra:
                raise NetlistError(f"chain list names chains {sorted(extra)}")
            progress(f"chain list {options.chain_list} matches the netlist")

        with open(options.output, "w") as handle:
            for record in records:
                handle.write(f"{record['chain']} {record['length']} {record['inversion']}\n")
        if options.cells:
            with open(options.cells, "w") as handle:
                for record in records:
                    for cell in record["cells"]:
                        handle.write(f"{record['chain']} {cell}\n")
        progress(f"wrote {options.output}")
    except (NetlistError, OSError) as error:
        print(f"scan chains: ERROR {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
