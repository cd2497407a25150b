#!/usr/bin/env python3
"""A0 nets of named RTL signals, and the next-state check of the A1 netlist."""

import argparse
import fnmatch
import glob
import gzip
import json
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def liberty_functions(paths):
    """Output pin functions of every cell, keyed by the name without its flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell \((\w+)\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def register_key(instance):
    """u_decision.cand_queued[3]$_DFFE_PP_ -> u_decision.cand_queued[3]"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", unescape(instance))


def read_netlist(path):
    """Cells of a flat structural Verilog netlist: (master, instance, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire"):
            match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if match.group(1) != "wire":
                name = unescape(match.group(5))
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
                ports[name] = (match.group(1), width)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            cells.append(("assign", None, {"Y": unescape(match.group(1)), "A": unescape(match.group(2))}))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                # bus pins are written as a concatenation, most significant bit first
                nets = [n.strip() for n in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        cells.append((match.group(1), unescape(match.group(2)), pins))
    return cells, ports


def stimulus(seed):
    """Random words that favour small values, edges and equal fields, so that
    compares and carries are exercised as well as plain bits."""
    generator = random.Random(seed)
    cache = {}
    # Single bits follow one bias per vector, so that wide conjunctions of
    # valid and enable bits come true in a good share of the vectors.
    bias = [generator.choice([0.05, 0.5, 0.9, 0.97]) for _ in range(VECTORS)]

    def word(name, width):
        if (name, width) in cache:
            return cache[(name, width)]
        bits = plain_word(name, width)
        # every fourth vector lets a cell start
        for pattern, value in FOCUS:
            if fnmatch.fnmatchcase(name, pattern):
                for bit in range(width):
                    for vector in range(0, VECTORS, 4):
                        if (value >> bit) & 1:
                            bits[bit] |= 1 << vector
                        else:
                            bits[bit] &= ~(1 << vector)
        cache[(name, width)] = bits
        return bits

    def plain_word(name, width):
        if width == 1:
            value = sum(1 << v for v in range(VECTORS) if generator.random() < bias[v])
            return [value]
        columns = []
        for vector in range(VECTORS):
            kind = generator.randrange(6)
            top = (1 << width) - 1
            if kind == 0:
                value = generator.getrandbits(width)
            elif kind == 1:
                value = generator.randrange(1 << generator.randint(1, width))
            elif kind == 2:
                value = generator.choice([0, 1, top, top - 1, 1 << generator.randrange(width)])
            elif kind == 3:
                value = generator.randrange(min(top + 1, 4 if bias[vector] > 0.8 else 64))
            elif kind == 4:
                value = (1 << generator.randrange(width + 1)) + generator.randint(-2, 2)
            else:
                density = generator.random()
                value = sum(1 << b for b in range(width) if generator.random() < density)
            columns.append(value & top)
        bits = []
        for bit in range(width):
            value = 0
            for vector, column in enumerate(columns):
                if (column >> bit) & 1:
                    value |= 1 << vector
            bits.append(value)
        return bits
    word.cache = cache
    return word


def cap_of(queued, stepping):
    """Cap of the candidate's byte count: floor(Q/32) in A0, ceil(Q/32) in A1, from 1 to 8."""
    lines = queued >> 5
    if lines >= 8:
        return 8
    if lines == 0:
        return 1
    return lines + (1 if stepping == "a1" and queued & 31 else 0)


def consistent_cap(word, stepping):
    """In the vectors that let a cell start, the candidate's cap register
    holds the cap of its byte count, as it does in every reachable state
    with a valid candidate. The words are changed in place, so no random
    value is drawn and every other register keeps its value."""
    key = ("u_decision.cand_cap", 4)
    if key not in word.cache or ("u_decision.cand_queued", 16) not in word.cache:
        return
    queued = word.cache[("u_decision.cand_queued", 16)]
    cap = word.cache[key]
    for vector in range(0, VECTORS, 4):
        value = sum(((queued[bit] >> vector) & 1) << bit for bit in range(16))
        target = cap_of(value, stepping)
        for bit in range(4):
            if (target >> bit) & 1:
                cap[bit] |= 1 << vector
            else:
                cap[bit] &= ~(1 << vector)


def split_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


_compiled = {}


def compiled(expression):
    if expression not in _compiled:
        _compiled[expression] = compile(expression, expression, "eval")
    return _compiled[expression]


def evaluate(drivers, sources):
    """Values of every net: drivers maps a net to (expression, {pin: net})."""
    values = dict(sources)
    for start in list(drivers):
        if start in values:
            continue
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            expression, inputs = drivers[net]
            missing = [n for n in inputs.values() if n not in values and n in drivers]
            if missing:
                if net in open_nets:
                    raise RuntimeError("combinational loop through " + net)
                open_nets.add(net)
                stack.extend(missing)
                continue
            scope = {pin: values.get(n, 0) for pin, n in inputs.items()}
            values[net] = eval(expression, {}, scope) & MASK
            stack.pop()
    return values



# Register values that let the decision charge a cell, in every fourth vector
FOCUS = [
    ("u_decision.cand_valid", 1),
    ("u_decision.cand_blocked", 0),
    ("g_buffer[[]*[]].u_write_buffer.busy", 0),
    ("g_buffer[[]*[]].u_write_buffer.filled", 0),
    ("u_read_scheduler.left", 0),
]

# Functions that the A1 change needs and the A0 RTL does not name
PROBES = [
    "partial_line=nonzero(word('u_decision.cand_queued', 5))",
    "queued_eight=nonzero(word('u_decision.cand_queued', 16)[8:])",
    "total_partial=nonzero(word('u_decision.queued_total', 5))",
    "total_eight=nonzero(word('u_decision.queued_total', 16)[8:])",
    "load_completing=s('u_decision.complete_valid') & equal(word('u_decision.complete_queue', 6), word('u_decision.select_queue', 6))",
    "status_select=equal(word('u_registers.command_address', 8), constant(2, 8))",
    "credit_overflow=s('u_decision.credit_valid') & s('u_decision.over')",
]

# Signals that read the A0 value of a signal whose A1 value the ECO builds,
# and logic that the ECO leaves without loads (cand_cap gets a D of its
# own). See readers below.
KEEP = {
    "u_decision.whole": ["u_read_scheduler.beat_bytes*", "*cell_first_bytes*", "u_decision.ready",
                         "u_decision.drop", "*two_lines", "u_decision.bank_conflict"],
}
UNUSED = {
    "u_decision.whole": ["u_decision.cand_cap*", "u_decision.cap_*"],
}


SIMPLE = {
    "$_NOT_": "~A", "$_BUF_": "A", "$_AND_": "A & B", "$_OR_": "A | B", "$_XOR_": "A ^ B",
    "$_XNOR_": "~(A ^ B)", "$_NAND_": "~(A & B)", "$_NOR_": "~(A | B)", "$_ANDNOT_": "A & ~B",
    "$_ORNOT_": "A | ~B", "$_MUX_": "(A & ~S) | (B & S)", "$_NMUX_": "~((A & ~S) | (B & S))",
}


class Gates:
    """The gate netlist, simulated from random register, SRAM and port values."""

    def __init__(self, path, functions, word, flops=None, hold=None, stepping=None):
        self.cells, self.ports = read_netlist(path)
        self.drivers = {}
        self.registers = {}
        sources = {}
        renamed = dict(flops or {})
        for master, instance, pins in self.cells:
            if master == "assign":
                self.drivers[pins["Y"]] = (compiled("A"), {"A": pins["A"]})
                continue
            kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if kind.startswith("SDFH"):
                key = renamed.get(instance, register_key(instance))
                self.registers[key] = pins
            elif kind.startswith("TIELO"):
                sources[pins["L"]] = 0
            elif kind.startswith("TIEHI"):
                sources[pins["H"]] = MASK
            elif kind.startswith("ICG"):
                sources[pins["GCLK"]] = word(instance + "/GCLK", 1)[0]
            elif master.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        base, bit = split_index(pin)
                        sources[net] = word(instance + "/" + base, 256)[bit]
            elif kind in functions:
                for pin, expression in functions[kind].items():
                    if pin in pins:
                        inputs = {p: n for p, n in pins.items() if p != pin}
                        self.drivers[pins[pin]] = (compiled(expression), inputs)
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            bits = word(name, max(width, 1))
            for bit in range(max(width, 1)):
                net = f"{name}[{bit}]" if width else name
                sources[net] = MASK if (hold or {}).get(name) == 1 else 0 if name in (hold or {}) else bits[bit]
        self.words = {}
        for key in self.registers:
            base, bit = split_index(key)
            self.words[base] = max(self.words.get(base, 0), bit + 1)
        for key in self.registers:
            base, bit = split_index(key)
            word(base, self.words[base])
        if stepping:
            consistent_cap(word, stepping)
        for key, pins in self.registers.items():
            base, bit = split_index(key)
            value = word(base, self.words[base])[bit]
            if "QN" in pins:
                sources[pins["QN"]] = ~value & MASK
        self.values = evaluate(self.drivers, sources)

    def net(self, name):
        return self.values.get(name, 0)


class Reference:
    """Yosys's fine-grained netlist of the RTL, with the same random values."""

    def __init__(self, path, word, registers, words, hold=None):
        modules = json.load(open(path))["modules"]
        top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
        self.top = top
        self.bit_names = {}
        for name, entry in top["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    key = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
                    self.bit_names.setdefault(bit, []).append(key)
        drivers = {}
        sources = {"const0": 0, "const1": MASK}
        self.flops = {}
        self.unmatched = []
        self.macro_inputs = {}
        for name, cell in top["cells"].items():
            kind = cell["type"]
            connections = {pin: [b if isinstance(b, int) else ("const1" if b == "1" else "const0")
                                 for b in bits] for pin, bits in cell["connections"].items()}
            if kind in SIMPLE:
                inputs = {pin: bits[0] for pin, bits in connections.items() if pin != "Y"}
                drivers[connections["Y"][0]] = (compiled(SIMPLE[kind]), inputs)
            elif "DFF" in kind:
                # A register bit has as many names as the wires that alias it, and
                # the gate netlist's flop carries one of them.
                for index, bit in enumerate(connections["Q"]):
                    keys = [k for k in self.bit_names.get(bit, []) if k in registers]
                    if not keys:
                        self.unmatched.append(self.bit_names.get(bit, ["?"])[0])
                        continue
                    base, position = split_index(keys[0])
                    sources[bit] = word(base, words[base])[position]
                    self.flops[keys[0]] = (kind, {pin: bits[index] if len(bits) > 1 else bits[0]
                                                  for pin, bits in connections.items() if pin != "Q"}, bit)
            else:
                instance = unescape(name)
                for pin, bits in connections.items():
                    direction = cell.get("port_directions", {}).get(pin)
                    if direction == "output":
                        for index, bit in enumerate(bits):
                            if pin.startswith("rd_out"):
                                sources[bit] = word(instance + "/" + pin, 256)[index]
                            else:
                                sources[bit] = word(instance + "/" + pin, 1)[0]
                    elif direction == "input":
                        for index, bit in enumerate(bits):
                            key = f"{instance}/{pin}[{index}]" if len(bits) > 1 else f"{instance}/{pin}"
                            self.macro_inputs[key] = bit
        for name, port in top["ports"].items():
            if port["direction"] != "input":
                continue
            values = word(name, len(port["bits"]))
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    if hold and name in hold:
                        sources[bit] = MASK if hold[name] else 0
                    else:
                        sources[bit] = values[index] if len(port["bits"]) > 1 else word(name, 1)[0]
        self.values = evaluate(drivers, sources)

    def bit(self, bit):
        if bit == "const0":
            return 0
        if bit == "const1":
            return MASK
        return self.values.get(bit, 0)

    def signal(self, name):
        base, index = split_index(name)
        if base in self.top["netnames"]:
            bits = self.top["netnames"][base]["bits"]
            bit = bits[index] if len(bits) > 1 else bits[0]
        elif name in self.top["netnames"]:
            bit = self.top["netnames"][name]["bits"][0]
        else:
            raise KeyError(name)
        return self.bit(bit if isinstance(bit, int) else ("const1" if bit == "1" else "const0"))

    def next_state(self, key):
        """Next value of a register from its Yosys flop type."""
        kind, pins, q = self.flops[key]
        value = self.bit(pins["D"])
        hold = self.bit(q)
        match = re.match(r"\$_(S?)DFF(C?)(E?)_([PN])([PN]?)([01]?)([PN]?)_$", kind)
        sync, ce, enable, _, reset_polarity, reset_value, enable_polarity = match.groups()
        if enable:
            active = self.bit(pins["E"])
            active = active if (enable_polarity or reset_polarity) != "N" else ~active & MASK
            if not sync:
                active = self.bit(pins["E"]) if kind.endswith("P_") else ~self.bit(pins["E"]) & MASK
        else:
            active = MASK
        if sync:
            reset = self.bit(pins["R"])
            reset = reset if reset_polarity == "P" else ~reset & MASK
            constant = MASK if reset_value == "1" else 0
            if ce:
                loaded = (reset & constant) | (~reset & value)
                return (active & loaded) | (~active & hold)
            loaded = (active & value) | (~active & hold)
            return ((reset & constant) | (~reset & loaded)) & MASK
        return ((active & value) | (~active & hold)) & MASK


def load(options, netlist, reference, flops=None, hold=None, stepping=None):
    functions = liberty_functions([p for pattern in options.liberty for p in glob.glob(pattern)])
    word = stimulus(options.seed)
    gates = Gates(netlist, functions, word, flops, hold, stepping)
    rtl = Reference(reference, word, gates.registers, gates.words, hold)
    return gates, rtl


def match(options):
    """Both designs get the same random values on every register output, SRAM
    output and input port. A net that agrees with a named RTL signal, or with
    its inverse, on every vector stands for that signal."""
    gates, rtl = load(options, options.netlist, options.reference)
    by_value = {}
    for net, value in gates.values.items():
        by_value.setdefault(value, []).append(net)
    lines = []
    found = 0
    missing = 0

    def record(signal, value):
        nonlocal found, missing
        if value in (0, MASK):
            lines.append(f"# {signal}: constant in every vector")
            return
        same = sorted(by_value.get(value, []))
        inverted = sorted(by_value.get(~value & MASK, []))
        if same or inverted:
            found += 1
            lines.append("set {{a0_net({})}} {{{}}}".format(signal, " ".join(same[:64])))
            lines.append("set {{a0_net_n({})}} {{{}}}".format(signal, " ".join(inverted[:64])))
        else:
            missing += 1
            lines.append(f"# {signal}: not found")

    patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in options.signals]
    for name, entry in sorted(rtl.top["netnames"].items()):
        if "$" in name or not any(p.match(name) for p in patterns):
            continue
        # widths let the ECO script index arrays whose size changes with the RTL
        lines.append("set {{a0_width({})}} {}".format(name, len(entry["bits"])))
        for index, bit in enumerate(entry["bits"]):
            signal = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
            if isinstance(bit, int):
                record(signal, rtl.bit(bit))
    # Probes are functions that the RTL does not name, written over its signals.
    def word(name, width):
        return [rtl.signal(f"{name}[{i}]") for i in range(width)]

    def equal(a, b):
        difference = 0
        for x, y in zip(a, b):
            difference |= x ^ y
        return ~difference & MASK

    def nonzero(a):
        value = 0
        for x in a:
            value |= x
        return value

    def add(a, b):
        total = []
        carry = 0
        for x, y in zip(a, b):
            total.append(x ^ y ^ carry)
            carry = (x & y) | (carry & (x ^ y))
        return total + [carry]

    scope = {"s": rtl.signal, "word": word, "equal": equal, "nonzero": nonzero, "add": add,
             "constant": lambda value, width: [MASK if (value >> i) & 1 else 0 for i in range(width)],
             "MASK": MASK}
    for probe in PROBES:
        name, expression = probe.split("=", 1)
        value = eval(expression, scope)
        if isinstance(value, list):
            for index, bit in enumerate(value):
                record(f"{name}[{index}]", bit & MASK)
        else:
            record(name, value & MASK)
    lines.extend(readers(gates, lines))
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"a1_nets: {found} signal bits found, {missing} not found, {len(gates.values)} nets simulated, "
          f"{len(rtl.unmatched)} RTL register bits without a flop of the same name")


def readers(gates, lines):
    """Input pins that read a signal of KEEP through its nets, each with the
    polarity that it sees, and what they drive up to the next named signals
    and registers. Logic that ends in UNUSED alone does not count. A pin
    is kept on the A0 value when the rest ends in KEEP alone, or in KEEP and
    registers only, since synthesis copies a named signal's logic into the
    registers that it loads. The others are listed for the ECO, and those of
    them that also reach KEEP as mixed. Buffers and inverters whose output
    is a net of the signal are passed."""
    named = {}
    for line in lines:
        match = re.match(r"set \{a0_net(_n)?\((.*)\)\} \{(.*)\}", line)
        if match:
            for net in match.group(3).split():
                named.setdefault(net, []).append(match.group(2))
    outputs = {}
    loads = {}
    for master, instance, pins in gates.cells:
        if master == "assign":
            continue
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if kind.startswith("SDFH") or master.startswith("fakeram"):
            outputs[instance] = None
        else:
            outputs[instance] = [net for pin, net in pins.items() if pin in ("Y", "CON", "SN", "H", "L")]
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "CON", "SN", "H", "L") and not pin.startswith("rd_out"):
                loads.setdefault(net, []).append((instance, pin))

    def ends(net, seen):
        result = set()
        for instance, _ in loads.get(net, []):
            if outputs[instance] is None:
                result.add(register_key(instance))
                continue
            for output in outputs[instance]:
                if output in seen:
                    continue
                seen.add(output)
                if output in named:
                    result.update(named[output])
                else:
                    result |= ends(output, seen)
        return result

    def nets_of(prefix, signal):
        for line in lines:
            if line.startswith("set {%s(%s)}" % (prefix, signal)):
                return set(line.split("{")[-1].rstrip("}").split())
        return set()

    result = []
    for signal, patterns in KEEP.items():
        positive = nets_of("a0_net", signal)
        negative = nets_of("a0_net_n", signal)
        moved, kept, mixed = [], [], []
        for net in sorted(positive | negative):
            for instance, pin in loads.get(net, []):
                if outputs[instance] and set(outputs[instance]) & (positive | negative):
                    continue
                reached = ends(outputs[instance][0], set()) if outputs[instance] else {register_key(instance)}
                reached = {name for name in reached
                           if not any(fnmatch.fnmatchcase(name, p) for p in UNUSED.get(signal, []))}
                keep = {name for name in reached if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
                others = {name for name in reached - keep if name not in gates.registers}
                entry = "{%s %s %d}" % (instance, pin, net in positive)
                if not reached or (keep and not others):
                    kept.append(entry)
                else:
                    moved.append(entry)
                    if keep:
                        mixed.append(entry)
        result.append("set {a0_readers(%s)} {%s}" % (signal, " ".join(moved)))
        result.append("set {a0_kept(%s)} {%s}" % (signal, " ".join(kept)))
        result.append("set {a0_mixed(%s)} {%s}" % (signal, " ".join(mixed)))
        print(f"a1_nets: {signal}: {len(moved)} readers take the A1 value, {len(kept)} keep A0, "
              f"{len(mixed)} reach both")
    return result


def differences(gates, rtl):
    """Register bits and output bits whose next value differs, with the vectors in which they do."""
    result = {}
    for key, pins in gates.registers.items():
        if key in rtl.flops:
            difference = gates.net(pins["D"]) ^ rtl.next_state(key)
            if difference:
                result[key] = difference
    for name, port in rtl.top["ports"].items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            net = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            difference = gates.net(net) ^ rtl.bit(bit if isinstance(bit, int) else "const0")
            if difference:
                result[net] = difference
    return result


def check(options):
    """Next state of every register and every output, gate netlist against RTL.
    A difference that the A0 netlist already shows against the A0 RTL (the
    baseline) in the same bit and the same vector comes from names and states
    that the random values do not respect, and is left out. A difference in
    any other vector counts, also in a bit that the baseline shows. Each run
    holds the cap register to its own stepping's cap in the vectors that let
    a cell start."""
    hold = {"scan_en": 0}
    known = {}
    known_unnamed = set()
    if options.baseline_netlist:
        gates, rtl = load(options, options.baseline_netlist, options.baseline_reference, None, hold, "a0")
        known = differences(gates, rtl)
        known_unnamed = set(rtl.unmatched)
    flops = dict(item.split("=", 1) for item in options.flop or [])
    gates, rtl = load(options, options.netlist, options.reference, flops, hold, "a1")
    found = differences(gates, rtl)
    missing = sorted(name for name in set(rtl.unmatched) - known_unnamed if not name.startswith("$"))
    new = {}
    for key, difference in found.items():
        left = difference & ~known.get(key, 0)
        if left:
            new[key] = left
    vectors = 0
    for difference in new.values():
        vectors |= difference
    compared = len(set(gates.registers) & set(rtl.flops))
    # A netlist flop without a reference flop of its name has no next state to
    # compare with. The spare flops are named by --flop or unused.
    named = set(flops.values())
    unpaired = sorted(key for key in gates.registers
                      if key not in rtl.flops and key not in named and not key.startswith("spare_"))
    print(f"a1_check: {compared} register bits and the outputs compared over {VECTORS} vectors")
    print(f"a1_check: {len(found)} bits differ, {len(known)} in the A0 baseline, {len(new)} in vectors "
          f"where the baseline agrees ({bin(vectors).count('1')} vectors), "
          f"{len(missing)} RTL register bits without a flop of their name, "
          f"{len(unpaired)} netlist flops without a reference flop")
    for name in missing[:20]:
        print(f"  no flop for {name}")
    for name in unpaired[:20]:
        print(f"  no reference flop for {name}")
    for key, difference in sorted(new.items()):
        first = [vector for vector in range(VECTORS) if (difference >> vector) & 1][:6]
        print(f"  differs: {key} in {bin(difference).count('1')} vectors, first {first}")
    verdict = not new and not missing and not unpaired
    print("a1_check: " + ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["match", "check"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signals", nargs="*", default=[], help="RTL wire names, * allowed")
    parser.add_argument("--flop", nargs="*", help="INSTANCE=REGISTER for spare flops")
    parser.add_argument("--tcl", help="Tcl file of the matches")
    parser.add_argument("--baseline-netlist", help="A0 netlist, for check")
    parser.add_argument("--baseline-reference", help="A0 RTL as Yosys JSON, for check")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    return match(options) if options.command == "match" else check(options)


if __name__ == "__main__":
    sys.exit(main())
