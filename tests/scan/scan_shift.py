#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Clock-to-output delay of the flop models, so that a flop behind a clock gate or a clock mux
# never samples a neighbour that has already taken the same edge.
CLOCK_TO_Q = "0.05"


class TraceError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.direction = {}      # port name -> input / output / inout
        self.width = {}          # port name -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin: [bit nets, lsb last]})
        self.aliases = []        # (lhs nets, rhs nets) of assign statements

    def port_bits(self, port):
        span = self.width[port]
        if span is None:
            return [port]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def net_reference():
        token = take()
        if token.startswith("\\"):
            return [token[1:]]
        if re.fullmatch(r"\d+'[bB][01]", token):
            return ["1'b" + token[-1]]
        if re.fullmatch(r"\d+'.*", token):
            raise SystemExit(f"{path}: constant {token} is not handled")
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return [token]

    def expression():
        if tokens[position] == "{":
            take("{")
            bits = []
            while True:
                bits += net_reference()
                if take() == "}":
                    return bits
        return net_reference()

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while tokens[position] != ")":
            name = take()
            module.ports.append(name[1:] if name.startswith("\\") else name)
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                names = []
                while True:
                    name = take()
                    names.append(name[1:] if name.startswith("\\") else name)
                    if take() == ";":
                        break
                if keyword != "wire":
                    for name in names:
                        module.direction[name] = keyword
                        module.width[name] = span
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.aliases.append((left, right))
            else:
                name = take()
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, pins))
        take("endmodule")
    return modules


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin -> direction
        self.functions = {}      # output pin -> Liberty function
        self.flops = []          # (state, inverse state, clocked_on, next_state, other attributes)
        self.unsupported = []


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?")


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    flop = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, argument))
            if len(stack) == 2 and kind == "ff":
                flop = {"vars": [part.strip() for part in argument.split(",")]}
                cell.flops.append(flop)
            elif len(stack) == 2 and kind in ("latch", "statetable", "bus", "bundle", "ff_bank", "latch_bank"):
                cell.unsupported.append(kind)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 2:
                kind, argument = stack[-1]
                key, value = attribute.group(1), attribute.group(2).strip()
                if kind == "pin" and key == "direction":
                    cell.pins[argument] = value
                elif kind == "pin" and key == "function":
                    cell.functions[argument] = value
                elif kind == "ff":
                    flop[key] = value
        for _ in range(line.count("{") - (1 if group else 0)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cell


def read_liberty(library_dir, wanted):
    cells = {}
    flavors = sorted({name.rsplit("_", 1)[1] for name in wanted})
    for flavor in flavors:
        if flavor not in FLAVORS:
            raise SystemExit(f"cell flavour {flavor} has no Liberty set")
        for family in FAMILIES:
            pattern = f"{library_dir}/asap7sc7p5t_{family}_{FLAVORS[flavor]}_SS_nldm_*.lib*"
            paths = glob.glob(pattern)
            if len(paths) != 1:
                raise SystemExit(f"expected one Liberty file for {pattern}, found {len(paths)}")
            opener = gzip.open if paths[0].endswith(".gz") else open
            with opener(paths[0], "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1))
                      for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
            for index, (start, name) in enumerate(starts):
                if name in wanted:
                    end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                    cells[name] = parse_cell(name, text[start:end])
    return cells


# Liberty Boolean functions into Verilog: ! and ' are NOT, * & and juxtaposition AND, + | OR, ^ XOR.
def to_verilog(function, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise SystemExit(f"function '{function}' has characters that are not handled")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = f"~{factor()}"
        elif token == "(":
            value = f"({disjunction()})"
            if peek() != ")":
                raise SystemExit(f"unbalanced function '{function}'")
            position += 1
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = token
        else:
            raise SystemExit(f"function '{function}' names '{token}', which is no pin or state")
        while peek() == "'":
            position += 1
            value = f"~{value}"
        return value

    def exclusive():
        nonlocal position
        value = factor()
        while peek() == "^":
            position += 1
            value = f"({value} ^ {factor()})"
        return value

    def conjunction():
        nonlocal position
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                position += 1
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while peek() in ("+", "|"):
            position += 1
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f"function '{function}' is not fully parsed")
    return result


def cell_model(cell):
    if cell.unsupported:
        raise SystemExit(f"{cell.name}: {', '.join(cell.unsupported)} groups are not modelled")
    pins = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"    {cell.pins[pin]} {pin};")
    names = set(pins)
    for flop in cell.flops:
        for key in flop:
            if key not in ("vars", "clocked_on", "next_state", "power_down_function"):
                raise SystemExit(f"{cell.name}: ff attribute {key} is not modelled")
        state = flop["vars"][0]
        clock = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", flop["clocked_on"])
        if not clock or clock.group(2) not in names:
            raise SystemExit(f"{cell.name}: clocked_on '{flop['clocked_on']}' is not modelled")
        edge = "negedge" if clock.group(1) else "posedge"
        lines.append(f"    reg {state};")
        lines.append(f"    always @({edge} {clock.group(2)})")
        lines.append(f"        {state} <= #({CLOCK_TO_Q}) {to_verilog(flop['next_state'], names)};")
        names.add(state)
        if len(flop["vars"]) > 1 and flop["vars"][1]:
            lines.append(f"    wire {flop['vars'][1]} = ~{state};")
            names.add(flop["vars"][1])
    for pin in pins:
        if cell.pins[pin] == "output":
            if pin not in cell.functions:
                raise SystemExit(f"{cell.name}: output {pin} has no function")
            lines.append(f"    assign {pin} = {to_verilog(cell.functions[pin], names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def hand_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+wire|\s+reg)?\s*(\[[^\]]*\])?\s*([^;)]*)",
                                           match.group(2)):
                for name in re.split(r"\s*,\s*", declaration.group(3).strip()):
                    if re.fullmatch(r"\w+", name):
                        ports[name] = declaration.group(1)
            directions[match.group(1)] = ports
    return directions


# TRACE
class Design:
    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.drivers = {}
        self.pin_tables = {}
        self.chains = {}

    def output_pins(self, cell):
        if cell in self.cells:
            return {pin for pin, direction in self.cells[cell].pins.items() if direction == "output"}
        if cell in self.models:
            return {pin for pin, direction in self.models[cell].items() if direction == "output"}
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.direction[port] == "output"}
        raise TraceError(f"cell {cell} has no model")

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        if module.aliases:
            raise TraceError(f"{name}: assign statements are not traced")
        drivers = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", bit, None)
        for cell, instance, pins in module.instances:
            if not any(pins.values()):
                continue
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                pin_bits = self.pin_bits(cell, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    if net in drivers:
                        raise TraceError(f"{name}: net {net} has two drivers")
                    drivers[net] = (cell, instance, pin_bit)
        self.drivers[name] = drivers
        return drivers

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            bits = self.modules[cell].port_bits(pin)
            if len(bits) != count:
                raise TraceError(f"{cell}.{pin} has {len(bits)} bits and {count} connections")
            return bits
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def instance_pins(self, module_name):
        table = {}
        for cell, instance, pins in self.modules[module_name].instances:
            table[instance] = (cell, pins)
        return table

    def connection(self, module_name, instance, pin_bit):
        cell, pins = self.instance_pins_cached(module_name)[instance]
        pin = pin_bit.split("[")[0]
        bits = pins.get(pin, [])
        if not bits:
            raise TraceError(f"{instance}.{pin} is open")
        pin_bits = self.pin_bits(cell, pin, len(bits))
        return bits[pin_bits.index(pin_bit)]

    def instance_pins_cached(self, module_name):
        if module_name not in self.pin_tables:
            self.pin_tables[module_name] = self.instance_pins(module_name)
        return self.pin_tables[module_name]

    def follow(self, cell):
        """Input pin and inversion of a one-input cell that passes its input on, else None."""
        if cell not in self.cells:
            return None
        library_cell = self.cells[cell]
        inputs = [pin for pin, direction in library_cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in library_cell.pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or library_cell.flops:
            return None
        function = re.sub(r"\s+", "", library_cell.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], 1
        return None

    def trace(self, module_name, out_bit):
        """Flops from scan input to out_bit (a port bit), their inversion, the scan input reached and
        the blocks passed (instance, scan output, flops inside)."""
        key = (module_name, out_bit)
        if key in self.chains:
            return self.chains[key]
        drivers = self.driver_map(module_name)
        flops = []
        blocks = []
        inversion = 0
        net = out_bit
        seen = set()
        while True:
            if net not in drivers:
                raise TraceError(f"{module_name}: net {net} has no driver")
            cell, instance, pin_bit = drivers[net]
            if cell == "port":
                break
            if instance in seen:
                raise TraceError(f"{module_name}: chain loops at {instance}")
            seen.add(instance)
            if cell == SCAN_FLOP and pin_bit == "QN":
                flops.append(instance)
                inversion ^= 1
                net = self.connection(module_name, instance, "SI")
                continue
            if cell in self.modules:
                inner_flops, inner_inversion, inner_input, _ = self.trace(cell, pin_bit)
                flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
                blocks.append((instance, pin_bit, len(inner_flops)))
                inversion ^= inner_inversion
                net = self.connection(module_name, instance, inner_input)
                continue
            passing = self.follow(cell)
            if passing is None:
                raise TraceError(f"{module_name}: {net} is driven by {cell} {instance}.{pin_bit}, "
                                 f"after {len(flops)} flops from the scan output")
            net = self.connection(module_name, instance, passing[0])
            inversion ^= passing[1]
        result = (list(reversed(flops)), inversion, net, list(reversed(blocks)))
        self.chains[key] = result
        return result

    def count_flops(self, module_name):
        total = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell == SCAN_FLOP:
                total += 1
            elif cell in self.modules:
                total += self.count_flops(cell)
        return total


# CHAIN TABLE
# A partition's chains are named in the table as "partition p", which is instance u_portP.
PARTITION = "u_port{}"


def read_table(path):
    """Chain count, flop count and lengths of each level in the Scan section's table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() == "Scan" and re.fullmatch(r"-{4,}", lines[index + 1].strip())]
    if len(starts) != 1:
        raise SystemExit(f"{path}: expected one Scan section, found {len(starts)}")
    rules = []
    for index in range(starts[0] + 2, len(lines)):
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if lines[index].strip() and re.fullmatch(r"[-=~^]{4,}", underline):
            break
        if re.fullmatch(r"=+( +=+)+\s*", lines[index]):
            rules.append(index)
            if len(rules) == 3:
                break
    if len(rules) != 3:
        raise SystemExit(f"{path}: no table in the Scan section")
    columns = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        edges = columns[1:] + [None]
        return [line[start:end].strip() for start, end in zip(columns, edges)]

    header = [""] * len(columns)
    for line in lines[rules[0] + 1:rules[1]]:
        header = [f"{name} {cell}".strip() for name, cell in zip(header, cells(line))]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        if line[:columns[1]].strip():
            rows.append(cells(line))
        elif rows:
            rows[-1] = [f"{name} {cell}".strip() for name, cell in zip(rows[-1], cells(line))]
    column = {}
    for name in ("Level", "Chains", "Lengths", "Flops on chains"):
        if name not in header:
            raise SystemExit(f"{path}: the Scan table has no column '{name}'")
        column[name] = header.index(name)

    table = {}
    for row in rows:
        level = row[column["Level"]]
        try:
            table[level] = {"chains": int(row[column["Chains"]]),
                            "flops": int(row[column["Flops on chains"]].replace(",", "")),
                            "lengths": row[column["Lengths"]]}
        except ValueError:
            raise SystemExit(f"{path}: the Scan table's row {level} has no count in Chains or Flops on chains")
    return table


def chain_ranges(text, count):
    """Chains and their entries: a length, or (p, k) for chain k of partition p."""
    entries = {}
    for item in re.split(r",\s+", text):
        match = re.fullmatch(r"(.+?):\s*(.+)", item.strip())
        if not match:
            raise SystemExit(f"length item '{item}' has no colon")
        chains, value = match.groups()
        if value == "partition p's chains":
            block = re.fullmatch(r"(\d+)p to \1p \+ (\d+)", chains)
            if not block:
                raise SystemExit(f"partition chains '{chains}' are not of the form Np to Np + M")
            size, last = int(block.group(1)), int(block.group(2))
            partition = 0
            while size * partition + last < count:
                for offset in range(last + 1):
                    entries.setdefault(size * partition + offset, []).append((partition, offset))
                partition += 1
            continue
        if not value.isdigit():
            raise SystemExit(f"length item '{item}' has no length")
        single = re.fullmatch(r"(\d+)", chains)
        pair = re.fullmatch(r"(\d+) and (\d+)", chains)
        span = re.fullmatch(r"(\d+) to (\d+)", chains)
        if single:
            numbers = [int(single.group(1))]
        elif pair:
            numbers = [int(pair.group(1)), int(pair.group(2))]
        elif span:
            numbers = list(range(int(span.group(1)), int(span.group(2)) + 1))
        else:
            raise SystemExit(f"length item '{item}' names no chains")
        for chain in numbers:
            entries.setdefault(chain, []).append(int(value))
    if sorted(entries) != list(range(count)) or any(len(entry) != 1 for entry in entries.values()):
        raise SystemExit(f"lengths '{text}' do not give each of chains 0 to {count - 1} exactly once")
    return {chain: entry[0] for chain, entry in entries.items()}


def table_chains(table, level, partition_level):
    """Each chain's expected length and the partition chain it is, or None for a level's own flops."""
    if level not in table:
        raise SystemExit(f"the Scan table has no row {level}")
    expected = {}
    for chain, entry in chain_ranges(table[level]["lengths"], table[level]["chains"]).items():
        if isinstance(entry, int):
            expected[chain] = (entry, None)
            continue
        partition, offset = entry
        if partition_level is None:
            raise SystemExit(f"{level} has no partition instance {PARTITION.format(partition)}")
        inner = table_chains(table, partition_level, None)
        if offset not in inner:
            raise SystemExit(f"the Scan table's {partition_level} has no chain {offset}")
        expected[chain] = (inner[offset][0], (PARTITION.format(partition), offset))
    return expected


def bit_index(bit):
    return int(re.fullmatch(r".*\[(\d+)\]", bit).group(1))


def describe(length, blocks):
    parts = [f"{instance} chain {bit_index(pin)}" for instance, pin, _ in blocks]
    own = length - sum(inner for _, _, inner in blocks)
    if own or not blocks:
        parts.append("own flops")
    return " and ".join(parts) + f" of {length}"


# OUTPUTS
def write_wrapper(path, top, shift_clock, chains):
    lines = ["module scan_dut (",
             "    input  wire scan_clk,",
             "    input  wire test_mode,",
             "    input  wire scan_en,",
             f"    input  wire [{chains - 1}:0] scan_in,",
             f"    output wire [{chains - 1}:0] scan_out",
             ");",
             "",
             f"    {top.name} u_dut ("]
    connections = []
    for port in top.ports:
        if port in ("test_mode", "scan_en", "scan_in", "scan_out"):
            value = port
        elif port == shift_clock:
            value = "scan_clk"
        elif top.direction[port] == "input":
            span = top.width[port]
            value = "1'b0" if span is None else f"{{{abs(span[0] - span[1]) + 1}{{1'b0}}}}"
        else:
            value = ""
        connections.append(f"        .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def trace_all(design, top, count):
    """Each chain's (flops, inversion, blocks), or the error that broke its trace."""
    chains = {}
    for index in range(count):
        try:
            flops, inversion, start, blocks = design.trace(top.name, f"scan_out[{index}]")
            if start != f"scan_in[{index}]":
                raise TraceError(f"scan_out[{index}] traces back to {start}, not to scan_in[{index}]")
            chains[index] = (flops, inversion, blocks)
        except TraceError as error:
            chains[index] = error
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--shift-clock", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--stitched", required=True, help="the level's netlist from its stitched database")
    parser.add_argument("--table", required=True, help="the document with the Scan section's chain table")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} is in none of the netlists")
    stitched_modules = dict(modules)
    stitched = read_netlist(arguments.stitched)
    if arguments.top not in stitched:
        raise SystemExit(f"module {arguments.top} is not in {arguments.stitched}")
    stitched_modules.update(stitched)
    models = hand_models(arguments.model)
    table = read_table(arguments.table)

    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules:
                used.setdefault(cell, 0)
                used[cell] += sum(1 for bits in pins.values() if bits)
    wanted = {cell for cell in used if cell not in models}
    stitched_cells = {cell for module in stitched.values() for cell, _, _ in module.instances
                      if cell not in modules and cell not in models}
    cells = read_liberty(arguments.liberty_dir,
                         {cell for cell in wanted | stitched_cells if cell.endswith(("_R", "_L", "_SL"))})

    # CELL MODELS
    # A cell with no Liberty view and no pin in the netlist (the tap cell) is physical only.
    os.makedirs(arguments.out, exist_ok=True)
    with open(f"{arguments.out}/cells.v", "w") as handle:
        for cell in sorted(wanted):
            if cell in cells:
                handle.write(cell_model(cells[cell]))
            elif used[cell] == 0:
                handle.write(f"module {cell} ();\nendmodule\n")
            else:
                raise SystemExit(f"cell {cell} has neither a Liberty view nor a model")
    print(f"models: {len(wanted)} cell types, {sorted(set(used) - wanted)} from hand models")

    # CHAINS
    top = modules[arguments.top]
    count = len(top.port_bits("scan_out"))
    if top.port_bits("scan_in") != [bit.replace("scan_out", "scan_in") for bit in top.port_bits("scan_out")]:
        raise SystemExit("scan_in and scan_out differ in range")
    design = Design(modules, cells, models)
    chains = trace_all(design, top, count)
    on_chains = {}
    lines = []
    for index, chain in chains.items():
        if isinstance(chain, TraceError):
            lines.append(f"chain {index} 0 0")
            print(f"trace: chain {index} broken: {chain}")
            continue
        flops, inversion, _ = chain
        duplicate = next((flop for flop in flops if flop in on_chains), None)
        if duplicate:
            chains[index] = TraceError(f"{duplicate} is on chains {on_chains[duplicate]} and {index}")
            lines.append(f"chain {index} 0 0")
            print(f"trace: chain {index} broken: {chains[index]}")
            continue
        for flop in flops:
            on_chains[flop] = index
        lines.append(f"chain {index} {len(flops)} {inversion}")
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"trace: chain {index} length {len(flops)} inversion {inversion} first {first} last {last}")
    flops = design.count_flops(top.name)
    print(f"trace: {len(on_chains)} of {flops} scan flops on chains")
    with open(f"{arguments.out}/chains.txt", "w") as handle:
        handle.write(f"flops {flops} {len(on_chains)}\n")
        handle.write("\n".join(lines) + "\n")

    # TABLE
    # A broken chain fails in the shift already and is not compared again.
    partitions = {cell for cell, instance, _ in top.instances if re.fullmatch(PARTITION.format(r"\d+"), instance)}
    if len(partitions) > 1:
        raise SystemExit(f"the partition instances are of several modules: {sorted(partitions)}")
    expected = table_chains(table, top.name, partitions.pop() if partitions else None)
    failures = 0
    if table[top.name]["chains"] != count:
        print(f"FAIL table {table[top.name]['chains']} chains, traced {count}")
        failures += 1
    if table[top.name]["flops"] != len(on_chains):
        print(f"FAIL table {table[top.name]['flops']} flops on chains, traced {len(on_chains)}")
        failures += 1
    for index, chain in chains.items():
        if isinstance(chain, TraceError) or index not in expected:
            continue
        length, block = expected[index]
        traced_flops, _, blocks = chain
        traced_blocks = [(instance, bit_index(pin)) for instance, pin, _ in blocks]
        own = len(traced_flops) - sum(inner for _, _, inner in blocks)
        wanted_blocks = [block] if block else []
        if traced_blocks != wanted_blocks or (block and own):
            position = f"{block[0]} chain {block[1]} of {length}" if block else f"own flops of {length}"
            print(f"chain {index} FAIL table position {position}, traced {describe(len(traced_flops), blocks)}")
            failures += 1
        elif len(traced_flops) != length:
            print(f"chain {index} FAIL table length {length}, traced {len(traced_flops)}")
            failures += 1
    if not failures:
        print(f"table: {count} chains of {len(on_chains)} flops as in Murcia-LBS integration, Scan")

    # STITCHED ORDER
    stitched_chains = trace_all(Design(stitched_modules, cells, models), stitched_modules[top.name], count)
    failures = 0
    for index, chain in chains.items():
        if isinstance(chain, TraceError):
            continue
        reference = stitched_chains[index]
        if isinstance(reference, TraceError):
            print(f"chain {index} FAIL order, the stitched trace is broken: {reference}")
            failures += 1
            continue
        traced_flops, stitched_flops = chain[0], reference[0]
        if traced_flops == stitched_flops:
            continue
        position = next((place for place, (left, right) in enumerate(zip(traced_flops, stitched_flops))
                         if left != right), None)
        if position is None:
            print(f"chain {index} FAIL order, {len(stitched_flops)} flops stitched, {len(traced_flops)} traced")
        else:
            print(f"chain {index} FAIL order, flop {position + 1} stitched {stitched_flops[position]}, "
                  f"traced {traced_flops[position]}")
        failures += 1
    if not failures:
        print("order: every traced chain in its stitched order")

    write_wrapper(f"{arguments.out}/scan_dut.v", top, arguments.shift_clock, count)


if __name__ == "__main__":
    sys.exit(main())
