import math
import re

import odb
from openroad import Design, Tech


class Level:
    def __init__(self, level, odb_path):
        self.name = level
        self.tech_view = Tech()
        self.design = Design(self.tech_view)
        self.design.readDb(odb_path)
        self.block = self.design.getBlock()
        self.tech = self.block.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.design.evalTclString(f"source flow/settings/{level}.tcl")

    def setting(self, name, default=None):
        if self.design.evalTclString(f"info exists ::{name}") != "1":
            if default is None:
                raise KeyError(f"flow/settings/{self.name}.tcl has no {name}")
            return default
        return self.design.evalTclString(f"set ::{name}")

    def um(self, value):
        return int(round(value * self.dbu))

    def to_um(self, value):
        return value / self.dbu

    def core(self):
        return self.block.getCoreArea()

    def die(self):
        return self.block.getDieArea()

    def write(self, path):
        self.design.writeDb(path)


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


SCAN_FLOP = r"SDF[HL]x\d_ASAP7_75t_\w+"
PASS_THROUGH = r"(BUF|INV|HB\d)x\w+|CKINV\w+"


def driver(net):
    """The output pin or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(net):
    """Port behind a clock pin, traced back through buffers, inverters and clock gates."""
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(PASS_THROUGH, master):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}"
        if net is None:
            return None
    return None


def data_source(net):
    """The flop behind a data pin, seen through buffers and inverters."""
    for _ in range(8):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.match(PASS_THROUGH, master):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
            if net is None:
                return None
        elif inst.getMaster().isSequential() and not inst.getMaster().isBlock():
            return inst
        else:
            return None
    return None


def tie_cells(net):
    """The tie cell and buffers behind a constant net, or None for a live one."""
    cells = []
    for _ in range(8):
        source = driver(net)
        if source is None:
            return cells
        if isinstance(source, odb.dbBTerm):
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        cells.append(inst)
        if master.startswith("TIE"):
            return cells
        if not re.match(PASS_THROUGH, master):
            return None
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        if net is None:
            return cells
    return None


def scan_domains(block):
    """Scan flops grouped by the clock port behind them."""
    domains = {}
    for inst in block.getInsts():
        if re.fullmatch(SCAN_FLOP, inst.getMaster().getName()):
            net = inst.findITerm("CLK").getNet()
            root = clock_root(net) if net is not None else None
            domains.setdefault(root, []).append(inst)
    return domains


def crossing_flops(domains):
    """Flops fed straight from a flop on another clock, each with the flop that it feeds
    straight in turn, which makes it a synchronizer's first stage, or None."""
    stages = {}
    for root, flops in domains.items():
        for flop in flops:
            feeder = data_source(flop.findITerm("D").getNet())
            if feeder is None:
                continue
            clock = feeder.findITerm("CLK")
            feeder_root = clock_root(clock.getNet()) if clock is not None and clock.getNet() is not None else None
            if feeder_root != root:
                stages[flop] = None
    for flops in domains.values():
        for flop in flops:
            feeder = data_source(flop.findITerm("D").getNet())
            if feeder in stages and stages[feeder] is None:
                stages[feeder] = flop
    return stages


def bus_bits(level, name):
    """Bits of a port in order from bit 0, or one slice of them (name@k/n)."""
    match = re.fullmatch(r"(.+)@(\d+)/(\d+)", name)
    base, part, parts = (match.group(1), int(match.group(2)), int(match.group(3))) if match else (name, 0, 1)
    bits = []
    for bterm in level.block.getBTerms():
        found = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", bterm.getName())
        if found:
            bits.append((int(found.group(1) or 0), bterm))
    bits.sort(key=lambda bit: bit[0])
    size = len(bits) // parts
    chosen = bits[part * size:(part + 1) * size] if part < parts - 1 else bits[part * size:]
    return [bterm for _, bterm in chosen]
