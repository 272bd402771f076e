#!/usr/bin/env python3
"""Functional patch from a released layout netlist to a resynthesized one.

Usage: netlist_patch.py LIBERTY_DIR RELEASED.v RESYNTHESIZED.v PATCH.json

Both netlists are simulated on the same random values of their registers, macros and
input ports, which match by name. A net of the resynthesized netlist whose values equal
those of a released net is taken from the layout; the rest of the logic in front of a
new register, a register whose next state changed, or an output port whose value changed
is copied as new cells. A match by value can be wrong where the random values miss the
difference, so each patch is proved (eco/patch_proof.py) against the resynthesized
netlist before it is written: a counterexample of a failed proof joins the simulated
values and the patch is made again, up to PATCH_ROUNDS rounds (20). The patch is written
as JSON for the ECO session only once proved.
"""
import json
import os
import re
import sys
import zlib
from pathlib import Path

import numpy as np

WORDS = 256
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
# Nets that are almost constant on random values can hide a difference, so they
# are never matched and the logic behind them is copied.
RARE = 64


# Liberty
def read_liberty(folder):
    cells = {}
    for path in sorted(Path(folder).glob("*.lib")):
        if "_FF_" in path.name or "_TT_" in path.name:
            continue
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in path.open():
            stripped = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if found:
                cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}})
                cell_depth = depth
            found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
            if found and cell is not None:
                pin = found.group(1)
                pin_depth = depth
            found = re.match(r"direction\s*:\s*(\w+)", stripped)
            if found and pin is not None:
                if found.group(1) == "input":
                    cell["inputs"].append(pin)
                else:
                    cell["outputs"].setdefault(pin, None)
            found = re.match(r"function\s*:\s*\"(.*)\"", stripped)
            if found and pin is not None:
                cell["outputs"][pin] = found.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    return names, compile(expression, text, "eval")


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]+|\d+|[(){},.;\[\]:]")


# An escaped Verilog name keeps its brackets escaped in the database.
def net_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = net_name(tokens[position])
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
                position += 1
        elif token in ("wire", "module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
        elif (position + 2 < len(tokens) and tokens[position + 2] == "("
              and re.match(r"^[A-Za-z_]", token) and token not in ("assign",)):
            master = token
            name = net_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == "{":
                        parts = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] != ",":
                                parts.append(net_name(tokens[position]))
                            position += 1
                        position += 1
                        for index, part in enumerate(parts):
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                    elif tokens[position] == ")":
                        pass
                    else:
                        pins[pin] = net_name(tokens[position])
                        position += 1
                    position += 1
                else:
                    position += 1
            instances[name] = (master, pins)
        position += 1
    return ports, instances


def variable(key, counterexamples=()):
    seed = zlib.crc32(key.encode())
    values = np.random.default_rng(seed).integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) + \
        np.random.default_rng(seed + 1).integers(0, 2, WORDS, dtype=np.uint64)
    # The proof's counterexamples take the first patterns, one each.
    for index, values_of in enumerate(counterexamples):
        if key in values_of:
            word, bit = divmod(index, 64)
            mask = np.uint64(1 << bit)
            values[word] = (values[word] | mask) if values_of[key] else (values[word] & ~mask)
    return values


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            library = cells.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if library and (pin in library["outputs"] or base in library["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.values = {}
        self.cells = cells

    def simulate(self, counterexamples=()):
        self.values = {}
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zero
        for net, (name, pin) in self.driver.items():
            if name == "port":
                self.values[net] = variable("port " + pin, counterexamples)
                continue
            master = self.instances[name][0]
            if SEQUENTIAL.match(master):
                self.values[net] = variable(f"{name}/{pin}", counterexamples)
            elif TIE.match(master):
                self.values[net] = ones if master.startswith("TIEHI") else zero
        compiled = {}
        combinational = [name for name, (master, _) in self.instances.items()
                         if not SEQUENTIAL.match(master) and not TIE.match(master)]
        waiting = {}
        users = {}
        for name in combinational:
            master, pins = self.instances[name]
            inputs = [pins[pin] for pin in self.cells[master]["inputs"] if pins.get(pin) is not None]
            waiting[name] = sum(1 for net in inputs if net not in self.values)
            for net in inputs:
                if net not in self.values:
                    users.setdefault(net, []).append(name)
        ready = [name for name in combinational if waiting[name] == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.instances[name]
            library = self.cells[master]
            scope = {pin: (self.values[pins[pin]] if pins.get(pin) is not None else zero) for pin in library["inputs"]}
            if master not in compiled:
                compiled[master] = {out: compile_function(text) for out, text in library["outputs"].items()}
            for pin in library["outputs"]:
                if pin in pins:
                    net = pins[pin]
                    self.values[net] = eval(compiled[master][pin][1], {}, scope)
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if done != len(combinational):
            stuck = [name for name in combinational if waiting[name] > 0]
            raise SystemExit(f"combinational loop or undriven input at {stuck[:5]}")


def popcount(values):
    return int(np.unpackbits(values.view(np.uint8)).sum())


def main():
    import patch_proof
    liberty_dir, released_path, resynthesized_path, patch_path = sys.argv[1:5]
    cells = read_liberty(liberty_dir)
    for master in ("fakeram_256x128", "fakeram_256x64"):
        macro = read_liberty_macro(master)
        cells[master] = macro
    released = Netlist(released_path, cells)
    resynthesized = Netlist(resynthesized_path, cells)
    # Rounds: simulate, patch, prove. A net matched by value can differ on values that
    # the random words missed; the proof's counterexample is then simulated too, so the
    # next round matches no net that it tells apart. The patch is written once proved.
    rounds = int(os.environ.get("PATCH_ROUNDS", "20"))
    counterexamples = []
    for round_number in range(1, rounds + 1):
        released.simulate(counterexamples)
        resynthesized.simulate(counterexamples)
        patch = make_patch(released, resynthesized, cells)
        print(f"patch: round {round_number}, {len(counterexamples)} counterexamples simulated, "
              f"{len(patch['cells'])} logic cells")
        proved, found = patch_proof.prove(released, resynthesized, cells, patch,
                                          Path(patch_path).with_suffix(".proof"))
        if proved:
            break
        if found is None or found in counterexamples or len(counterexamples) >= WORDS * 64:
            raise SystemExit("patch: the proof failed without a new counterexample")
        counterexamples.append(found)
    else:
        raise SystemExit(f"patch: not proved in {rounds} rounds")
    print(f"patch: proved equal to the resynthesized netlist in round {round_number}")
    Path(patch_path).write_text(json.dumps(patch, indent=1) + "\n")
    changed, outputs, flops, new_cells = (patch["registers_changed"], patch["outputs_changed"],
                                          patch["flops"], patch["cells"])
    added, removed = patch["registers_added"], patch["registers_removed"]
    masters = {}
    for cell in new_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"patch: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed: "
          f"{' '.join(changed + removed)}")
    print(f"patch: {len(outputs)} output ports changed: {' '.join(outputs)}")
    print(f"patch: {len(new_cells)} logic cells and {len(flops)} flops to add, "
          f"{patch['matched']} released nets matched by value")
    print("patch: cells " + " ".join(f"{master}:{count}" for master, count in sorted(masters.items())))


def make_patch(released, resynthesized, cells):

    # Released nets by value
    # Of equal nets the one nearest its source is taken: a register, macro or port,
    # then a gate, then a buffer, so that no new load hangs on a hold buffer chain.
    def rank(netlist, net):
        name, _ = netlist.driver[net]
        if name == "port":
            return 0
        master = netlist.instances[name][0]
        if SEQUENTIAL.match(master):
            return 0 if not master.startswith("ICG") else 9
        if BUFFER.match(master):
            return 2
        return 1

    released_by_value = {}
    for net, values in released.values.items():
        count = popcount(values)
        if count < RARE or count > WORDS * 64 - RARE:
            continue
        if rank(released, net) == 9:
            continue
        key = values.tobytes()
        best = released_by_value.get(key)
        if best is None or (rank(released, net), net) < (rank(released, best), best):
            released_by_value[key] = net

    def match(values):
        count = popcount(values)
        if count < RARE or count > WORDS * 64 - RARE:
            return None, None
        if (net := released_by_value.get(values.tobytes())) is not None:
            return net, False
        if (net := released_by_value.get((~values).tobytes())) is not None:
            return net, True
        return None, None

    # Registers: new ones, and existing ones whose next state changed
    def registers(netlist):
        return {name: pins for name, (master, pins) in netlist.instances.items()
                if re.match(r"^(DFF|SDF)", master)}

    old_registers = registers(released)
    new_registers = registers(resynthesized)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = []
    for name in sorted(set(new_registers) & set(old_registers)):
        old_value = released.values[old_registers[name]["D"]]
        new_value = resynthesized.values[new_registers[name]["D"]]
        if not np.array_equal(old_value, new_value):
            changed.append(name)
    outputs = sorted(port for port, direction in resynthesized.ports.items()
                     if direction == "output" and not port.startswith("scan_out")
                     and not np.array_equal(released.values[port], resynthesized.values[port]))
    # Macro and clock gate inputs must be as released
    for name, (master, pins) in resynthesized.instances.items():
        if re.match(r"^(ICG|fakeram)", master):
            for pin, net in pins.items():
                if pin in cells[master]["inputs"] or pin.split("[")[0] in cells[master]["inputs"]:
                    old_net = released.instances[name][1].get(pin)
                    if pin in ("SE", "CLK", "clk"):
                        continue
                    if not np.array_equal(released.values[old_net], resynthesized.values[net]):
                        raise SystemExit(f"{name}/{pin} changed: not handled by this patch")

    # Cones
    new_cells = []
    new_nets = {}
    references = {}
    added_set = set(added)

    def reference(net):
        if net in references:
            return references[net]
        name, pin = resynthesized.driver[net]
        if name != "port" and name in added_set:
            result = {"new": new_net(net)}
        else:
            old, inverted = match(resynthesized.values[net])
            if old is not None and not inverted:
                result = {"old": old}
            elif old is not None:
                output = new_net(net)
                new_cells.append({"name": f"version2_cell_{len(new_cells)}", "master": "INVx1_ASAP7_75t_L",
                                  "pins": {"A": {"old": old}, "Y": {"new": output}}, "source": "inverter"})
                result = {"new": output}
            elif name == "port":
                raise SystemExit(f"input port {net} has no released net")
            else:
                master, pins = resynthesized.instances[name]
                if SEQUENTIAL.match(master):
                    raise SystemExit(f"{net} comes from {name}, which has no released twin")
                output = new_net(net)
                references[net] = {"new": output}
                cell = {"name": f"version2_cell_{len(new_cells)}", "master": master, "pins": {}, "source": name}
                new_cells.append(cell)
                for cell_pin, cell_net in pins.items():
                    if cell_pin == pin:
                        cell["pins"][cell_pin] = {"new": output}
                    else:
                        cell["pins"][cell_pin] = reference(cell_net)
                result = {"new": output}
        references[net] = result
        return result

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"version2_net_{len(new_nets)}"
        return new_nets[net]

    sys.setrecursionlimit(100000)
    flops = []
    for name in added:
        master, pins = resynthesized.instances[name]
        gate_name, gate_pin = resynthesized.driver[pins["CLK"]]
        clock = {"port": gate_pin} if gate_name == "port" else {"gate": gate_name}
        flops.append({"name": name, "master": master, "D": reference(pins["D"]), "QN": {"new": new_net(pins["QN"])},
                      "clock": clock})
    rewired = [{"inst": name, "pin": "D", "net": reference(new_registers[name]["D"])} for name in changed]
    ports = [{"port": port, "net": reference(port)} for port in outputs]
    return {"flops": flops, "cells": new_cells, "rewired": rewired, "ports": ports,
            "registers_added": added, "registers_changed": changed, "registers_removed": removed,
            "outputs_changed": outputs, "matched": len(released_by_value)}


def read_liberty_macro(master):
    path = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM" / f"{master}.lib"
    text = path.read_text()
    inputs = []
    outputs = {}
    for bus, direction in re.findall(r"bus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", text, flags=re.S):
        width = {"fakeram_256x128": 128, "fakeram_256x64": 64}[master]
        bits = 8 if bus == "addr_in" else width
        for bit in range(bits):
            (inputs.append(f"{bus}[{bit}]") if direction == "input" else outputs.setdefault(f"{bus}[{bit}]", None))
    for pin, direction in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", text, flags=re.S):
        (inputs.append(pin) if direction == "input" else outputs.setdefault(pin, None))
    return {"inputs": inputs, "outputs": outputs}


if __name__ == "__main__":
    main()
