import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

import gate_models
import gate_netlist

MARGIN = 64                                  # shift cycles beyond the longest chain
SEED = 7


def fail(message):
    print(f"SCAN-SIM FAIL: {message}")
    sys.exit(1)


# THREE-VALUED LOGIC
# None is an unknown value. It stands for macro outputs and for state that the
# stimulus does not set.
def NOT(value):
    return None if value is None else 1 - value


def AND(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def OR(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def XOR(*values):
    if None in values:
        return None
    return sum(values) & 1


HELPERS = {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR}


def compile_function(expression):
    return eval("lambda v: " + gate_models.python_expression(expression), dict(HELPERS))


def macro_pins(paths):
    """Pin directions of the macro simulation models, bus bits as pin[i]."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        name = re.search(r"module\s+(\w+)", text).group(1)
        pins = {}
        for direction, high, low, pin in re.findall(
                r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            if high:
                for index in range(int(low), int(high) + 1):
                    pins[f"{pin}[{index}]"] = direction
            else:
                pins[pin] = direction
        macros[name] = pins
    return macros


class Design:
    def __init__(self, netlists, liberty, macro_models):
        started = time.time()
        modules = gate_netlist.read_netlists(netlists)
        if "tps_top" not in modules:
            fail("no tps_top module in the netlists")
        self.flat = gate_netlist.Flat(modules, "tps_top")
        masters = {master for _, master, _ in self.flat.instances}
        self.cells = gate_models.read_liberty(liberty, masters)
        self.macros = macro_pins(macro_models)
        self.functions = {}
        self._pass = {}
        for name, cell in self.cells.items():
            expressions = dict(cell.function)
            if cell.state and cell.state[0] == "ff":
                expressions["@next"] = cell.state[2]["next_state"]
                for key in ("clear", "preset"):
                    if key in cell.state[2]:
                        expressions["@" + key] = cell.state[2][key]
            self.functions[name] = {pin: compile_function(text) for pin, text in expressions.items()}

        self.driver = {}
        self.loads = {}
        self.output_ports = {}
        for port, direction in self.flat.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.output_ports.setdefault(port, []).append(port)
        for index, (path, master, pins) in enumerate(self.flat.instances):
            directions = self.pin_directions(master)
            if directions is None:
                if pins:
                    fail(f"{path}: {master} has neither a Liberty cell nor a model")
                continue
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        print(f"read {len(self.flat.instances)} instances in {time.time() - started:.1f} s")

    def pin_directions(self, master):
        if master in self.cells:
            return self.cells[master].direction
        return self.macros.get(master)

    # CELL CLASSES
    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell.state is not None and {"SI", "SE"} <= set(cell.inputs)

    def is_sequential(self, master):
        cell = self.cells.get(master)
        return cell is not None and (cell.state is not None or cell.clock_gate is not None)

    def pass_parity(self, master):
        """0 for a buffer, 1 for an inverter, None for any other cell, from its function."""
        if master not in self._pass:
            self._pass[master] = self._pass_parity(master)
        return self._pass[master]

    def _pass_parity(self, master):
        cell = self.cells.get(master)
        if cell is None or cell.state or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = self.functions[master][cell.outputs[0]]
        pin = cell.inputs[0]
        low, high = function({pin: 0}), function({pin: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def shift_parity(self, master):
        """How a scan flop's output follows SI in shift: 0 as is, 1 inverted."""
        cell = self.cells[master]
        functions = self.functions[master]
        results = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                state = functions["@next"]({"SI": scan_in, "SE": 1, "D": data})
                output = functions[cell.outputs[0]]({cell.state[1][0]: state})
                results.add((scan_in, output))
        if results == {(0, 0), (1, 1)}:
            return 0
        if results == {(0, 1), (1, 0)}:
            return 1
        fail(f"{master} does not follow SI in shift")

    def output_net(self, index):
        path, master, pins = self.flat.instances[index]
        return pins.get(self.cells[master].outputs[0])

    # STRUCTURE
    def forward(self, net, parity, depth=0):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        if depth > 64:
            return found
        for index, pin in self.loads.get(net, []):
            master = self.flat.instances[index][1]
            if pin == "SI" and self.is_scan_flop(master):
                found.append(("flop", index, parity))
                continue
            step = self.pass_parity(master)
            if step is not None:
                output = self.output_net(index)
                if output is not None:
                    found += self.forward(output, parity ^ step, depth + 1)
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        return found

    def backward(self, net):
        """Source of a net through buffers and inverters, with the parity on the way."""
        parity = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, parity
            if source[0] == "port":
                return source, parity
            index, pin = source
            step = self.pass_parity(self.flat.instances[index][1])
            if step is None:
                return source, parity
            parity ^= step
            net = next(iter(self.flat.instances[index][2][name] for name in self.cells[self.flat.instances[index][1]].inputs))
        return None, parity

    def clock_path(self, index):
        """Clock port behind a flop and the clock gates on the way, or the cell where the trace stops."""
        net = self.flat.instances[index][2].get("CLK")
        gates = []
        for _ in range(64):
            if net is None:
                return None, gates
            source, _ = self.backward(net)
            if source is None:
                return None, gates
            if source[0] == "port":
                return source[1], gates
            gate_index, _ = source
            gate = self.cells.get(self.flat.instances[gate_index][1])
            if gate is None or gate.clock_gate is None:
                return self.flat.instances[gate_index][0], gates
            gates.append(gate_index)
            net = self.flat.instances[gate_index][2].get("CLK")
        return None, gates

    def trace_chains(self):
        problems = []
        scan_inputs = sorted((port for port in self.flat.ports if port.startswith("scan_in[")),
                             key=lambda port: int(port[8:-1]))
        chains = []
        placed = {}
        for scan_in in scan_inputs:
            number = int(scan_in[8:-1])
            flops, links = [], []
            targets = self.forward(scan_in, 0)
            end = None
            while True:
                if len(targets) != 1:
                    where = self.flat.instances[flops[-1]][0] if flops else scan_in
                    problems.append(f"chain {number} {'forks' if targets else 'is broken'} after {where} "
                                    f"({len(flops)} flops traced)")
                    break
                kind, target, parity = targets[0]
                links.append(parity)
                if kind == "port":
                    end = target
                    break
                if target in placed:
                    problems.append(f"chain {number} reaches {self.flat.instances[target][0]} "
                                    f"of chain {placed[target]} again")
                    break
                placed[target] = number
                flops.append(target)
                targets = self.forward(self.output_net(target), 0)
            if end is not None and end != f"scan_out[{number}]":
                problems.append(f"chain {number} starts at {scan_in} and ends at {end}")
            chains.append({"number": number, "flops": flops, "links": links, "end": end})

        # Scan enable and clock of every flop
        for chain in chains:
            roots = set()
            for index in chain["flops"]:
                source, parity = self.backward(self.flat.instances[index][2].get("SE"))
                if source != ("port", "scan_en") or parity:
                    problems.append(f"{self.flat.instances[index][0]} on chain {chain['number']} "
                                    f"takes SE from {source} rather than scan_en")
                roots.add(self.clock_path(index)[0])
            chain["clock"] = " ".join(sorted(str(root) for root in roots))
            if len(roots) > 1:
                problems.append(f"chain {chain['number']} mixes clocks: {chain['clock']}")

        scan_flops = [index for index, (_, master, _) in enumerate(self.flat.instances) if self.is_scan_flop(master)]
        off_chain = [self.flat.instances[index][0] for index in scan_flops if index not in placed]
        if off_chain:
            problems.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[:3]}")
        return chains, scan_flops, problems

    # CAPTURE
    def evaluate(self, sources):
        """Every net from the sources, through the combinational cells in order."""
        values = dict(sources)
        values["1'b0"] = 0
        values["1'b1"] = 1
        pending = []
        for index, (path, master, pins) in enumerate(self.flat.instances):
            cell = self.cells.get(master)
            if cell is None or cell.state or cell.clock_gate:
                continue
            pending.append(index)
        order = self._order(pending)
        for index in order:
            path, master, pins = self.flat.instances[index]
            cell = self.cells[master]
            inputs = {pin: values.get(pins.get(pin)) for pin in cell.inputs}
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = self.functions[master][pin](inputs)
        return values

    def _order(self, pending):
        if hasattr(self, "_topological"):
            return self._topological
        combinational = set(pending)
        waiting = {}
        users = {}
        for index in pending:
            path, master, pins = self.flat.instances[index]
            count = 0
            for pin in self.cells[master].inputs:
                source = self.driver.get(pins.get(pin))
                if source is not None and source[0] != "port" and source[0] in combinational:
                    count += 1
                    users.setdefault(source[0], []).append(index)
            waiting[index] = count
        ready = [index for index in pending if waiting[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} combinational cells sit on loops")
        self._topological = order
        return order

    def pin_values(self, values, index):
        path, master, pins = self.flat.instances[index]
        return {pin: values.get(net) for pin, net in pins.items()}

    def next_state(self, values, index):
        master = self.flat.instances[index][1]
        functions = self.functions[master]
        inputs = self.pin_values(values, index)
        clear = functions["@clear"](inputs) if "@clear" in functions else 0
        preset = functions["@preset"](inputs) if "@preset" in functions else 0
        if clear == 1:
            return 0
        if preset == 1:
            return 1
        if clear is None or preset is None:
            return None
        return functions["@next"](inputs)


def flop_output(design, index, state):
    if state is None:
        return None
    master = design.flat.instances[index][1]
    cell = design.cells[master]
    return design.functions[master][cell.outputs[0]]({cell.state[1][0]: state})


INPUT_FIELDS = [("quad_valid", 1), ("quad_data", 272), ("res_ready", 1), ("l2req_ready", 1),
                ("fill_valid", 1), ("fill_data", 264), ("ahb_hsel", 1), ("ahb_haddr", 12),
                ("ahb_htrans", 2), ("ahb_hwrite", 1), ("ahb_hsize", 3), ("ahb_hwdata", 32),
                ("ahb_hready", 1)]


def prepare(args):
    for path in args.netlist + args.liberty + args.macro:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("chains.json", "expected.txt", "stimulus.hex", "inputs.hex", "scan_sim.txt"):
        (out / name).unlink(missing_ok=True)
    design = Design(args.netlist, args.liberty, args.macro)
    chains, scan_flops, problems = design.trace_chains()
    for chain in chains:
        print(f"chain {chain['number']:2d}: {len(chain['flops']):5d} flops on {chain['clock']}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} structural problems in the scan chains")
    print(f"{len(scan_flops)} scan flops, all on the {len(chains)} chains")

    # Shift parity of every link and flop, from the cells' functions
    for chain in chains:
        chain["flop_parity"] = [design.shift_parity(design.flat.instances[index][1]) for index in chain["flops"]]
        chain["parity"] = (sum(chain["links"]) + sum(chain["flop_parity"])) & 1

    # STIMULUS
    generator = random.Random(SEED)
    longest = max(len(chain["flops"]) for chain in chains)
    load = longest + MARGIN
    capture = load
    cycles = 2 * load + 1
    scan_en = [0 if cycle == capture else 1 for cycle in range(cycles)]
    scan_in = [generator.getrandbits(23) for _ in range(cycles)]
    inputs = {name: generator.getrandbits(width) for name, width in INPUT_FIELDS}
    inputs["ahb_hsize"] = 2
    packed = 0
    for name, width in INPUT_FIELDS:
        packed = (packed << width) | inputs[name]
    (out / "inputs.hex").write_text(f"{packed:x}\n")
    (out / "stimulus.hex").write_text("".join(f"{(enable << 23) | bits:06x}\n"
                                              for enable, bits in zip(scan_en, scan_in)))

    # EXPECTED SCAN OUT
    # A flop's output after a shift is its input bit through the links and flops before
    # it, each adding its own inversion, so no cycle needs to be stepped.
    outputs = {}
    for chain in chains:
        inversion = 0
        chain["inversion"] = []
        for position, index in enumerate(chain["flops"]):
            inversion ^= chain["links"][position] ^ chain["flop_parity"][position]
            chain["inversion"].append(inversion)
            source = capture - 1 - position
            outputs[index] = ((scan_in[source] >> chain["number"]) & 1) ^ inversion
    others = [index for index, (_, master, _) in enumerate(design.flat.instances)
              if design.is_sequential(master) and not design.is_scan_flop(master)
              and design.cells[master].clock_gate is None]
    captured = capture_state(design, outputs, others, inputs, scan_in[capture])

    expected = [[None] * len(chains) for _ in range(cycles)]
    for column, chain in enumerate(chains):
        length = len(chain["flops"])
        if not length:
            continue
        for cycle in range(cycles):
            if capture < cycle <= capture + length:
                position = length - (cycle - capture)
                value = captured["outputs"][chain["flops"][position]]
                if value is not None:
                    value ^= chain["parity"] ^ chain["inversion"][position]
            elif cycle >= length and not (cycle - length <= capture < cycle):
                value = ((scan_in[cycle - length] >> chain["number"]) & 1) ^ chain["parity"]
            else:
                value = None
            expected[cycle][column] = value

    lines = ["".join("x" if value is None else str(value) for value in reversed(row)) for row in expected]
    (out / "expected.txt").write_text("\n".join(lines) + "\n")
    summary = {
        "cycles": cycles, "load": load, "capture": capture,
        "scan_in": scan_in,
        "chains": [{"number": chain["number"], "length": len(chain["flops"]), "clock": chain["clock"],
                    "parity": chain["parity"], "end": chain["end"],
                    "first": design.flat.instances[chain["flops"][0]][0] if chain["flops"] else None,
                    "last": design.flat.instances[chain["flops"][-1]][0] if chain["flops"] else None}
                   for chain in chains],
        "capture_counts": captured["counts"],
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    counts = captured["counts"]
    print(f"capture: {counts['predicted']} of {counts['flops']} flops predicted, "
          f"{counts['changed']} of them change, {counts['held']} held by their clock gates, "
          f"{counts['unknown']} unknown")
    print(f"stimulus: {load} shift cycles, one capture cycle, {load} shift cycles")


def capture_state(design, outputs, others, inputs, scan_in):
    """Output of every scan flop after one functional clock with scan_en low."""
    sources = {}
    for name, width in INPUT_FIELDS:
        for bit in range(width):
            port = f"{name}[{bit}]" if width > 1 else name
            sources[port] = (inputs[name] >> bit) & 1
    for bit in range(23):
        sources[f"scan_in[{bit}]"] = (scan_in >> bit) & 1
    sources.update({"clk": 0, "hclk": 0, "rst_n": 1, "ahb_hresetn": 1, "scan_en": 0})
    for index, value in outputs.items():
        sources[design.output_net(index)] = value

    # Flops off the chains (the reset synchronizer) settle within a few clocks of the load.
    settled = {index: None for index in others}
    for _ in range(3):
        for index, value in settled.items():
            sources[design.output_net(index)] = value
        values = design.evaluate(sources)
        settled = {index: flop_output(design, index, design.next_state(values, index)) for index in others}
    for index, value in settled.items():
        sources[design.output_net(index)] = value
    values = design.evaluate(sources)

    new_outputs = {}
    counts = {"flops": len(outputs), "predicted": 0, "changed": 0, "held": 0, "unknown": 0}
    gate_open = {}
    for index, old in outputs.items():
        root, gates = design.clock_path(index)
        clocked = 1 if root in ("clk", "hclk") else None
        for gate in gates:
            if gate not in gate_open:
                pins = design.pin_values(values, gate)
                gate_open[gate] = OR(pins.get("ENA"), pins.get("SE"))
            clocked = AND(clocked, gate_open[gate])
        if clocked == 0:
            new = old
            counts["held"] += 1
        elif clocked == 1:
            new = flop_output(design, index, design.next_state(values, index))
        else:
            new = None
        new_outputs[index] = new
        if new is None:
            counts["unknown"] += 1
        else:
            counts["predicted"] += 1
            counts["changed"] += int(new != old)
    return {"outputs": new_outputs, "counts": counts}


def check(args):
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    expected = (out / "expected.txt").read_text().split()
    log = Path(args.log)
    if not log.is_file():
        fail(f"{log} is missing: the simulation did not run")
    observed = {}
    for line in log.read_text().split("\n"):
        if line.strip():
            cycle, value = line.split()
            observed[int(cycle)] = int(value, 16)
    cycles, load, capture = summary["cycles"], summary["load"], summary["capture"]
    if len(observed) != cycles:
        fail(f"the simulation logged {len(observed)} of {cycles} cycles")
    scan_in = summary["scan_in"]

    problems = []
    rows = []
    compared = 0
    for chain in summary["chains"]:
        number, length = chain["number"], chain["length"]
        column = len(expected[0]) - 1 - number
        phases = {"load": [0, 0], "captured": [0, 0], "resumed": [0, 0]}
        for cycle in range(cycles):
            want = expected[cycle][column]
            if want == "x":
                continue
            got = (observed[cycle] >> number) & 1
            phase = "load" if cycle <= capture else ("captured" if cycle <= capture + length else "resumed")
            phases[phase][0] += 1
            if got != int(want):
                phases[phase][1] += 1
        compared += sum(count for count, _ in phases.values())

        # Length and inversion seen at scan_out, from the patterns alone
        measured = None
        for delay in range(1, load):
            windows = [range(0, capture - delay), range(capture + 1, cycles - delay)]
            if sum(len(window) for window in windows) < 32:
                break
            flip = None
            for first in (cycle for window in windows for cycle in window):
                second = first + delay
                bit = ((scan_in[first] >> number) & 1) ^ ((observed[second] >> number) & 1)
                if flip is None:
                    flip = bit
                elif bit != flip:
                    break
            else:
                measured = (delay, flip)
                break
        row = (number, chain["clock"], length, chain["parity"], measured, phases)
        rows.append(row)
        if measured != (length, chain["parity"]):
            problems.append(f"chain {number}: the netlist has {length} flops and parity {chain['parity']}, "
                            f"the simulation shows {measured}")
        for phase, (count, wrong) in phases.items():
            if wrong:
                problems.append(f"chain {number}: {wrong} of {count} {phase} bits differ")
        if length and phases["captured"][0] == 0:
            problems.append(f"chain {number}: no captured bit could be predicted")

    report = ["chain  clock  flops  inversion  measured  load bits  captured bits  resumed bits  errors"]
    for number, clock, length, parity, measured, phases in rows:
        shown = f"{measured[0]}/{measured[1]}" if measured else "none"
        errors = sum(wrong for _, wrong in phases.values())
        report.append(f"{number:5d}  {clock:5s}  {length:5d}  {parity:9d}  {shown:>8s}  {phases['load'][0]:9d}  "
                      f"{phases['captured'][0]:13d}  {phases['resumed'][0]:12d}  {errors:6d}")
    counts = summary["capture_counts"]
    report.append(f"capture cycle {capture}: {counts['predicted']} of {counts['flops']} flops predicted, "
                  f"{counts['changed']} change, {counts['held']} held by clock gates, {counts['unknown']} unknown")
    (out / "scan_sim.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} problems in {len(rows)} chains")
    total = sum(chain["length"] for chain in summary["chains"])
    print(f"SCAN-SIM PASS: {len(rows)} chains, {total} flops, {compared} scan_out bits compared "
          f"over {cycles} cycles with one capture")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--macro", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    if args.step == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
