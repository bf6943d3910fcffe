# Gate-level netlist reading and evaluation

import collections
import random
import re


def liberty_cells(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    cell_start = re.compile(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
    for path in paths:
        text = open(path).read()
        starts = list(cell_start.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]+)"', rest, re.S)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            cells[match.group(1)] = {"pins": pins, "functions": functions,
                                     "sequential": bool(re.search(r'\b(ff|latch)\s*\(', body))}
    return cells


class Netlist:
    """A flat netlist: instances with their pin connections, each net's driver and loads."""

    def __init__(self, path, cells, module):
        text = open(path).read()
        body = re.search(r'module\s+%s\b(.*?)endmodule' % re.escape(module), text, re.S).group(1)
        self.cells = cells
        self.instances = {}
        for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', body, re.S):
            master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("wire", "input", "output", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
                if pin.group(2):
                    pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = cells.get(master, {}).get("pins", {})
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_sequential(self, name):
        master = self.master(name)
        info = self.cells.get(master)
        return info is None or info["sequential"] or not info["functions"]

    def fanout_registers(self, net, limit=2000):
        """Sequential instances and pins reached from a net through combinational cells."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise RuntimeError("fan-out of %s is over %d nets" % (net, limit))
            for name, pin in self.loads.get(current, []):
                if self.is_sequential(name):
                    found.add((name, pin))
                    continue
                for out_pin in self.cells[self.master(name)]["functions"]:
                    out_net = self.pin_net(name, out_pin)
                    if out_net:
                        stack.append(out_net)
        return found

    def fanin_nets(self, net, depth):
        """Nets of a net's combinational fan-in, to a depth."""
        found = []
        level = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in level:
                driver = self.driver.get(current)
                if driver is None or self.is_sequential(driver[0]):
                    continue
                name, _pin = driver
                for pin, other in self.instances[name][1].items():
                    if pin != driver[1] and other not in seen and other not in ("1'b0", "1'b1"):
                        seen.add(other)
                        following.append(other)
            found.extend(following)
            level = following
        return found


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def python_expression(function):
    """A Liberty function as a Python expression on integers, with M as the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|']|[01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&"):
            take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return "(M ^ %s)" % parse_not()
        if peek() == "(":
            take()
            inner = parse_or()
            take()
            return inner
        token = take()
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return "v[%r]" % token

    return parse_or()


class Evaluator:
    """Bit-parallel evaluation of nets on random values of the sequential outputs and ports."""

    def __init__(self, netlist, width=1024, seed=1):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves[net] = self.random.getrandbits(self.mask.bit_length())
        return self.leaves[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.is_sequential(driver[0]):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            name, out_pin = driver
            master, pins = self.netlist.instances[name]
            inputs = [pins[pin] for pin in self.netlist.cells[master]["pins"]
                      if pin in pins and pin != out_pin and self.netlist.cells[master]["pins"][pin] == "input"]
            missing = [other for other in inputs if other not in self.values and other not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            key = (master, out_pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(self.netlist.cells[master]["functions"][out_pin]),
                                             master, "eval")
            arguments = {pin: (self.values[other] if other in self.values else
                               (0 if other == "1'b0" else self.mask)) for pin, other in pins.items()}
            master_pins = self.netlist.cells[master]["pins"]
            for pin, direction in master_pins.items():
                if direction == "input" and pin not in arguments:
                    raise RuntimeError("%s/%s is not connected" % (name, pin))
            self.values[current] = eval(self.compiled[key], {"M": self.mask, "v": arguments})
            stack.pop()
        return self.values[net]
