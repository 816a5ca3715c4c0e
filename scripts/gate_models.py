import argparse
import gzip
import re
import sys
from pathlib import Path

# The kit's TIEHI cell has no function on its output pin.
MISSING_FUNCTIONS = {r"TIEHIx\d+_ASAP7_75t_\w+": {"H": "1"}}


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}                  # pin -> input or output
        self.function = {}                   # output pin -> Liberty expression
        self.state = None                    # ("ff" or "latch", variables, attributes)
        self.clock_gate = None               # clock_gating_integrated_cell value

    def finish(self):
        self.inputs = [pin for pin, way in self.direction.items() if way == "input"]
        self.outputs = [pin for pin, way in self.direction.items() if way == "output"]
        return self


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def cell_blocks(text):
    """Name and text of every cell group of a library."""
    starts = [(match.start(), match.group(1)) for match in
              re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def parse_cell(name, block):
    cell = Cell(name)
    stack = []
    pending = ""
    for raw in block.splitlines():
        line = pending + raw.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, args = group.group(1), [arg.strip().strip('"') for arg in group.group(2).split(",")]
            stack.append((kind, args))
            if kind in ("ff", "latch") and len(stack) == 2:
                cell.state = (kind, args, {})
        else:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                kind, args = stack[-1]
                if len(stack) == 1 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif kind == "pin" and len(stack) == 2:
                    if key == "direction":
                        cell.direction[args[0]] = value
                    elif key in ("function", "state_function"):
                        cell.function[args[0]] = value
                elif kind in ("ff", "latch") and len(stack) == 2:
                    cell.state[2][key] = value
        stack = stack[:max(0, len(stack) - line.count("}"))]
    for pattern, functions in MISSING_FUNCTIONS.items():
        if re.fullmatch(pattern, name):
            for pin, function in functions.items():
                cell.function.setdefault(pin, function)
    return cell.finish()


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for name, block in cell_blocks(text):
            if name in cells or (wanted is not None and name not in wanted):
                continue
            cells[name] = parse_cell(name, block)
    return cells


def tokens(expression):
    found = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']|\S", expression)
    unknown = [token for token in found if not re.fullmatch(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", token)]
    if unknown:
        raise ValueError(f"unsupported Liberty expression {expression!r}")
    # Liberty reads two adjacent operands as an AND.
    joined = []
    for token in found:
        if joined and re.fullmatch(r"[A-Za-z_]\w*|[01]|\)", joined[-1]) and re.fullmatch(r"[A-Za-z_]\w*|[01]|\(|!", token):
            joined.append("*")
        joined.append(token)
    return joined


def verilog_expression(expression):
    table = {"!": "~", "*": "&", "+": "|", "&": "&", "|": "|", "^": "^", "(": "(", ")": ")",
             "0": "1'b0", "1": "1'b1"}
    return " ".join(table.get(token, token) for token in tokens(expression)).replace("~ ", "~")


def python_expression(expression):
    """The expression over three-valued helpers: NOT, AND, OR, XOR on 0, 1 and None."""
    stream = tokens(expression)
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"OR({', '.join(terms)})"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else f"XOR({', '.join(terms)})"

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else f"AND({', '.join(terms)})"

    def parse_unary():
        token = take()
        if token == "!":
            return f"NOT({parse_unary()})"
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return token
        return f"v[{token!r}]"

    result = parse_or()
    if position != len(stream):
        raise ValueError(f"unparsed tail in {expression!r}")
    return result


# MODELS
def combinational_model(cell):
    lines = [f"  assign {pin} = {verilog_expression(cell.function[pin])};" for pin in cell.outputs]
    return lines


def clock_gate_model(cell):
    # A latch that is open while the clock is low, then an AND, as the cell's statetable gives it.
    if cell.clock_gate != "latch_posedge_precontrol" or set(cell.inputs) != {"CLK", "ENA", "SE"}:
        raise ValueError(f"{cell.name}: no model for clock gate type {cell.clock_gate}")
    gated = cell.outputs[0]
    return [
        "  reg IQ;",
        "  always @*",
        "    if (CLK === 1'b0) IQ = ENA | SE;",
        "    else if (CLK !== 1'b1 && IQ !== (ENA | SE)) IQ = 1'bx;",
        f"  assign {gated} = CLK & IQ;",
    ]


def flop_model(cell):
    kind, variables, attributes = cell.state
    state = variables[0]
    lines = [f"  reg {state};"]
    if len(variables) > 1 and variables[1]:
        lines.append(f"  wire {variables[1]} = ~{state};")
    if kind == "latch":
        enable = verilog_expression(attributes["enable"])
        data = verilog_expression(attributes["data_in"])
        lines += [
            "  always @*",
            f"    if (({enable}) === 1'b1) {state} = {data};",
            f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} = 1'bx;",
        ]
    else:
        clocked = attributes["clocked_on"].strip()
        edge = "negedge" if clocked.startswith("!") else "posedge"
        clock = clocked.lstrip("!").strip()
        active = "1'b0" if edge == "negedge" else "1'b1"
        lines.append(f"  wire next_{state} = {verilog_expression(attributes['next_state'])};")
        sensitivity = [f"{edge} {clock}"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        # An edge to or from an unknown clock may or may not have clocked the flop.
        clocked_body = [
            f"if ({clock} === {active}) {state} <= next_{state};",
            f"else if ({state} !== next_{state}) {state} <= 1'bx;",
        ]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear or preset:
            lines.append(f"  wire clear = {verilog_expression(clear or '0')};")
            lines.append(f"  wire preset = {verilog_expression(preset or '0')};")
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[
                attributes.get("clear_preset_var1", "X")]
            sensitivity += ["posedge clear", "posedge preset"]
            clocked_body = [
                f"if (clear === 1'b1 && preset === 1'b1) {state} <= {both};",
                f"else if (clear === 1'b1) {state} <= 1'b0;",
                f"else if (preset === 1'b1) {state} <= 1'b1;",
                f"else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                "else " + clocked_body[0],
                clocked_body[1],
            ]
        body = ["    " + line for line in clocked_body]
        lines.append(f"  always @({' or '.join(sensitivity)})")
        lines += body
    for pin in cell.outputs:
        lines.append(f"  assign {pin} = {verilog_expression(cell.function[pin])};")
    return lines


def module(cell):
    if cell.clock_gate:
        body = clock_gate_model(cell)
    elif cell.state:
        body = flop_model(cell)
    else:
        missing = [pin for pin in cell.outputs if pin not in cell.function]
        if missing:
            raise ValueError(f"{cell.name}: outputs without a function: {missing}")
        body = combinational_model(cell)
    ports = cell.inputs + cell.outputs
    declarations = [f"  input {pin};" for pin in cell.inputs] + [f"  output {pin};" for pin in cell.outputs]
    return [f"module {cell.name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""]


# NETLIST CELLS
def netlist_masters(paths):
    """Masters used in structural netlists, whether every use has no pins, and the modules defined."""
    used = {}
    defined = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    empty = match.group(3).strip().startswith(")")
                    used[match.group(1)] = used.get(match.group(1), True) and empty
    return used, defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--external", nargs="*", default=[], help="masters modelled elsewhere (macros)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in args.liberty + args.netlist:
        if not Path(path).is_file():
            sys.exit(f"FAIL: {path} is missing")
    used, defined = netlist_masters(args.netlist)
    wanted = set(used) - defined - set(args.external)
    cells = read_liberty(args.liberty, wanted)

    text = ["`timescale 1ns/1ps", ""]
    physical = []
    for name in sorted(wanted):
        if name in cells:
            text += module(cells[name])
        elif used[name]:
            physical.append(name)
            text += [f"module {name} ();", "endmodule", ""]
        else:
            sys.exit(f"FAIL: {name} has pins in the netlist and no Liberty cell")
    Path(args.output).write_text("\n".join(text))
    print(f"{len(wanted) - len(physical)} cell models, {len(physical)} physical-only cells ({' '.join(physical)})")


if __name__ == "__main__":
    main()
