#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")

# cells that pass a scan bit on: cell name pattern, input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_mux2_\d+$"), "A0", "X", False),
    (re.compile(r"sg13g2_mux2_\d+$"), "A1", "X", False),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", False),
    (re.compile(r"sg13g2_IOPadOut\w*$"), "c2p", "pad", False),
]
# gates that pass one input while shift mode holds the others at their non-controlling value:
# cell name pattern, output pin, non-controlling value, inverting
GATES = [
    (re.compile(r"sg13g2_and[234]_\d+$"), "X", 1, False),
    (re.compile(r"sg13g2_nand[234]_\d+$"), "Y", 1, True),
    (re.compile(r"sg13g2_or[234]_\d+$"), "X", 0, False),
    (re.compile(r"sg13g2_nor[234]_\d+$"), "Y", 0, True),
]
GATE_INPUTS = ("A", "B", "C", "D")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", other)


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"{self.source}: expected {value or 'more text'}, found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def expression(self):
        """A connection as a list of bits, each a net name or a constant."""
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            sized = re.match(r"(\d+)'", value)
            return [("constant", value)] * (int(sized.group(1)) if sized else 1)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [("whole", value)]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                self.skip_to(")")
            self.take(";")
            while True:
                word = self.take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    bits = self.range()
                    names = [self.take()]
                    while self.take() == ",":
                        names.append(self.take())
                    for name in names:
                        if bits:
                            module.ranges[name] = bits
                elif word == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    module.assigns.append((left, right))
                elif word in ("supply0", "supply1", "tri", "reg"):
                    self.skip_to(";")
                else:
                    reference = word
                    if self.peek()[1] == "#":
                        raise NetlistError(f"{self.source}: parameters on {reference} are not expected in a netlist")
                    name = self.take()
                    connections = {}
                    self.take("(")
                    while self.peek()[1] != ")":
                        if self.take() == ",":
                            continue
                        pin = self.take()
                        self.take("(")
                        connections[pin] = self.expression() if self.peek()[1] != ")" else []
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances.append((reference, name, connections))
            found[module.name] = module
        return found


def bits_of(module, item):
    if isinstance(item, tuple) and item[0] == "whole":
        name = item[1]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    return [item]


def port_bits(module, port):
    return bits_of(module, ("whole", port))


class Design:
    """The netlist flattened to leaf pins, with hierarchical names joined by '/'."""

    def __init__(self, modules, top):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        self.scan_flops = 0
        self.latches = 0
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.top = modules[top]
        self.expand(self.top, "", {})

    def expand(self, module, path, outer):
        def net(bit):
            if isinstance(bit, tuple):
                return ("constant", bit[1])
            return outer.get(bit, path + bit)

        def connect(bit_net, cell, pin, is_output):
            table = self.drivers if is_output else self.loads
            table.setdefault(bit_net, []).append((cell, pin))

        for left, right in module.assigns:
            targets = [net(bit) for item in left for bit in bits_of(module, item)]
            sources = [net(bit) for item in right for bit in bits_of(module, item)]
            if len(targets) != len(sources):
                raise NetlistError(f"assign of {len(sources)} bits to {len(targets)} in {module.name}")
            for target, source in zip(targets, sources):
                cell = f"{path}assign:{target}"
                self.cells[cell] = "assign"
                connect(source, cell, "A", False)
                connect(target, cell, "X", True)

        for reference, name, connections in module.instances:
            full = path + name
            if reference in self.modules:
                child = self.modules[reference]
                inner = {}
                for pin, items in connections.items():
                    bits = [bit for item in items for bit in bits_of(module, item)]
                    child_bits = port_bits(child, pin)
                    if len(bits) != len(child_bits):
                        raise NetlistError(f"{full}.{pin}: {len(bits)} bits for a port of {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        inner[child_bit] = net(bit)
                self.expand(child, full + "/", inner)
                continue
            self.cells[full] = reference
            if SCAN_FLOP.match(reference):
                self.scan_flops += 1
            elif LATCH.match(reference):
                self.latches += 1
            for pin, items in connections.items():
                bits = [bit for item in items for bit in bits_of(module, item)]
                if len(bits) != 1:
                    continue
                is_output = pin in ("Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO") or (pin == "pad" and "IOPadOut" in reference)
                connect(net(bits[0]), full, pin, is_output)

    def build_output_index(self):
        self.outputs = {}
        for bit_net, pins in self.drivers.items():
            for cell, pin in pins:
                self.outputs[(cell, pin)] = bit_net
        self.inputs = {}
        for bit_net, pins in self.loads.items():
            for cell, pin in pins:
                self.inputs.setdefault(cell, {})[pin] = bit_net

    def hold_shift_mode(self, ports):
        """Values that scan_en and test_mode take in shift mode, through buffers and pads."""
        self.values = {}
        frontier = [(port, 1) for port in ports]
        for bit_net in self.loads:
            if isinstance(bit_net, tuple) and bit_net[1] in ("1'b0", "1'b1"):
                frontier.append((bit_net, int(bit_net[1][-1])))
        for (cell, pin), bit_net in self.outputs.items():
            if pin in ("L_HI", "L_LO"):
                frontier.append((bit_net, int(pin == "L_HI")))
        while frontier:
            bit_net, value = frontier.pop()
            if bit_net in self.values:
                continue
            self.values[bit_net] = value
            for cell, pin in self.loads.get(bit_net, []):
                reference = self.cells[cell]
                for pattern, input_pin, output, inverts in PASS_CELLS:
                    if pattern.match(reference) and pin == input_pin and "mux" not in reference:
                        next_net = self.outputs.get((cell, output))
                        if next_net is not None:
                            frontier.append((next_net, value ^ inverts))

    def passes(self, cell, reference, pin):
        """Whether a mux passes this input in shift mode; either input while its select is free."""
        if "mux2" not in reference:
            return True
        value = self.values.get(self.inputs[cell].get("S"))
        return value is None or value == (pin == "A1")

    def through_gate(self, cell, reference, pin):
        """Output and inversion of a gate that shift mode opens for this input, or None."""
        for pattern, output, open_value, inverts in GATES:
            if pattern.match(reference) and pin in GATE_INPUTS:
                others = [bit_net for other, bit_net in self.inputs[cell].items() if other in GATE_INPUTS and other != pin]
                if all(self.values.get(bit_net) == open_value for bit_net in others):
                    return output, inverts
        return None

    def next_elements(self, start, scan_out):
        """Scan elements that a net reaches through buffers, inverters, muxes and pads."""
        found = []
        frontier = [(start, False)]
        seen = {start}
        while frontier:
            bit_net, inverted = frontier.pop()
            if bit_net == scan_out:
                found.append(("port", scan_out, inverted))
            for cell, pin in self.loads.get(bit_net, []):
                reference = self.cells[cell]
                if SCAN_FLOP.match(reference) and pin == "SCD":
                    found.append(("flop", cell, inverted))
                    continue
                if LATCH.match(reference) and pin == "D":
                    found.append(("latch", cell, inverted))
                    continue
                if reference == "assign":
                    following = [("X", False)]
                else:
                    following = [(output, inverts) for pattern, input_pin, output, inverts in PASS_CELLS
                                 if pattern.match(reference) and pin == input_pin and self.passes(cell, reference, pin)]
                    gate = self.through_gate(cell, reference, pin)
                    if gate:
                        following.append(gate)
                for output, inverts in following:
                    next_net = self.outputs.get((cell, output))
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        frontier.append((next_net, inverted ^ inverts))
        return found

    def trace(self, scan_in, scan_out):
        flops = latches = 0
        inverted = False
        visited = set()
        bit_net = scan_in
        while True:
            found = self.next_elements(bit_net, scan_out)
            if len(found) != 1:
                names = ", ".join(name for kind, name, _ in found) or "nothing"
                raise NetlistError(f"chain {scan_in} -> {scan_out}: net {bit_net} reaches {names}")
            kind, name, flips = found[0]
            inverted ^= flips
            if kind == "port":
                return flops, latches, inverted
            if name in visited:
                raise NetlistError(f"chain {scan_in} -> {scan_out} loops at {name}")
            visited.add(name)
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            bit_net = self.outputs.get((name, "Q"))
            if bit_net is None:
                raise NetlistError(f"chain {scan_in} -> {scan_out} ends at {name}, whose Q drives nothing")


def main():
    parser = argparse.ArgumentParser(description="Count the flops and latches of scan chains in a routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True, metavar="IN:OUT", help="scan input and output ports")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain lengths")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            with open(path) as source:
                modules.update(Parser(source.read(), path).modules())
        design = Design(modules, arguments.top)
        design.build_output_index()
        design.hold_shift_mode(["scan_en", "test_mode"])
        lengths = []
        chained = 0
        for index, chain in enumerate(arguments.chain):
            scan_in, scan_out = chain.split(":")
            flops, latches, inverted = design.trace(scan_in, scan_out)
            if inverted:
                raise NetlistError(f"chain {scan_in} -> {scan_out} inverts the scan data")
            print(f"chain {index} {scan_in} -> {scan_out}: {flops} flops, {latches} latches")
            lengths.append(flops)
            chained += flops
        print(f"scan flops in {arguments.top}: {design.scan_flops}, on the chains: {chained}; latches: {design.latches}")
        if chained != design.scan_flops:
            raise NetlistError(f"{design.scan_flops - chained} scan flops are on no chain")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chain: {error}", file=sys.stderr)
        return 1

    # Latches are lockups that open in the low phase of the clock before them, so only flops
    # add a shift cycle.
    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write(f"+chains={len(lengths)}\n")
        for index, length in enumerate(lengths):
            plusargs.write(f"+length{index}={length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
