#!/usr/bin/env python3
"""Functional patch for the ECO stage.

Registers are compared on the generic-gate netlists of the frozen and the patched RTL, where a small
change leaves the rest of the chip as it was. For each register whose inputs differ, the fan-in cones of
its data and clear pins are taken from the patched synthesis netlist and written as a Tcl patch for
flow/eco1.tcl: the cells to create, their nets, and the register pins to connect. Registers and named
cells that the patched RTL no longer has are listed for removal.

Usage: eco1_diff.py FROZEN_GENERIC ECO_GENERIC ECO_NETLIST PATCH_TCL
"""

import glob
import hashlib
import os
import re
import sys

CELL_RE = re.compile(r'^\s*(\\\$\w+|sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN_RE = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
GENERIC_OUTPUTS = {'Y', 'Q'}
# Generic register pins and the kit flop pins whose cones they decide. An enable is mapped into the data
# cone; a clock that changes is outside this stage's scope.
MAPPED_PINS = {'D': 'D', 'E': 'D', 'R': 'RESET_B', 'S': 'SET_B'}
GENERIC_CLOCK_PINS = {'C'}
# Yosys orders the inputs of these gates as it meets them, so their order carries no meaning.
COMMUTATIVE = {'$_AND_', '$_OR_', '$_XOR_', '$_NAND_', '$_NOR_', '$_XNOR_'}


def fail(message):
    print(f"eco1_diff: FAIL: {message}")
    sys.exit(1)


def liberty_outputs():
    kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
    files = [os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')]
    files += glob.glob(os.path.join(kit, 'sg13g2_sram', 'lib', '*_typ_1p20V_25C.lib'))
    files += glob.glob(os.path.join(kit, 'sg13g2_io', 'lib', 'sg13g2_io_typ_1p2V_3p3V_25C.lib'))
    outputs = {}
    for path in files:
        if not os.path.exists(path):
            fail(f"Liberty file {path} is missing")
        parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', open(path).read())
        for index in range(1, len(parts), 2):
            names = set()
            for match in re.finditer(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?',
                                     parts[index + 1], re.S):
                if match.group(2) == 'output':
                    names.add(match.group(1))
            outputs[parts[index]] = names
    if 'sg13g2_dfrbpq_1' not in outputs:
        fail("no standard cells read from the Liberty files")
    return outputs


def parse(path, outputs):
    if not os.path.exists(path):
        fail(f"netlist {path} is missing")
    text = open(path).read()
    if text.count('\nmodule ') != 1 and not text.startswith('module '):
        fail(f"{path} is not one flat module")
    cells = {}
    for match in CELL_RE.finditer(text):
        kind, name, body = match.group(1).lstrip('\\'), match.group(2).lstrip('\\'), match.group(3)
        pins = {pin.group(1): pin.group(2).replace(' ', '') for pin in PIN_RE.finditer(body)}
        if kind.startswith('$'):
            out = GENERIC_OUTPUTS
        elif kind in outputs:
            out = outputs[kind]
        else:
            fail(f"cell type {kind} of {name} is not in the kit's Liberty")
        cells[name] = (kind, pins, out)
    instances = len(re.findall(r'^\s*\\?[\w$]+\s+\\?\S+\s*\(\s*$', text, re.M))
    if len(cells) < instances:
        fail(f"{path}: parsed {len(cells)} cells of {instances} instances")
    drivers = {}
    for name, (kind, pins, out) in cells.items():
        for pin, net in pins.items():
            if pin in out:
                drivers[net] = (name, pin)
    return cells, drivers


def generated(name):
    return name.startswith('_') or name.startswith('$')


def boundary(name, kind):
    """Registers, latches and hand-instantiated cells keep their names in both netlists."""
    return not generated(name)


class Cones:
    def __init__(self, cells, drivers):
        self.cells = cells
        self.drivers = drivers
        self.memo = {}

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b") or current in ('', '1\'bx'):
                self.memo[current] = 'C:' + current
                stack.pop()
                continue
            if current not in self.drivers:
                self.memo[current] = ('P:' + current) if not generated(current) else 'U'
                stack.pop()
                continue
            name, pin = self.drivers[current]
            kind, pins, out = self.cells[name]
            if boundary(name, kind):
                self.memo[current] = f'B:{name}/{pin}'
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if p not in out]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if kind in COMMUTATIVE:
                key = kind + '|' + '|'.join(sorted(self.memo[n] for _, n in inputs))
            else:
                key = kind + '|' + pin + '|' + '|'.join(f'{p}={self.memo[n]}' for p, n in inputs)
            self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    frozen_generic, eco_generic, eco_netlist, patch_tcl = sys.argv[1:]
    outputs = liberty_outputs()
    old_cells, old_drivers = parse(frozen_generic, outputs)
    new_cells, new_drivers = parse(eco_generic, outputs)
    old_cones = Cones(old_cells, old_drivers)
    new_cones = Cones(new_cells, new_drivers)

    # REGISTERS THAT CHANGE
    changed, added, removed = [], [], []
    for name, (kind, pins, out) in sorted(new_cells.items()):
        if not boundary(name, kind):
            continue
        if name not in old_cells:
            added.append(name)
            continue
        old_kind, old_pins, _ = old_cells[name]
        pins_differ = [pin for pin in sorted(pins) if pin not in out and
                       new_cones.signature(pins[pin]) != old_cones.signature(old_pins.get(pin, ''))]
        if old_kind != kind or pins_differ:
            changed.append((name, kind, old_kind, pins_differ))
    for name, (kind, pins, out) in sorted(old_cells.items()):
        if boundary(name, kind) and name not in new_cells:
            removed.append(name)
    for name, kind, old_kind, pins_differ in changed:
        if old_kind != kind:
            fail(f"{name} changes type from {old_kind} to {kind}")
        if set(pins_differ) & GENERIC_CLOCK_PINS:
            fail(f"the clock of {name} changes, which this stage does not patch")
    for name in added:
        if not re.search(r'\$_DFF', name) and not name.startswith('u_core.u_tap.'):
            fail(f"{name} is added but is not a register")

    # CONES FROM THE PATCHED NETLIST
    # An added register is created under its own name with every pin, and its input cones come along.
    cells, drivers = parse(eco_netlist, outputs)
    new_gates = {}
    connections = []
    for name in added:
        if name not in cells:
            fail(f"{name} is in the generic netlist but not in {eco_netlist}")
        kind, pins, out = cells[name]
        new_gates[name] = (kind, pins)
    stack = [net for name in added for pin, net in cells[name][1].items() if pin not in cells[name][2]]
    while stack:
        net = stack.pop()
        if net not in drivers:
            continue
        driver, _ = drivers[net]
        driver_kind, driver_pins, driver_out = cells[driver]
        if not generated(driver) or driver in new_gates:
            continue
        new_gates[driver] = (driver_kind, driver_pins)
        stack.extend(n for p, n in driver_pins.items() if p not in driver_out)
    for name, _, _, pins_differ in changed:
        if name not in cells:
            fail(f"{name} is in the generic netlist but not in {eco_netlist}")
        kind, pins, out = cells[name]
        mapped = {MAPPED_PINS[pin] for pin in pins_differ if pin in MAPPED_PINS}
        unknown = set(pins_differ) - set(MAPPED_PINS)
        if unknown:
            fail(f"{name}: no mapped pin for {', '.join(sorted(unknown))}")
        for pin in sorted(mapped):
            if pin not in pins:
                fail(f"{name} ({kind}) has no pin {pin}")
            connections.append((name, pin, pins[pin]))
            stack = [pins[pin]]
            while stack:
                net = stack.pop()
                if net not in drivers:
                    continue
                driver, _ = drivers[net]
                driver_kind, driver_pins, driver_out = cells[driver]
                if not generated(driver) or driver in new_gates:
                    continue
                if driver_kind.startswith('sg13g2_') is False:
                    fail(f"cone of {name}/{pin} reaches {driver} ({driver_kind})")
                new_gates[driver] = (driver_kind, driver_pins)
                stack.extend(n for p, n in driver_pins.items() if p not in driver_out)

    def token(net):
        if net.startswith("1'b"):
            fail(f"constant {net} in a cone: the netlist should hold a tie cell")
        if net in drivers:
            driver, pin = drivers[net]
            if driver in new_gates:
                return f'new:{net}'
            return f'pin:{driver}/{pin}'
        if generated(net):
            fail(f"net {net} has no driver")
        return f'port:{net}'

    # PATCH
    with open(patch_tcl, 'w') as channel:
        channel.write('# Generated by flow/eco1_diff.py from the generic netlists of the frozen and patched RTL\n')
        channel.write(f'# and {eco_netlist}. Do not edit.\n')
        channel.write('set eco_changed {\n')
        for name, kind, _, pins_differ in changed:
            channel.write(f'    {{{name}}} {{{" ".join(pins_differ)}}}\n')
        channel.write('}\nset eco_removed {\n')
        for name in removed:
            channel.write(f'    {{{name}}}\n')
        channel.write('}\nset eco_added {\n')
        for name in added:
            channel.write(f'    {{{name}}}\n')
        channel.write('}\nset eco_cells {\n')
        for gate, (kind, pins) in sorted(new_gates.items()):
            terms = ' '.join(f'{p} {{{token(n)}}}' for p, n in sorted(pins.items()))
            channel.write(f'    {{{gate}}} {kind} {{{terms}}}\n')
        channel.write('}\nset eco_connections {\n')
        for name, pin, net in connections:
            channel.write(f'    {{{name}}} {pin} {{{token(net)}}}\n')
        channel.write('}\n')
    print(f"eco1_diff: {len(changed)} registers changed, {len(added)} added, {len(removed)} cells removed, "
          f"{len(new_gates)} gates in their cones, {len(connections)} register pins connected")
    for name, kind, _, pins_differ in changed:
        print(f"  changed {name} ({kind}): {' '.join(pins_differ)}")
    for name in added:
        print(f"  added {name} ({cells[name][0]})")
    for name in removed:
        print(f"  removed {name}")


if __name__ == '__main__':
    main()
