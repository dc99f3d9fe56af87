#!/usr/bin/env python3
# ==============================================================================
# check_reset_domains.py  hresetn reach into the core_clk domain
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RESET_PORT = "hresetn"
CORE_CLOCK = "core_clk"
TEST_PORT = "test_mode"
CLOCK_GATE = "sg13g2_slgcp_1"
YOSYS_TIMEOUT = 1200

# Liberty views that give the kit cells and macros their pin directions
KIT = "ihp-sg13g2/libs.ref"
STDCELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = "sg13g2_sram/lib/{}_typ_1p20V_25C.lib"

# The only crossings allowed: the first stage of a two-register synchronizer
# on core_clk, fed straight by the named signal and feeding only its second
# stage. Each must still have that form, or the check fails.
EXEMPTIONS = {
    "u_bridge.u_req_sync.first_stage": (
        "u_bridge.req",
        "request of the four-phase handshake, cleared by hresetn in the hclk half",
    ),
    "u_bridge.u_hclk_reset_sync.first_stage": (
        RESET_PORT,
        "hresetn taken into core_clk to reset the core half of the bridge",
    ),
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
WHOLE = {
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$bweqx",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux",
}
IGNORED = {"$scopeinfo"}

# Flip-flops: their asynchronous controls; every other input but CLK is a
# synchronous input
FLOPS = {
    "$dff": [],
    "$dffe": [],
    "$sdff": [],
    "$sdffe": [],
    "$sdffce": [],
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$aldff": ["ALOAD"],
    "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
}

PIN_KIND = {
    "D": "data or enable",
    "AD": "reset value",
    "EN": "enable",
    "SRST": "synchronous reset",
    "ARST": "reset",
    "ALOAD": "reset",
    "SET": "set",
    "CLR": "reset",
    "GATE": "clock-gate enable",
    "SCE": "clock-gate enable",
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist from Yosys
# ------------------------------------------------------------------------------

def run_yosys(rtl_root, out):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    try:
        design = json.load(open(os.path.join(rtl_root, "design.json")))
        top = design["top"]
        files = [os.path.join(rtl_root, name) for name in design["files"]]
        macros = design.get("macros") or []
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {rtl_root}/design.json: {error}")

    libraries = [STDCELL_LIBERTY] + [MACRO_LIBERTY.format(macro) for macro in macros]
    libraries = [os.path.join(os.environ["PDK_ROOT"], KIT, library) for library in libraries]
    for path in files + libraries:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    netlist = os.path.join(out, "netlist.json")
    script = os.path.join(out, "reset_domains.ys")
    log = os.path.join(out, "yosys.log")
    for path in (netlist, log):
        if os.path.exists(path):
            os.remove(path)

    # test_mode is tied low, so that the scan bypasses fold away
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [
        f"read_slang --top {top} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        f"select -assert-count 1 {top}/{TEST_PORT}",
        f"delete -port {top}/{TEST_PORT}",
        f"connect -set {TEST_PORT} 1'b0",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {YOSYS_TIMEOUT} s, see {log}")
    if result.returncode != 0:
        tail = result.stdout.decode(errors="replace").strip().splitlines()[-5:]
        raise CheckError(f"yosys failed (exit {result.returncode}), see {log}: " + " | ".join(tail))

    try:
        data = json.load(open(netlist))
        return top, data["modules"][top], set(macros)
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot parse {netlist}: {error}")


# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------

class Design:

    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.fanout = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.macro_cells = {}
        self.port_of = {}
        self.names = {}

        for port, entry in self.ports.items():
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    if entry["direction"] == "input":
                        self.driver[bit] = ("port", port)
                    else:
                        self.port_of[bit] = port

        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in IGNORED:
                continue
            directions = cell["port_directions"]
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
            if kind in BITWISE or kind in WHOLE or kind in ("$mux", "$pmux", "$bwmux"):
                self.add_comb(name, cell)
            elif kind in FLOPS:
                self.flops[name] = cell
            elif kind == CLOCK_GATE:
                self.gates[name] = cell
            elif kind in self.macros:
                self.macro_cells[name] = cell
            else:
                raise CheckError(f"cell type {kind} of {name} is unknown to this check")

        # Public names, shortest first
        for net, entry in sorted(self.netnames.items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = (net, index, entry["hide_name"])

    def add_comb(self, name, cell):
        pins = cell["connections"]
        output = pins["Y"]
        kind = cell["type"]
        width = len(output)
        if kind in BITWISE and all(len(pins[pin]) == width for pin in pins if pin != "Y"):
            for pin in pins:
                if pin != "Y":
                    for index, bit in enumerate(pins[pin]):
                        self.fanout[bit].append([output[index]])
        elif kind == "$mux":
            for pin in ("A", "B"):
                for index, bit in enumerate(pins[pin]):
                    self.fanout[bit].append([output[index]])
            for bit in pins["S"]:
                self.fanout[bit].append(output)
        elif kind == "$bwmux":
            for pin in ("A", "B", "S"):
                for index, bit in enumerate(pins[pin]):
                    self.fanout[bit].append([output[index]])
        elif kind == "$pmux":
            for index, bit in enumerate(pins["A"]):
                self.fanout[bit].append([output[index]])
            for index, bit in enumerate(pins["B"]):
                self.fanout[bit].append([output[index % width]])
            for bit in pins["S"]:
                self.fanout[bit].append(output)
        else:
            for pin, bits in pins.items():
                if pin != "Y":
                    for bit in bits:
                        self.fanout[bit].append(output)

    def reach(self, seeds):
        """Bits reached from seeds through combinational cells only"""
        seen = {bit for bit in seeds if isinstance(bit, int)}
        stack = list(seen)
        while stack:
            bit = stack.pop()
            for outputs in self.fanout.get(bit, ()):
                for target in outputs:
                    if isinstance(target, int) and target not in seen:
                        seen.add(target)
                        stack.append(target)
        return seen

    def register_name(self, name):
        """Register named by its output net, or by its cell"""
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        outputs = self.cells[name]["connections"].get("Q", [])
        public = [bit for bit in outputs if isinstance(bit, int) and bit in self.names and self.names[bit][2] == 0]
        if public:
            return self.names[public[0]][0]
        return name

    def clock_root(self, bit, owner):
        """Input port behind a clock pin, and the clock gates on the way"""
        gates = []
        for _ in range(64):
            if not isinstance(bit, int):
                return None, gates
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"clock of {owner} is undriven")
            if source[0] == "port":
                return source[1], gates
            cell_name, pin, index = source
            cell = self.cells[cell_name]
            if cell["type"] == CLOCK_GATE and pin == "GCLK":
                gates.append(cell_name)
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$buf", "$pos", "$not") and len(cell["connections"]["A"]) > index:
                bit = cell["connections"]["A"][index]
            else:
                raise CheckError(f"clock of {owner} comes from {cell['type']} {cell_name}, unknown to this check")
        raise CheckError(f"clock of {owner} passes more than 64 cells")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def natural(item):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)] for text in item]


def check(design):
    problems = []

    for port in (RESET_PORT, CORE_CLOCK):
        entry = design.ports.get(port)
        if entry is None or entry["direction"] != "input":
            raise CheckError(f"input port {port} not found")
    test = design.netnames.get(TEST_PORT)
    if test is None or any(bit != "0" for bit in test["bits"]):
        raise CheckError(f"{TEST_PORT} not found, or not held at 0")
    reset_bits = [bit for bit in design.ports[RESET_PORT]["bits"] if isinstance(bit, int)]

    # Clock domain of every flop, clock gate and macro
    domain = {}
    behind = defaultdict(list)
    for name, cell in design.flops.items():
        root, gates = design.clock_root(cell["connections"]["CLK"][0], name)
        if root is None:
            raise CheckError(f"flop {name} has a constant clock")
        domain[name] = root
        for gate in gates:
            behind[gate].append(name)
    for name, cell in design.gates.items():
        domain[name], _ = design.clock_root(cell["connections"]["CLK"][0], name)
    for name, cell in design.macro_cells.items():
        roots = set()
        for pin, bits in cell["connections"].items():
            if pin.endswith("CLK") and cell["port_directions"][pin] == "input":
                root, _ = design.clock_root(bits[0], name)
                if root is not None:
                    roots.add(root)
        if len(roots) != 1:
            raise CheckError(f"macro {name} has clocks {sorted(roots)}, expected one")
        domain[name] = roots.pop()

    # (a) Flops cleared or set asynchronously by hresetn, directly or through
    # flops that it clears
    cleared = set()
    seeds = set(reset_bits)
    reached = design.reach(seeds)
    while True:
        added = []
        for name, cell in design.flops.items():
            if name in cleared:
                continue
            pins = cell["connections"]
            if any(bit in reached for pin in FLOPS[cell["type"]] for bit in pins[pin]):
                added.append(name)
        if not added:
            break
        for name in added:
            cleared.add(name)
            seeds.update(bit for bit in design.cells[name]["connections"]["Q"] if isinstance(bit, int))
        reached = design.reach(seeds)

    # Sources: the port and every cleared flop, by register name
    sources = defaultdict(set)
    sources[RESET_PORT].update(reset_bits)
    for name in cleared:
        register = design.register_name(name)
        sources[register].update(bit for bit in design.cells[name]["connections"]["Q"] if isinstance(bit, int))

    # Exemptions still in their form
    exempt = {}
    for register, (source, reason) in EXEMPTIONS.items():
        flops = [name for name in design.flops if design.register_name(name) == register]
        if not flops:
            problems.append(f"exemption {register} no longer exists")
            continue
        if source not in sources:
            problems.append(f"exemption {register}: its source {source} is not cleared by {RESET_PORT}")
            continue
        for name in flops:
            pins = design.cells[name]["connections"]
            outputs = [bit for bit in pins["Q"] if isinstance(bit, int)]
            loads = [load for bit in outputs for load in design.loads.get(bit, ())]
            fed = all(bit in sources[source] for bit in pins["D"])
            stages = {load[0] for load in loads}
            single = (len(stages) == 1 and all(load[1] == "D" for load in loads)
                      and next(iter(stages)) in design.flops
                      and domain[next(iter(stages))] == domain[name]
                      and not any(bit in design.port_of for bit in outputs))
            if domain[name] != CORE_CLOCK or not fed or not single:
                problems.append(f"exemption {register} is no longer the first stage of a two-register "
                                f"synchronizer on {CORE_CLOCK} fed straight by {source}")
            else:
                exempt[name] = register

    # (b) Cleared sources reaching an input of a core_clk register that
    # hresetn does not clear
    violations = set()
    crossings = 0
    exemptions_used = set()
    for source, bits in sorted(sources.items()):
        reached = design.reach(bits)
        for bit in reached:
            for cell_name, pin, _ in design.loads.get(bit, ()):
                kind = None
                if cell_name in design.flops:
                    if domain[cell_name] != CORE_CLOCK or cell_name in cleared or pin == "CLK":
                        continue
                    if cell_name in exempt and pin == "D" and bit in bits and EXEMPTIONS[exempt[cell_name]][0] == source:
                        exemptions_used.add(exempt[cell_name])
                        crossings += 1
                        continue
                    target = design.register_name(cell_name)
                    kind = PIN_KIND.get(pin, pin)
                elif cell_name in design.gates:
                    held = [flop for flop in behind[cell_name] if flop not in cleared]
                    if domain[cell_name] != CORE_CLOCK or pin == "CLK" or not held:
                        continue
                    target = f"{cell_name}, gate of {len(held)} {'register' if len(held) == 1 else 'registers'}"
                    kind = PIN_KIND.get(pin, pin)
                elif cell_name in design.macro_cells:
                    if domain[cell_name] != CORE_CLOCK or pin.endswith("CLK"):
                        continue
                    target = cell_name
                    kind = f"macro input {pin}"
                else:
                    continue
                violations.add((source, target, kind))

    core_flops = [name for name in design.flops if domain[name] == CORE_CLOCK]
    cleared_core = sorted({design.register_name(name) for name in cleared if domain[name] == CORE_CLOCK})
    bits_of = lambda names: sum(len(design.cells[name]["connections"]["Q"]) for name in names)
    print(f"Cells              {len(design.cells)}")
    print(f"Flops              {len(design.flops)} ({bits_of(design.flops)} bits), "
          f"{len(core_flops)} on {CORE_CLOCK} ({bits_of(core_flops)} bits)")
    print(f"Clock gates        {len(design.gates)}, macros {len(design.macro_cells)}")
    print(f"Cleared by {RESET_PORT}  {len(cleared)} flops ({bits_of(cleared)} bits), "
          f"{len(cleared_core)} registers of them on {CORE_CLOCK}")
    for register in cleared_core:
        print(f"  on {CORE_CLOCK}       {register}")
    print(f"Sources            {len(sources)} ({RESET_PORT} and the registers it clears)")
    print(f"Exempt crossings   {crossings} into {len(exemptions_used)} of {len(EXEMPTIONS)} named first stages")
    for register in sorted(exemptions_used):
        print(f"  exempt           {register} from {EXEMPTIONS[register][0]} ({EXEMPTIONS[register][1]})")
    for source, target, kind in sorted(violations, key=natural):
        problems.append(f"{source} -> {target} ({kind})")
    return problems, len(violations)


def main():
    parser = argparse.ArgumentParser(description="hresetn reach into the core_clk domain")
    parser.add_argument("--rtl-root", default=os.environ.get("RTL_ROOT", REPO),
                        help="tree holding design.json and the RTL it lists (RTL_ROOT)")
    parser.add_argument("--out", default=os.environ.get("RESET_DOMAINS_OUT", os.path.join(REPO, "build", "reset_domains")),
                        help="folder for the Yosys script, log and netlist (RESET_DOMAINS_OUT)")
    arguments = parser.parse_args()

    rtl_root = os.path.abspath(arguments.rtl_root)
    out = os.path.abspath(arguments.out)
    print(f"RTL root           {rtl_root}")
    try:
        os.makedirs(out, exist_ok=True)
        top, module, macros = run_yosys(rtl_root, out)
        print(f"Top                {top}, {TEST_PORT} held at 0")
        problems, violations = check(Design(module, macros))
    except CheckError as error:
        print(f"RESET DOMAINS FAIL: {error}")
        return 1
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"RESET DOMAINS FAIL: netlist not understood ({type(error).__name__}: {error})")
        return 1

    for problem in problems:
        print(f"VIOLATION  {problem}")
    if problems:
        print(f"RESET DOMAINS FAIL: {violations} crossings, {len(problems) - violations} exemption faults")
        return 1
    print("RESET DOMAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
