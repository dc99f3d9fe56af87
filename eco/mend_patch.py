#!/usr/bin/env python3
# ==============================================================================
# mend_patch.py  Fan-in cones of changed registers, as ECO data
# ==============================================================================
"""Write the fan-in cones of the named register pins of a synthesized netlist
as Tcl data for eco/mend.tcl.

Usage: mend_patch.py NETLIST START_NETLIST LIBERTY OUT.tcl INST/PIN[@PEER/PIN] ... [+NEW@PEER ...]

A register that only one of the netlists has is taken as renamed where the
other has exactly one such register of the same master under the same
parent, and fails the script otherwise. INST names a register of NETLIST.

+NEW@PEER names a register of NETLIST that START_NETLIST lacks, to be added:
its clock and reset pins take the nets of the same pins of the register PEER,
which must have the same sources in NETLIST, and its other inputs get their
cones as a changed pin does. eco/mend.tcl puts it on PEER's scan chain.

Each cone runs back from the pin to register and macro outputs, ports and
constants, which are its leaves. Register and macro names are the same in
the synthesized netlist and in the routed database, so eco/mend.tcl finds
each leaf there by name. Gate names are not, so a gate of the cone whose
whole fan-in cone has the same structure in START_NETLIST, the synthesized
netlist of the routed database, is taken as that netlist's output net, found
in the database by name; every other gate is written as a new cell.
"""

import re
import sys

# ------------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ------------------------------------------------------------------------------


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        outputs = set()
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^{}]*)', body):
            if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                outputs.add(pin.group(1))
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        cells[name] = (outputs, sequential)
    if not cells:
        raise SystemExit(f'mend_patch: no cell read from {path}')
    return cells


# ------------------------------------------------------------------------------
# Netlist: cells with their pin connections, bit by bit
# ------------------------------------------------------------------------------

IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?'


def name_of(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return re.sub(r'\s+', '', token)


def bits_of(expr, widths):
    expr = expr.strip()
    if expr.startswith('{'):
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expr)
    if match:
        width = int(match.group(1))
        value = match.group(3).replace('_', '')
        if 'x' in value.lower() or 'z' in value.lower():
            raise SystemExit(f'mend_patch: unknown constant {expr}')
        number = int(value, 2 if match.group(2) == 'b' else 16)
        return [('const', (number >> bit) & 1) for bit in reversed(range(width))]
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]', expr)
    if match:
        base = name_of(match.group(1))
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [('net', f'{base}[{bit}]') for bit in range(high, low + step, step)]
    name = name_of(expr)
    if name in widths and widths[name][0] != widths[name][1]:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [('net', f'{name}[{bit}]') for bit in range(high, low + step, step)]
    return [('net', name)]


def split_top(text):
    parts, depth, current = [], 0, ''
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    widths = {}
    for match in re.finditer(r'\b(wire|input|output)\s*\[(\d+):(\d+)\]\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)', text):
        widths[name_of(match.group(4))] = (int(match.group(2)), int(match.group(3)))
    ports = set()
    for match in re.finditer(r'\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;', text):
        name = name_of(match.group(4))
        if match.group(2) is None:
            ports.add(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f'{name}[{bit}]')
    drivers = {}
    aliases = {}
    for match in re.finditer(r'\bassign\s+(.+?)\s*=\s*(.+?)\s*;', text):
        left = bits_of(match.group(1), widths)
        right = bits_of(match.group(2), widths)
        if len(left) != len(right):
            raise SystemExit(f'mend_patch: assign of unequal widths: {match.group(0)}')
        for (kind, net), source in zip(left, right):
            aliases[net] = source
    cells = {}
    cell_pattern = re.compile(r'\b([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\..*?)\)\s*;', re.S)
    for match in cell_pattern.finditer(text):
        master, instance, body = match.group(1), name_of(match.group(2)), match.group(3)
        if master in ('module', 'wire', 'input', 'output', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
            if pin.group(2).strip():
                pins[pin.group(1)] = bits_of(pin.group(2), widths)
        cells[instance] = (master, pins)
        if master in library:
            outputs = library[master][0]
        elif master.startswith('RM_IHPSG13'):
            outputs = {pin for pin in pins if pin.startswith('A_DOUT') or pin.startswith('B_DOUT')}
        else:
            raise SystemExit(f'mend_patch: {master} of {instance} is in no library')
        for pin, bits in pins.items():
            if pin in outputs:
                for index, (kind, net) in enumerate(bits):
                    width = len(bits)
                    label = pin if width == 1 else f'{pin}[{width - 1 - index}]'
                    drivers[net] = (instance, label)
    if not cells:
        raise SystemExit(f'mend_patch: no cell read from {path}')
    return cells, drivers, aliases, ports


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------


def is_buffer(master):
    return re.fullmatch(r'sg13g2_buf_\d+', master) is not None


def family(master):
    return re.sub(r'_\d+$', '', master)


def signatures(cells, drivers, aliases, ports, library, table, rename):
    """Structural identity of every gate output net, leaves by name."""
    memo = {}

    def leaf(bit):
        kind, net = bit
        while kind == 'net' and net in aliases:
            kind, net = aliases[net]
        if kind == 'const':
            return ('const', net), None, None
        while net in drivers and is_buffer(cells[drivers[net][0]][0]):
            kind, net = cells[drivers[net][0]][1]['A'][0]
            while kind == 'net' and net in aliases:
                kind, net = aliases[net]
            if kind == 'const':
                return ('const', net), None, None
        if net in drivers:
            instance, pin = drivers[net]
            master = cells[instance][0]
            if master in library and not library[master][1]:
                return None, instance, pin
            return ('pin', rename.get(instance, instance), pin), None, None
        if net in ports:
            return ('port', net), None, None
        return ('open', net), None, None

    def identity(start):
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in memo:
                stack.pop()
                continue
            master, pins = cells[instance]
            outputs = library[master][0]
            pending = False
            inputs = []
            for pin, bits in sorted(pins.items()):
                if pin in outputs:
                    continue
                if len(bits) != 1:
                    raise SystemExit(f'mend_patch: bus pin {pin} on gate {instance}')
                key, gate, output = leaf(bits[0])
                if gate is not None:
                    if gate not in memo:
                        stack.append(gate)
                        pending = True
                        continue
                    key = (memo[gate], output)
                inputs.append((pin, key))
            if pending:
                continue
            key = (family(master), tuple(inputs))
            memo[instance] = table.setdefault(key, len(table))
            stack.pop()
        return memo[start]

    def pin_key(bit):
        key, gate, output = leaf(bit)
        if gate is not None:
            key = (identity(gate), output)
        return key

    return identity, pin_key


def tcl(text):
    return '{' + text + '}'


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    netlist, start_netlist, liberty, out = sys.argv[1:5]
    library = read_liberty(liberty)
    cells, drivers, aliases, ports = read_netlist(netlist, library)

    start = read_netlist(start_netlist, library)

    # Registers, latches and macros of each netlist, and renames between them
    def storage(netlist_cells):
        return {name: master for name, (master, pins) in netlist_cells.items()
                if master not in library or library[master][1]}

    new_storage = storage(cells)
    old_storage = storage(start[0])
    targets = [target for target in sys.argv[5:] if not target.startswith('+')]
    added = [target[1:].partition('@') for target in sys.argv[5:] if target.startswith('+')]
    for name, _, peer in added:
        if name not in new_storage or name in old_storage:
            raise SystemExit(f'mend_patch: {name} is no register of {netlist} alone')
        if peer not in new_storage or peer not in old_storage:
            raise SystemExit(f'mend_patch: peer {peer} is no register of both netlists')
    renames = {}
    only_new = sorted(set(new_storage) - set(old_storage) - {name for name, _, peer in added})
    only_old = sorted(set(old_storage) - set(new_storage))
    for name in only_new:
        parent = name.rsplit('.', 1)[0]
        partners = [old for old in only_old if old.rsplit('.', 1)[0] == parent
                    and old_storage[old] == new_storage[name] and old not in renames.values()]
        if len(partners) != 1:
            raise SystemExit(f'mend_patch: register {name} has no single partner in {start_netlist}')
        renames[name] = partners[0]
    if len(renames) != len(only_old):
        raise SystemExit(f'mend_patch: registers only in {start_netlist}: {sorted(set(only_old) - set(renames.values()))}')

    # Gate structures of the start netlist, by the net each one drives
    table = {}
    start_identity, start_pin_key = signatures(*start, library, table,
                                               {old: new for new, old in renames.items()})
    start_nets = {}
    for net, (instance, pin) in start[1].items():
        master = start[0][instance][0]
        if master in library and not library[master][1] and not is_buffer(master):
            start_nets.setdefault((start_identity(instance), pin), net)
    identity, pin_key = signatures(cells, drivers, aliases, ports, library, table, {})
    reused = set()

    if not targets and not added:
        raise SystemExit(__doc__)

    gates = {}
    order = []
    nets = {}

    def source(bit):
        kind, net = bit
        while kind == 'net' and net in aliases:
            kind, net = aliases[net]
        while kind == 'net' and net in drivers and is_buffer(cells[drivers[net][0]][0]):
            kind, net = cells[drivers[net][0]][1]['A'][0]
            while kind == 'net' and net in aliases:
                kind, net = aliases[net]
        if kind == 'const':
            return ('const', str(net))
        if net in drivers:
            instance, pin = drivers[net]
            master = cells[instance][0]
            if master in library and not library[master][1]:
                known = start_nets.get((identity(instance), pin))
                if known is not None:
                    reused.add(known)
                    return ('dbnet', known)
                return ('gate', instance)
            # eco/mend_edit.tcl renames registers before it joins any pin,
            # so a register is found under its name in NETLIST
            return ('pin', instance, pin)
        if net in ports:
            return ('port', net)
        raise SystemExit(f'mend_patch: net {net} has no driver')

    def visit(instance):
        if instance in gates:
            return
        gates[instance] = None
        master, pins = cells[instance]
        outputs = library[master][0]
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise SystemExit(f'mend_patch: bus pin {pin} on gate {instance}')
            if pin in outputs:
                connections.append((pin, ('net', instance)))
                continue
            origin = source(bits[0])
            if origin[0] == 'gate':
                visit(origin[1])
                connections.append((pin, ('net', origin[1])))
            else:
                connections.append((pin, origin))
        gates[instance] = (master, connections)
        order.append(instance)

    def pin_bit(target):
        instance, pin = target.rsplit('/', 1)
        if instance not in cells or pin not in cells[instance][1]:
            raise SystemExit(f'mend_patch: no pin {target} in {netlist}')
        return instance, pin, cells[instance][1][pin][0]

    wanted = []
    for target in targets:
        # INST/PIN@PEER/PIN: the net of an unchanged peer pin on the same
        # source in NETLIST, such as a reset, in place of a copy of its cone
        target, _, peer = target.partition('@')
        instance, pin, bit = pin_bit(target)
        if peer:
            peer_instance, peer_pin, peer_bit = pin_bit(peer)
            if source(peer_bit) != source(bit):
                raise SystemExit(f'mend_patch: {target} and {peer} have different sources')
            wanted.append((instance, pin, ('pin', peer_instance, peer_pin)))
            continue
        origin = source(bit)
        if origin[0] == 'gate':
            visit(origin[1])
            origin = ('net', origin[1])
        wanted.append((instance, pin, origin))

    # New registers: clock and reset from the peer, every other input's cone
    registers = []
    for name, _, peer in added:
        master, pins = cells[name]
        outputs = library[master][0]
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise SystemExit(f'mend_patch: bus pin {pin} on register {name}')
            if pin in outputs:
                continue
            if pin in ('CLK', 'RESET_B', 'SET_B'):
                peer_instance, peer_pin, peer_bit = pin_bit(f'{peer}/{pin}')
                if pin_key(peer_bit) != pin_key(bits[0]):
                    raise SystemExit(f'mend_patch: {name}/{pin} and {peer}/{pin} have different sources')
                connections.append((pin, ('pin', peer, pin)))
                continue
            origin = source(bits[0])
            if origin[0] == 'gate':
                visit(origin[1])
                origin = ('net', origin[1])
            connections.append((pin, origin))
        registers.append((name, master, peer, connections))

    for number, instance in enumerate(order):
        nets[instance] = f'mend_net_{number}'

    def spec(origin):
        if origin[0] == 'net':
            return tcl(f'net {nets[origin[1]]}')
        if origin[0] == 'pin':
            return tcl(f'pin {tcl(origin[1])} {origin[2]}')
        if origin[0] == 'port':
            return tcl(f'port {tcl(origin[1])}')
        if origin[0] == 'dbnet':
            return tcl(f'dbnet {tcl(origin[1])}')
        return tcl(f'const {origin[1]}')

    with open(out, 'w') as file:
        file.write('# Generated by eco/mend_patch.py from ' + netlist + '\n')
        file.write('set ::mend_renames {\n')
        for name, old in sorted(renames.items()):
            file.write(f'    {{{tcl(old)} {tcl(name)}}}\n')
        file.write('}\n')
        file.write('set ::mend_cells {\n')
        for number, instance in enumerate(order):
            master, connections = gates[instance]
            pins = ' '.join(f'{pin} {spec(origin)}' for pin, origin in connections)
            file.write(f'    {{mend_cell_{number} {master} {{{pins}}}}}\n')
        file.write('}\n')
        file.write('set ::mend_registers {\n')
        for name, master, peer, connections in registers:
            pins = ' '.join(f'{pin} {spec(origin)}' for pin, origin in connections)
            file.write(f'    {{{tcl(name)} {master} {tcl(peer)} {{{pins}}}}}\n')
        file.write('}\n')
        file.write('set ::mend_targets {\n')
        for instance, pin, origin in wanted:
            file.write(f'    {{{tcl(instance)} {pin} {spec(origin)}}}\n')
        file.write('}\n')
    for name, old in sorted(renames.items()):
        print(f'mend_patch: {old} is named {name}')
    for name, master, peer, connections in registers:
        print(f'mend_patch: {name} ({master}) is new, clocked as {peer}')
    print(f'mend_patch: {len(order)} new gates and {len(reused)} nets of the start netlist in the cones of {len(wanted)} pins and {len(registers)} new registers')


if __name__ == '__main__':
    main()
