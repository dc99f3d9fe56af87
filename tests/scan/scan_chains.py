#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  Scan chain trace and rules on a netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8
HCLK_CHAIN = 7
CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "hclk"
LENGTH_SPREAD = 0.05

# Exit codes: rule broken, or inputs unusable so that nothing can be simulated
RULE_FAILED = 1
INPUT_FAILED = 2


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)")
ASSIGN = re.compile(r"\bassign\s+([A-Za-z_]\w*)\s*=\s*([^;]+);")


def single_input_kind(body, output, input_pin):
    assigns = {lhs: rhs.strip() for lhs, rhs in ASSIGN.findall(body)}
    expression = assigns.get(output)
    inverted = False
    for _ in range(16):
        if expression is None:
            return None
        while expression.startswith("~"):
            inverted = not inverted
            expression = expression[1:].strip()
        if expression == input_pin:
            return "inverter" if inverted else "buffer"
        expression = assigns.get(expression)
    return None


def read_models(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read cell models {path}: {error}")
        for name, body in MODULE.findall(text):
            pins = {}
            for direction, _, pin in DIRECTION.findall(body):
                pins[pin] = direction
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            kind = "other"
            if "GCLK" in outputs and "CLK" in inputs:
                kind = "clock_gate"
            elif {"SCD", "SCE", "CLK"} <= set(inputs) and "Q" in outputs:
                kind = "scan_flop"
            elif "posedge" in body or "negedge" in body:
                kind = "flop"
            elif "D" in inputs and "Q" in outputs and ("GATE" in inputs or "GATE_N" in inputs):
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1:
                kind = single_input_kind(body, outputs[0], inputs[0]) or "other"
            cells[name] = {"pins": pins, "kind": kind, "inputs": inputs, "outputs": outputs}
    if not cells:
        raise InputError("no cell models read")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$")
CONSTANT = re.compile(r"^\d*'[bB][01]$")


def net_name(expression):
    expression = expression.strip()
    if CONSTANT.match(expression):
        return expression
    match = NET.match(expression)
    if not match:
        return None
    base, index = match.groups()
    if base.startswith("\\"):
        base = base[1:]
    return base + (index.replace(" ", "") if index else "")


class Netlist:

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        self.read(path)
        self.connect()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
        if not body:
            raise InputError(f"{path}: no module found")
        if re.search(r"\bmodule\b", body.group(1)):
            raise InputError(f"{path}: more than one module; a flat netlist is expected")

        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(*declaration.groups())
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                first, second = net_name(left), net_name(right)
                if first is None or second is None:
                    raise InputError(f"{path}: cannot read '{statement[:80]}'")
                self.join(first, second)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise InputError(f"{path}: cannot read '{statement[:80]}'")
            self.add_instance(path, *instance.groups())

    def declare(self, kind, _, msb, lsb, names):
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if kind == "wire" or not name:
                continue
            if msb is None:
                self.ports[name] = kind
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = kind

    def add_instance(self, path, cell, name, connections):
        if name.startswith("\\"):
            name = name[1:]
        if cell not in self.cells:
            raise InputError(f"{path}: {name} is a {cell}, which has no cell model")
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            # Buses connect only macros, which no chain passes
            if expression.startswith("{") or not expression:
                continue
            net = net_name(expression)
            if net is None:
                raise InputError(f"{path}: {name}.{pin}: cannot read '{expression[:60]}'")
            pins[pin] = net
        self.instances[name] = {"cell": cell, "pins": pins}

    def connect(self):
        for name, instance in self.instances.items():
            directions = self.cells[instance["cell"]]["pins"]
            for pin, net in instance["pins"].items():
                net = self.find(net)
                instance["pins"][pin] = net
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, port))
            elif direction == "output":
                self.output_ports.setdefault(net, []).append(port)

    def kind(self, name):
        return self.cells[self.instances[name]["cell"]]["kind"]

    def pin_net(self, name, pin):
        return self.instances[name]["pins"].get(pin)

    def output_net(self, name):
        outputs = self.cells[self.instances[name]["cell"]]["outputs"]
        return self.pin_net(name, outputs[0])

    # Next scan inputs through buffers and inverters
    def scan_successors(self, net):
        found = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("scan_flop", name, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, inverted))
                elif kind == "buffer":
                    pending.append((self.output_net(name), inverted))
                elif kind == "inverter":
                    pending.append((self.output_net(name), not inverted))
        return found

    # Clock port through buffers, inverters and clock gates
    def clock_source(self, net):
        inverted = False
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            name, pin = drivers[0]
            if name is None:
                return pin, inverted
            kind = self.kind(name)
            if kind == "buffer":
                net = self.pin_net(name, self.cells[self.instances[name]["cell"]]["inputs"][0])
            elif kind == "inverter":
                net = self.pin_net(name, self.cells[self.instances[name]["cell"]]["inputs"][0])
                inverted = not inverted
            elif kind == "clock_gate":
                net = self.pin_net(name, "CLK")
            else:
                return None, inverted
        return None, inverted


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace_chain(netlist, chain):
    errors = []
    members = []
    seen = set()
    net = netlist.find(f"scan_in[{chain}]")
    previous = f"scan_in[{chain}]"
    while True:
        successors = netlist.scan_successors(net)
        if not successors:
            errors.append(f"ends at {previous}: no scan input or scan_out follows")
            break
        if len(successors) > 1:
            names = ", ".join(name for _, name, _ in successors[:4])
            errors.append(f"forks after {previous} into {names}")
            break
        kind, name, inverted = successors[0]
        if inverted:
            errors.append(f"inverting path from {previous} to {name}")
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"ends on {name}")
            break
        if name in seen:
            errors.append(f"loops back to {name}")
            break
        seen.add(name)
        members.append(name)
        previous = name
        net = netlist.pin_net(name, "Q")
    return members, errors


def read_chain_file(path):
    chains = {chain: [] for chain in range(CHAINS)}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chain file {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = re.match(r"^(\d+)\s+(\S+)$", line.strip())
        if not match or int(match.group(1)) not in chains:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
        chains[int(match.group(1))].append(match.group(2).replace("\\", ""))
    for chain, members in chains.items():
        if not members:
            raise InputError(f"{path}: chain {chain} is empty")
    return chains


def check_domains(netlist, chain, members):
    errors = []
    sources = []
    for name in members:
        pin = "CLK" if netlist.kind(name) == "scan_flop" else "GATE_N"
        source, inverted = netlist.clock_source(netlist.pin_net(name, pin))
        sources.append(source if source and not inverted else f"{source or 'no clock port'} (inverted or untraced)")
    latches = [index for index, name in enumerate(members) if netlist.kind(name) == "latch"]

    if chain != HCLK_CHAIN:
        if latches:
            errors.append(f"latch {members[latches[0]]} in a core_clk chain")
        for name, source in zip(members, sources):
            if source != CORE_CLOCK:
                errors.append(f"{name} is clocked by {source}, not {CORE_CLOCK}")
                break
        return errors, f"{CORE_CLOCK} {len(members)}"

    if len(latches) != 1:
        return [f"{len(latches)} lockup latches, one expected"], ""
    split = latches[0]
    latch = members[split]
    if netlist.cells[netlist.instances[latch]["cell"]]["pins"].get("GATE_N") != "input" or sources[split] != FABRIC_CLOCK:
        errors.append(f"lockup latch {latch} is not open while {FABRIC_CLOCK} is low")
    if split == 0:
        errors.append(f"no {FABRIC_CLOCK} register ahead of the lockup latch")
    for name, source in zip(members[:split], sources[:split]):
        if source != FABRIC_CLOCK:
            errors.append(f"{name} ahead of the lockup latch is clocked by {source}, not {FABRIC_CLOCK}")
            break
    for name, source in zip(members[split + 1:], sources[split + 1:]):
        if source != CORE_CLOCK:
            errors.append(f"{name} behind the lockup latch is clocked by {source}, not {CORE_CLOCK}")
            break
    return errors, f"{FABRIC_CLOCK} {split}, lockup latch, {CORE_CLOCK} {len(members) - split - 1}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_models(arguments.models)
        netlist = Netlist(arguments.netlist, cells)
        expected = read_chain_file(arguments.chains)
    except InputError as error:
        print(f"SCAN TRACE FAIL: {error}")
        return INPUT_FAILED

    for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]:
        if port not in netlist.ports:
            print(f"SCAN TRACE FAIL: netlist has no port {port}")
            return INPUT_FAILED

    lengths = {}
    failed = set()
    chained = set()
    general_errors = []
    for chain in range(CHAINS):
        members, errors = trace_chain(netlist, chain)
        chained.update(members)
        complete = not errors
        registers = [name for name in members if netlist.kind(name) != "latch"]

        # The tester's patterns follow the stitched order, so it must match exactly
        if members != expected[chain]:
            position = next((index for index, (traced, listed) in enumerate(zip(members, expected[chain])) if traced != listed),
                            min(len(members), len(expected[chain])))
            traced = members[position] if position < len(members) else "end of chain"
            listed = expected[chain][position] if position < len(expected[chain]) else "end of chain"
            errors.append(f"chain file differs at position {position}: netlist {traced}, file {listed}")

        description = ""
        if complete:
            domain_errors, description = check_domains(netlist, chain, members)
            errors.extend(domain_errors)
            if registers and "first_stage" in registers[-1]:
                errors.append(f"ends on a synchronizer's first stage {registers[-1]}")

        # A broken chain is simulated with its length from the chain file
        if complete:
            lengths[chain] = len(registers)
        else:
            lengths[chain] = sum(1 for name in expected[chain]
                                 if name not in netlist.instances or netlist.kind(name) != "latch")

        if errors:
            failed.add(chain)
        status = "ok" if not errors else "FAIL"
        print(f"chain {chain}  registers {lengths[chain]:5d}  {description or 'trace incomplete'}  {status}")
        for error in errors:
            print(f"    {error}")

    unchained = sorted(name for name, instance in netlist.instances.items()
                       if cells[instance["cell"]]["kind"] in ("scan_flop", "flop", "latch") and name not in chained)
    if unchained:
        general_errors.append(f"{len(unchained)} registers or latches outside every chain, first {', '.join(unchained[:4])}")

    shortest, longest = min(lengths.values()), max(lengths.values())
    if longest > shortest * (1 + LENGTH_SPREAD):
        general_errors.append(f"chain lengths {shortest} to {longest} differ by more than {LENGTH_SPREAD:.0%}")

    for error in general_errors:
        print(f"    {error}")

    mask = sum(1 << chain for chain in failed)
    with open(arguments.plusargs, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+chain_length_{chain}={lengths[chain]}\n")
        plusargs.write(f"+trace_failed={mask}\n")

    total = sum(lengths.values())
    if failed or general_errors:
        print(f"SCAN TRACE FAIL: {len(failed)} chains, {len(general_errors)} general faults, {total} registers")
        return RULE_FAILED
    print(f"SCAN TRACE PASS: {CHAINS} chains, {total} registers, lengths {shortest} to {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
