import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                      # name -> (direction, bit names, msb first)
        self.instances = []                  # (name, master, {pin: [net, ...] msb first})


def tokenize(text):
    for escaped, word, constant, number, mark in TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif word:
            yield ("id", word)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits = bin(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]))[2:] if base != "b" else digits
    bits = bits.zfill(int(width))[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def read_netlists(paths):
    """Every module of a set of structural netlists, as OpenROAD writes them."""
    modules = {}
    for path in paths:
        stream = list(tokenize(Path(path).read_text()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expect(value):
            kind, text = take()
            if text != value:
                raise ValueError(f"{path}: expected {value!r}, found {text!r}")

        def net_reference(module, wires):
            """One operand of a connection, as bit nets from the most significant."""
            kind, text = take()
            if kind == "const":
                return constant_bits(text)
            if text == "{":
                bits = []
                while True:
                    bits += net_reference(module, wires)
                    kind, text = take()
                    if text == "}":
                        return bits
            if stream[position][1] == "[":
                take()
                high = int(take()[1])
                if stream[position][1] == ":":
                    take()
                    low = int(take()[1])
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{text}[{index}]" for index in range(high, low + step, step)]
                expect("]")
                return [f"{text}[{high}]"]
            return wires.get(text, [text])

        module = None
        wires = {}
        while position < len(stream):
            kind, text = take()
            if module is None:
                if text == "module":
                    module = Module(take()[1])
                    wires = {}
                    while take()[1] != ";":
                        pass
                continue
            if text == "endmodule":
                modules[module.name] = module
                module = None
                continue
            if text in ("input", "output", "inout", "wire"):
                bits = None
                if stream[position][1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    step = -1 if high >= low else 1
                    bits = range(high, low + step, step)
                while True:
                    name = take()[1]
                    names = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
                    if bits is not None:
                        wires[name] = names
                    if text != "wire":
                        module.ports[name] = (text, names)
                    if take()[1] == ";":
                        break
                continue
            if text == "assign":
                raise ValueError(f"{path}: assign statements are not expected in a placed netlist")
            master = text
            name = take()[1]
            expect("(")
            pins = {}
            while True:
                kind, text = take()
                if text == ")":
                    break
                if text == ",":
                    continue
                pin = take()[1]
                expect("(")
                if stream[position][1] == ")":
                    take()
                    continue
                pins[pin] = net_reference(module, wires)
                expect(")")
            expect(";")
            module.instances.append((name, master, pins))
    return modules


class Flat:
    """The top module with its submodules inlined, nets named by their top-level path."""

    def __init__(self, modules, top):
        self.instances = []                  # (path, master, {pin: net})
        self.ports = {}
        for name, (direction, bits) in modules[top].ports.items():
            for bit in bits:
                self.ports[bit] = direction
        self._inline(modules, modules[top], "", {})

    def _inline(self, modules, module, prefix, bound):
        def resolve(net):
            if net.startswith("1'b"):
                return net
            return bound.get(net, prefix + net)

        for name, master, pins in module.instances:
            if master in modules:
                child = modules[master]
                binding = {}
                for pin, nets in pins.items():
                    direction, bits = child.ports[pin]
                    if len(bits) != len(nets):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(nets)} nets on a {len(bits)}-bit port")
                    for bit, net in zip(bits, nets):
                        binding[bit] = resolve(net)
                self._inline(modules, child, f"{prefix}{name}/", binding)
                continue
            flat_pins = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat_pins[pin] = resolve(nets[0])
                    continue
                # Macro buses are taken as [n-1:0].
                for index, net in enumerate(reversed(nets)):
                    flat_pins[f"{pin}[{index}]"] = resolve(net)
            self.instances.append((prefix + name, master, flat_pins))
