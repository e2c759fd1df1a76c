#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            sys.exit(f"eco_cones: no module {top} in {path}")
        module = design["modules"][top]
        self.library = {name for name, body in design["modules"].items() if body.get("attributes", {}).get("blackbox")}
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$scopeinfo")}
        self.driver = {}
        self.loads = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index, len(port["bits"]))
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"eco_cones: cell {name} ({cell['type']}) has no pin directions in {path}")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"eco_cones: net bit {bit} has two drivers in {path}")
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))
        self.memo = {}

    def is_cut(self, name):
        cell_type = self.cells[name]["type"]
        return bool(SEQUENTIAL.match(cell_type)) or not cell_type.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))

    def registers(self):
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]) and not GATE.match(cell["type"]):
                yield name

    def through_buffers(self, bit):
        # synthesis buffers are removed in the floorplan, so a cone is read through them
        while not isinstance(bit, str):
            source = self.driver.get(bit)
            if source is None or source[0] != "cell" or not BUFFER.match(self.cells[source[1]]["type"]):
                return bit
            bit = self.cells[source[1]]["connections"]["A"][0]
        return bit

    def bit_key(self, bit):
        if isinstance(bit, str):
            return ("constant", bit)
        source = self.driver.get(bit)
        if source is None:
            return ("undriven",)
        if source[0] == "port":
            return ("port", source[1], source[2])
        _, name, pin = source
        if self.is_cut(name):
            return ("register", name, pin)
        return None

    def signature(self, bit):
        # structure of the cone behind a net bit, down to registers, macros and ports
        bit = self.through_buffers(bit)
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key = self.bit_key(top)
            if key is not None:
                self.memo[top] = hashlib.sha1(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = []
            pending = False
            for input_pin in sorted(cell["connections"]):
                if cell["port_directions"][input_pin] == "output":
                    continue
                for input_bit in cell["connections"][input_pin]:
                    input_bit = self.through_buffers(input_bit)
                    if input_bit not in self.memo:
                        stack.append(input_bit)
                        pending = True
                    else:
                        inputs.append((input_pin, self.memo[input_bit]))
            if pending:
                continue
            text = repr((cell["type"], pin, inputs))
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def input_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in sorted(cell["connections"]) if cell["port_directions"][pin] == "input"]


def clock_pin(cell):
    for pin in ("CLK", "CK", "clk"):
        if pin in cell["connections"]:
            return pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("resynthesized")
    parser.add_argument("edits")
    parser.add_argument("--top", default="skara_ct")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--present", required=True, help="cell names of the released database")
    parser.add_argument("--equiv-log", required=True, help="yosys log of the proof of each register's next state")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    with open(args.present) as handle:
        present = {line.strip() for line in handle if line.strip()}

    old = Netlist(args.released, args.top)
    new = Netlist(args.resynthesized, args.top)

    # registers and macros must match by name
    missing = sorted(name for name in old.cells if old.is_cut(name) and not GATE.match(old.cells[name]["type"]) and name not in present)
    if missing:
        sys.exit(f"eco_cones: {len(missing)} registers or macros of the released netlist are not in the database: {missing[:10]}")
    old_cuts = {name for name in old.cells if old.is_cut(name) and not GATE.match(old.cells[name]["type"])}
    new_cuts = {name for name in new.cells if new.is_cut(name) and not GATE.match(new.cells[name]["type"])}
    if old_cuts != new_cuts:
        added = sorted(new_cuts - old_cuts)[:10]
        removed = sorted(old_cuts - new_cuts)[:10]
        sys.exit(f"eco_cones: registers and macros differ by name: added {added}, removed {removed}")

    # clock sources of the registers: an inferred gate that the changed
    # netlist no longer has is replaced by a buffer in the layout
    def gate_of(netlist, name):
        cell = netlist.cells[name]
        pin = clock_pin(cell)
        if pin is None:
            return None
        source = netlist.driver.get(cell["connections"][pin][0])
        if source and source[0] == "cell" and GATE.match(netlist.cells[source[1]]["type"]):
            return source[1]
        return None

    removed_gates = {}
    for name in sorted(new.registers()):
        old_gate = gate_of(old, name)
        new_gate = gate_of(new, name)
        if old_gate and not new_gate:
            removed_gates.setdefault(old_gate, []).append(name)
        elif new_gate and not old_gate:
            sys.exit(f"eco_cones: register {name} is gated in the changed netlist only, which this ECO does not place")

    # registers whose next state the equivalence run did not prove equal
    changed = []
    with open(args.equiv_log) as handle:
        log = handle.read()
    proofs = re.findall(r"Trying to prove \$equiv for \\?(\S+?)/D:(?:ezsat\s*)*\s*(success|failed)", log)
    if log and not proofs:
        sys.exit(f"eco_cones: no proof read from {args.equiv_log}")
    if log.count("Trying to prove") != len(proofs):
        sys.exit(f"eco_cones: {log.count('Trying to prove') - len(proofs)} proofs in {args.equiv_log} not parsed")
    unproven = {name for name, result in proofs if result == "failed"}
    print(f"eco_cones: {len(proofs)} next states proved, {len(unproven)} not equal")
    for name in sorted(unproven):
        if name not in new.cells or not SEQUENTIAL.match(new.cells[name]["type"]) or GATE.match(new.cells[name]["type"]):
            continue
        cell = new.cells[name]
        clock = clock_pin(cell)
        for pin in new.input_pins(name):
            if pin == clock:
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                changed.append((name, pin, index, bit))

    # released nets by the structure behind them, for reuse
    reuse = {}
    for bit, source in old.driver.items():
        if source[0] == "cell" and not old.is_cut(source[1]) and source[1] in present and not BUFFER.match(old.cells[source[1]]["type"]):
            reuse.setdefault(old.signature(bit), (source[1], source[2]))

    # new cells of each changed cone, down to reused nets, registers and ports
    lines = []
    made = {}
    nets = {}
    count = {"cells": 0, "nets": 0, "reused": 0}

    def net_of(bit):
        bit = new.through_buffers(bit)
        if bit in nets:
            return nets[bit]
        key = new.bit_key(bit)
        if key is not None:
            if key[0] == "port":
                nets[bit] = ["port", key[1] if new.driver[bit][3] == 1 else f"{key[1]}[{key[2]}]"]
            elif key[0] == "register":
                nets[bit] = ["pin", key[1], key[2]]
            else:
                sys.exit(f"eco_cones: a changed cone reaches {key}")
            return nets[bit]
        signature = new.signature(bit)
        if signature in reuse:
            count["reused"] += 1
            nets[bit] = ["pin", *reuse[signature]]
            return nets[bit]
        _, name, pin = new.driver[bit]
        if name not in made:
            count["cells"] += 1
            made[name] = f"{args.prefix}_cell_{count['cells']}"
            cell = new.cells[name]
            lines.append(["cell", made[name], cell["type"], name])
            for input_pin in new.input_pins(name):
                for input_bit in cell["connections"][input_pin]:
                    lines.append(["connect", made[name], input_pin, *net_of(input_bit)])
        count["nets"] += 1
        nets[bit] = ["new", f"{args.prefix}_net_{count['nets']}"]
        lines.append(["net", nets[bit][1], made[name], pin])
        return nets[bit]

    # A register that loses its inferred gate keeps its released cone and
    # takes the gate's enable on D instead. Its resynthesized cone is that
    # enable in front of a next-state cone that synthesis is free to
    # restructure, which would bring in many cells for no change of function.
    enabled = {register: gate for gate, registers in removed_gates.items() for register in registers}
    imported = 0
    for name, pin, index, bit in changed:
        if len(new.cells[name]["connections"][pin]) != 1:
            sys.exit(f"eco_cones: bus pin {name}/{pin} changed, which this ECO does not wire")
        if name in enabled and pin == "D":
            lines.append(["enable", name, enabled[name]])
        else:
            lines.append(["input", name, pin, *net_of(bit)])
            imported += 1
    for register in sorted(set(enabled) - {name for name, *_ in changed}):
        sys.exit(f"eco_cones: register {register} loses its gate but its next state was proven equal")
    for gate, registers in sorted(removed_gates.items()):
        lines.append(["gate", gate, str(len(registers))])

    with open(args.edits, "w") as handle:
        handle.write(f"# generated by flow/eco/eco_cones.py from {args.released} and {args.resynthesized}\n")
        for line in lines:
            handle.write(" ".join("{" + word + "}" for word in line) + "\n")
    print(f"eco_cones: {len(changed)} register inputs changed, {len(changed) - imported} take an enable, {imported} a new cone; "
          f"{len(removed_gates)} inferred gates removed "
          f"({sum(len(r) for r in removed_gates.values())} registers), {count['cells']} cells and "
          f"{count['nets']} nets to add, {count['reused']} nets reused")
    for name, pin, index, bit in changed[:40]:
        print(f"eco_cones: changed {name}/{pin}")


if __name__ == "__main__":
    main()
