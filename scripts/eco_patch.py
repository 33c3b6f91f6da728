#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: netlist patch of the late change for a routed database
# ============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
COPY_PREFIX = "eco_"
BUFFER = re.compile(r"^BUFx")
ANONYMOUS = re.compile(r"^(_\d+_|1'b[01])$")

# ============================================================================
# Cell views
# ============================================================================


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_$][\w$]*|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, rest = token.split("'", 1)
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]


class Netlist:
    def __init__(self, path, top):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(list(tokens(open(path).read())), top)

    def parse(self, words, top):
        position = 0
        inside = False
        while position < len(words):
            word = words[position]
            if word == "module":
                inside = words[position + 1] == top
                position = words.index(";", position) + 1
            elif word == "endmodule":
                inside = False
                position += 1
            elif not inside:
                position += 1
            elif word in ("input", "output", "inout", "wire", "reg"):
                end = words.index(";", position)
                self.declare(word, words[position + 1:end])
                position = end + 1
            elif word == "assign":
                end = words.index(";", position)
                equal = words.index("=", position)
                left = self.expression(words[position + 1:equal])
                right = self.expression(words[equal + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
            else:
                end = words.index(";", position)
                self.instance(words[position:end])
                position = end + 1
        if not self.instances:
            sys.exit("eco_patch: no module %s in the netlist" % top)

    def declare(self, kind, words):
        low = high = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            if high is not None:
                self.ranges[name] = (high, low)
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = kind

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self, words):
        result = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif "'" in word:
                result += constant_bits(word)
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                if words[position + 3] == ":":
                    high, low = int(words[position + 2]), int(words[position + 4])
                    step = -1 if high >= low else 1
                    result += ["%s[%d]" % (word, index) for index in range(high, low + step, step)]
                    position += 6
                else:
                    result.append("%s[%s]" % (word, words[position + 2]))
                    position += 4
            else:
                result += self.bits(word)
                position += 1
        return result

    def instance(self, words):
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                cursor = start
                while True:
                    if words[cursor] == "(":
                        depth += 1
                    elif words[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                nets = self.expression(words[start:cursor])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
                position = cursor + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net


# ============================================================================
# Cell functions
# ============================================================================

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A net is matched by its simulated word only where the word holds at
# least this many ones and zeros. On fe-31's partition, with 256 patterns
# (now 16,384), the new take_limit register's enable (pass_valid and pass_ready and not
# pass_well_end, with the reset) was rebuilt from frozen nets that a rare
# word had matched wrongly, and the equivalence check found the register's
# next state different from the synthesized netlist's. A rarer net is
# copied instead.
MATCH_BITS = 256
EXPRESSION = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|\S")


def compile_function(text):
    words = EXPRESSION.findall(text)
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        word = take()
        if word == "(":
            code = disjunction()
            take()
        elif word == "!":
            code = "(MASK ^ %s)" % primary()
        elif word == "0":
            code = "0"
        elif word == "1":
            code = "MASK"
        else:
            code = "v[%r]" % word
        while peek() == "'":
            take()
            code = "(MASK ^ %s)" % code
        return code

    def exclusive():
        code = primary()
        while peek() == "^":
            take()
            code = "(%s ^ %s)" % (code, primary())
        return code

    def conjunction():
        code = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            code = "(%s & %s)" % (code, exclusive())
        return code

    def disjunction():
        code = conjunction()
        while peek() in ("+", "|"):
            take()
            code = "(%s | %s)" % (code, conjunction())
        return code

    return eval("lambda v: " + disjunction(), {"MASK": MASK})


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


# Random words on registers, macros and ports by name, the same in both
# netlists, so that nets with equal words almost surely carry one
# function. The changed design's equivalence check proves it afterwards.
def simulate(netlist, direction, functions, overrides=None, starts=None):
    driver = {}
    for bit, way in netlist.ports.items():
        if way == "input":
            driver[netlist.resolve(bit)] = ("port", bit)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                driver[netlist.resolve(net)] = (name, pin)

    def leaf(key):
        if overrides and key in overrides:
            return overrides[key]
        return random.Random(key).getrandbits(WIDTH)

    values = {}
    for start in (driver if starts is None else starts):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = driver.get(net)
            if net == "1'b0":
                values[net] = 0
            elif net == "1'b1":
                values[net] = MASK
            elif source is None:
                values[net] = leaf("open " + net)
            elif source[0] == "port":
                values[net] = leaf("port " + source[1])
            else:
                master, pins = netlist.instances[source[0]]
                if source[1] not in functions.get(master, {}):
                    values[net] = leaf("pin %s %s" % source)
                else:
                    inputs = {pin: netlist.resolve(net) for pin, net in pins.items()
                              if direction(master, pin) != "output"}
                    pending = [net for net in inputs.values() if net not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    words = {pin: values[net] for pin, net in inputs.items()}
                    for pin, net in pins.items():
                        if direction(master, pin) == "output":
                            values[netlist.resolve(net)] = functions[master][pin](words)
            stack.pop()
    return values, driver


# ============================================================================
# Patch
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen final database")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--rectify", action="store_true",
                        help="patch a changed register input as its frozen net ORed with one new term")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    patched = Netlist(arguments.patched, arguments.top)
    frozen = Netlist(arguments.frozen, arguments.top)

    for name, (master, pins) in patched.instances.items():
        if master not in masters:
            sys.exit("eco_patch: no LEF for %s (%s)" % (master, name))

    def kind(master):
        if masters[master]["block"]:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def direction(master, pin):
        base = pin.split("[")[0] if pin not in masters[master]["pins"] else pin
        return masters[master]["pins"].get(pin, masters[master]["pins"].get(base, "input"))

    # Drivers and loads of the patched netlist
    driver = {}
    loads = defaultdict(list)
    for bit, way in patched.ports.items():
        if way == "input":
            driver[bit] = ("port", bit)
        else:
            loads[patched.resolve(bit)].append(("port", bit))
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            net = patched.resolve(net)
            if direction(master, pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Nets of the frozen netlist's input ports that something reads
    frozen_read = set()
    for name, (master, pins) in frozen.instances.items():
        for pin, net in pins.items():
            frozen_read.add(frozen.resolve(net))
    for bit in patched.ports:
        if bit not in frozen.ports:
            sys.exit("eco_patch: port %s is not in the frozen netlist" % bit)

    # New registers and new leaves
    new_registers = {name for name, (master, pins) in patched.instances.items()
                     if kind(master) != "gate" and name not in frozen.instances}
    for name in new_registers:
        master = patched.instances[name][0]
        if kind(master) == "macro" or CLOCK_GATE.match(master):
            sys.exit("eco_patch: new %s %s needs a tree or a macro site" % (master, name))
    gone = sorted(name for name, (master, pins) in frozen.instances.items()
                  if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master) and name not in patched.instances)

    clock_nets = {patched.resolve(clock) for clock in arguments.clocks}
    for name, (master, pins) in patched.instances.items():
        if CLOCK_GATE.match(master):
            clock_nets.add(patched.resolve(pins["GCLK"]))

    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in tainted:
                continue
            source = driver.get(current)
            if source is None or current.startswith("1'b"):
                tainted[current] = False
            elif source[0] == "port":
                tainted[current] = current not in frozen_read and source[1] not in arguments.clocks
            elif kind(patched.instances[source[0]][0]) != "gate":
                tainted[current] = source[0] in new_registers
            else:
                master, pins = patched.instances[source[0]]
                inputs = [patched.resolve(net) for pin, net in pins.items() if direction(master, pin) != "output"]
                pending = [net for net in inputs if net not in tainted]
                if pending:
                    stack.append(current)
                    stack.extend(pending)
                    continue
                tainted[current] = any(tainted[net] for net in inputs)
        return tainted[net]

    # Endpoints whose cone reads a new leaf, and every input of a new register
    endpoints = []
    for name, (master, pins) in sorted(patched.instances.items()):
        if kind(master) == "gate":
            continue
        for pin, net in sorted(pins.items()):
            net = patched.resolve(net)
            if direction(master, pin) == "output" or net in clock_nets:
                continue
            if name in new_registers or is_tainted(net):
                endpoints.append((name, pin, net))
    for bit, way in sorted(patched.ports.items()):
        if way == "output" and is_tainted(patched.resolve(bit)):
            sys.exit("eco_patch: output %s changes, which the patch does not handle" % bit)

    # Buffers that synthesis put between aliased nets are not copied: their
    # loads take the buffer's input net.
    def through_buffers(net):
        source = driver.get(net)
        while source is not None and source[0] != "port" and BUFFER.match(patched.instances[source[0]][0]) \
                and not reused(net):
            net = patched.resolve(patched.instances[source[0]][1]["A"])
            source = driver.get(net)
        return net

    # Nets are matched by their logic in the frozen netlist, so that the
    # cones stop where that logic exists already. Of equal nets, one that a
    # buffer or delay cell drives is taken last, to keep hold buffers off
    # the new paths.
    for name, (master, pins) in frozen.instances.items():
        if master not in masters:
            sys.exit("eco_patch: no LEF for %s (%s)" % (master, name))
    functions = read_functions(arguments.liberty)
    for name, (master, pins) in patched.instances.items():
        if kind(master) == "gate" and not functions.get(master):
            sys.exit("eco_patch: no function for %s (%s)" % (master, name))
    patched_values = simulate(patched, direction, functions)[0]
    frozen_values, frozen_driver = simulate(frozen, direction, functions)
    frozen_nets = {frozen.resolve(net) for name, (master, pins) in frozen.instances.items() for net in pins.values()}

    def buffered(net):
        source = frozen_driver.get(net)
        return source is not None and source[0] != "port" and re.match(r"^(BUF|HB)", frozen.instances[source[0]][0])

    def matchable(value):
        ones = bin(value).count("1")
        return MATCH_BITS <= ones <= WIDTH - MATCH_BITS

    frozen_by_value = {}
    for net, value in frozen_values.items():
        if not matchable(value) or net not in frozen_nets:
            continue
        if value not in frozen_by_value or (buffered(frozen_by_value[value]) and not buffered(net)):
            frozen_by_value[value] = net

    def reused(net):
        return not is_tainted(net) and patched_values.get(net) in frozen_by_value

    def frozen_name(net):
        return frozen_by_value[patched_values[net]]

    # Rectification (--rectify). A register input whose new logic is its
    # frozen logic ORed with one term of a new leaf L and an unchanged
    # select S (P = F | S & L) keeps its frozen net F and takes one AO21
    # ahead of the register, so that the change does not rebuild logic
    # that synthesis of the patched RTL mapped again. On the top's register
    # file the read data's upper half was rebuilt from 498 copied gates
    # without it (run eco-4t), and their placement in the spine left 1,226
    # router markers.
    #
    # The select is a named net of the endpoint's patched cone that reads
    # no new leaf and at most 16 leaves; the patched RTL names it by a kept
    # wire where synthesis would merge it. A select such as an address
    # decode is rarely true in random words (once in 16,384 for the
    # register file's ENGINE_CFG read), so the form is tested twice: on the
    # random words, where P must equal F wherever S is false, and on words
    # in which S's leaves take only values that make S true, from an
    # exhaustive table of S, where P must equal F | L. The equivalence
    # check of the ECO's sign-off proves the result.
    def cone_size(net):
        seen = set()
        stack = [net]
        while stack:
            current = through_buffers(stack.pop())
            source = driver.get(current)
            if source is None or source[0] == "port" or source[0] in seen or reused(current):
                continue
            master, pins = patched.instances[source[0]]
            if kind(master) != "gate":
                continue
            seen.add(source[0])
            stack.extend(patched.resolve(n) for p, n in pins.items() if direction(master, p) != "output")
        return len(seen)

    rectified = {}
    if arguments.rectify:
        def support(net):
            leaves = {}
            seen = set()
            gates = []
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                source = driver.get(current)
                if current.startswith("1'b"):
                    continue
                if source is None:
                    return None
                if source[0] == "port":
                    leaves[current] = "port " + source[1]
                elif kind(patched.instances[source[0]][0]) != "gate":
                    leaves[current] = "pin %s %s" % source
                else:
                    master, pins = patched.instances[source[0]]
                    gates.append(source[0])
                    stack.extend(patched.resolve(n) for p, n in pins.items() if direction(master, p) != "output")
            return leaves

        def cone_nets(net):
            nets = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in nets:
                    continue
                nets.add(current)
                source = driver.get(current)
                if source is None or source[0] == "port" or kind(patched.instances[source[0]][0]) != "gate":
                    continue
                master, pins = patched.instances[source[0]]
                stack.extend(patched.resolve(n) for p, n in pins.items() if direction(master, p) != "output")
            return nets

        conditioned = {}

        def condition(select):
            # Words in which every pattern makes the select true, or None
            if select in conditioned:
                return conditioned[select]
            conditioned[select] = None
            leaves = support(select)
            if not leaves or len(leaves) > 16:
                return None
            order = sorted(leaves)
            size = 1 << len(order)
            table = {}
            for index, net in enumerate(order):
                word = 0
                for pattern in range(size):
                    if (pattern >> index) & 1:
                        word |= 1 << pattern
                table[leaves[net]] = word
            truth = simulate(patched, direction, functions, table, [select])[0][select] & ((1 << size) - 1)
            true_patterns = [pattern for pattern in range(size) if (truth >> pattern) & 1]
            if not true_patterns or len(true_patterns) == size:
                return None
            chooser = random.Random("condition " + select)
            picks = [chooser.choice(true_patterns) for bit in range(WIDTH)]
            overrides = {}
            for index, net in enumerate(order):
                word = 0
                for bit, pattern in enumerate(picks):
                    if (pattern >> index) & 1:
                        word |= 1 << bit
                overrides[leaves[net]] = word
            if simulate(patched, direction, functions, overrides, [select])[0][select] != MASK:
                return None
            conditioned[select] = overrides
            return overrides

        def named_select(candidate):
            source = driver.get(candidate)
            return (source is not None and source[0] != "port"
                    and kind(patched.instances[source[0]][0]) == "gate"
                    and not ANONYMOUS.match(candidate.split(".")[-1]) and not is_tainted(candidate))

        small_leaves = {}
        for candidate in sorted(patched_values):
            if candidate in driver and is_tainted(candidate) and cone_size(candidate) <= 1:
                small_leaves.setdefault(patched_values[candidate], candidate)

        # Named nets that no cell reads: the patched RTL's kept wires
        meeting = sorted(n for n in driver if named_select(n) and not loads.get(n))

        for name, pin, net in endpoints:
            if name in new_registers or kind(patched.instances[name][0]) != "register":
                continue
            frozen_net = frozen.resolve(frozen.instances.get(name, (None, {}))[1].get(pin, "1'b0"))
            source = frozen_driver.get(frozen_net)
            if source is None or source[0] == "port" or frozen_net not in frozen_values:
                continue
            frozen_value = frozen_values[frozen_net]
            patched_value = patched_values[net]
            nets = cone_nets(net)
            leaf_nets = {candidate for candidate in nets if is_tainted(candidate) and cone_size(candidate) <= 1}
            # A new register's output of either sense: synthesis may read
            # its QN in the cone and keep the true sense elsewhere
            leaf_nets |= {small_leaves[MASK ^ patched_values[candidate]] for candidate in leaf_nets
                          if MASK ^ patched_values[candidate] in small_leaves}
            selects = meeting + sorted(candidate for candidate in nets
                                               if named_select(candidate) and candidate not in meeting)
            for select in selects:
                select_value = patched_values[select]
                if (patched_value ^ frozen_value) & ~select_value & MASK:
                    continue
                overrides = condition(select)
                if overrides is None:
                    continue
                for leaf_net in sorted(leaf_nets):
                    if patched_value != frozen_value | (select_value & patched_values[leaf_net]):
                        continue
                    patched_forced = simulate(patched, direction, functions, overrides, [net, leaf_net])[0]
                    frozen_forced = simulate(frozen, direction, functions, overrides, [frozen_net])[0]
                    if patched_forced[net] != frozen_forced[frozen_net] | patched_forced[leaf_net]:
                        continue
                    rectified[(name, pin)] = (select, leaf_net, frozen_net)
                    break
                if (name, pin) in rectified:
                    break

    # Cones back to registers, macros, ports and reused nets
    copied = set()
    stack = []
    for name, pin, net in endpoints:
        if (name, pin) in rectified:
            stack.extend(rectified[(name, pin)][:2])
        else:
            stack.append(net)
    while stack:
        net = through_buffers(stack.pop())
        source = driver.get(net)
        if source is None or source[0] == "port" or source[0] in copied or reused(net):
            continue
        master, pins = patched.instances[source[0]]
        if kind(master) != "gate":
            continue
        copied.add(source[0])
        stack.extend(patched.resolve(net) for pin, net in pins.items() if direction(master, pin) != "output")

    def reference(net):
        net = through_buffers(net)
        if net.startswith("1'b"):
            sys.exit("eco_patch: constant %s in a cone, which the netlist should tie" % net)
        source = driver.get(net)
        if source is None:
            sys.exit("eco_patch: net %s has no driver" % net)
        if source[0] == "port":
            return "port %s" % source[1]
        if reused(net):
            return "net %s" % frozen_name(net)
        if source[0] in copied or source[0] in new_registers:
            return "net %s%s" % (COPY_PREFIX, net)
        return "pin %s %s" % source

    # Clock of each new register: the clock gate or clock port behind it
    def clock_source(net):
        source = driver.get(net)
        if source is None:
            sys.exit("eco_patch: clock net %s has no driver" % net)
        if source[0] == "port":
            return "port %s" % source[1]
        if CLOCK_GATE.match(patched.instances[source[0]][0]):
            if source[0] not in frozen.instances:
                sys.exit("eco_patch: clock gate %s is not in the frozen netlist" % source[0])
            return "gate %s" % source[0]
        sys.exit("eco_patch: clock net %s is driven by %s" % (net, source[0]))

    lines = []
    new_nets = set()
    for name in sorted(copied | new_registers):
        master, pins = patched.instances[name]
        lines.append("cell {%s} %s" % (name if name in new_registers else COPY_PREFIX + name, master))
    for name in sorted(copied | new_registers):
        master, pins = patched.instances[name]
        cell = name if name in new_registers else COPY_PREFIX + name
        for pin, net in sorted(pins.items()):
            net = patched.resolve(net)
            if direction(master, pin) == "output":
                new_nets.add(COPY_PREFIX + net)
                lines.append("connect {%s} %s net {%s%s}" % (cell, pin, COPY_PREFIX, net))
            elif net in clock_nets:
                lines.append("connect {%s} %s clock %s" % (cell, pin, clock_source(net)))
            else:
                lines.append("connect {%s} %s %s" % (cell, pin, "{" + reference(net).replace(" ", "} {") + "}"))
    for index, ((name, pin), (select, leaf_net, frozen_net)) in enumerate(sorted(rectified.items())):
        cell = "%srectify_%d" % (COPY_PREFIX, index)
        output = "%s_y" % cell
        new_nets.add(output)
        lines.append("cell {%s} AO21x1_ASAP7_75t_L" % cell)
        lines.append("connect {%s} A1 %s" % (cell, "{" + reference(select).replace(" ", "} {") + "}"))
        lines.append("connect {%s} A2 %s" % (cell, "{" + reference(leaf_net).replace(" ", "} {") + "}"))
        lines.append("connect {%s} B {net} {%s}" % (cell, frozen_net))
        lines.append("connect {%s} Y net {%s}" % (cell, output))
    for name, pin, net in endpoints:
        if name in new_registers:
            continue
        if (name, pin) in rectified:
            lines.append("endpoint {%s} %s {net} {%srectify_%d_y}" % (
                name, pin, COPY_PREFIX, sorted(rectified).index((name, pin))))
            continue
        lines.append("endpoint {%s} %s %s" % (name, pin, "{" + reference(net).replace(" ", "} {") + "}"))
    lines = ["net {%s}" % net for net in sorted(new_nets)] + lines

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    changed = sorted({name for name, pin, net in endpoints if name not in new_registers})
    print("new registers     %d" % len(new_registers))
    print("changed endpoints %d on %d instances" % (sum(1 for e in endpoints if e[0] not in new_registers), len(changed)))
    print("copied gates      %d" % len(copied))
    print("rectified inputs  %d" % len(rectified))
    print("registers dropped %d" % len(gone))
    for name in sorted(new_registers):
        print("  new      %s" % name)
    for name in changed:
        print("  changed  %s" % name)
    for name in gone:
        print("  dropped  %s" % name)


if __name__ == "__main__":
    main()
