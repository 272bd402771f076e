#!/usr/bin/env python3
"""Proof of a functional patch before it is laid out.

Usage: patch_proof.py LIBERTY_DIR RELEASED.v RESYNTHESIZED.v PATCH.json WORK_DIR

The released layout netlist with the patch applied (its new cells and flops, the rewired
register inputs and output ports) and the resynthesized netlist are written as two
combinational networks, and ABC's combinational equivalence check compares them. Their
inputs are the input ports, the registers' states and the macros' and clock gates'
outputs; their outputs, matched by name, are every register's data, set and reset
inputs, every output port but the scan outputs, and the inputs of the macros and of the
clock gates' enables. The scan and clock pins are left out, since the layout flow adds
the scan chains and the clock tree. The proof passes only on ABC's "Networks are
equivalent"; a difference, an undecided output, a missing compare point or a crash
fails it, and a difference is named by a counterexample simulated on both networks.
"""
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_patch as patch_tool  # noqa: E402

# Pins that the comparison leaves out: clocks, and the scan pins that layout adds
SKIPPED = {"CLK", "clk", "SE", "SI"}
ABC_SECONDS = 1800


def truth_table(function_text, inputs):
    """ON-set rows of a Liberty function over its inputs, in BLIF cover form."""
    names, code = patch_tool.compile_function(function_text)
    rows = 1 << len(inputs)
    patterns = {}
    for index, pin in enumerate(inputs):
        patterns[pin] = np.array([sum(1 << row for row in range(rows) if row >> index & 1)], dtype=np.uint64)
    for name in names:
        patterns.setdefault(name, np.zeros(1, dtype=np.uint64))
    value = int(eval(code, {}, patterns)[0]) & ((1 << rows) - 1)
    return ["".join(str(row >> index & 1) for index in range(len(inputs))) + " 1"
            for row in range(rows) if value >> row & 1]


class Network:
    """One combinational network: gates, and named compare points and sources."""

    def __init__(self, cells):
        self.cells = cells
        self.gates = []          # (output net, input nets, cover rows)
        self.sources = {}        # key -> net
        self.points = {}         # key -> net
        self.covers = {}

    def cover(self, master, pin):
        key = (master, pin)
        if key not in self.covers:
            inputs = self.cells[master]["inputs"]
            self.covers[key] = (inputs, truth_table(self.cells[master]["outputs"][pin], inputs))
        return self.covers[key]


def build(netlist, cells, patch=None):
    """The network of a netlist, with a patch's cells, flops and rewiring if one is given."""
    network = Network(cells)
    instances = dict(netlist.instances)
    ports = dict(netlist.ports)
    rewired = {}
    port_nets = {}
    if patch is not None:
        def net(reference):
            return reference["old"] if "old" in reference else "patch:" + reference["new"]
        for cell in patch["cells"]:
            if cell["name"] in instances:
                raise SystemExit(f"proof: patch cell {cell['name']} exists in the released netlist")
            instances[cell["name"]] = (cell["master"], {pin: net(ref) for pin, ref in cell["pins"].items()})
        for flop in patch["flops"]:
            if flop["name"] in instances:
                raise SystemExit(f"proof: patch flop {flop['name']} exists in the released netlist")
            instances[flop["name"]] = (flop["master"], {"D": net(flop["D"]), "QN": net(flop["QN"])})
        for item in patch["rewired"]:
            rewired[(item["inst"], item["pin"])] = net(item["net"])
        for item in patch["ports"]:
            port_nets[item["port"]] = net(item["net"])
    constant = {}

    def tie(value):
        name = f"const:{value}"
        if name not in constant:
            constant[name] = True
            network.gates.append((name, [], ["1"] if value else []))
        return name

    for port, direction in ports.items():
        if direction == "input":
            network.sources["port " + port] = port
        elif not port.startswith("scan_out"):
            network.points["port " + port] = port_nets.get(port, port)
    for name, (master, pins) in instances.items():
        library = cells[master]
        if patch_tool.TIE.match(master):
            for pin, net in pins.items():
                if pin in library["outputs"]:
                    network.gates.append((net, [], ["1"] if master.startswith("TIEHI") else []))
            continue
        if patch_tool.SEQUENTIAL.match(master):
            state = f"state {name}"
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in library["outputs"] or base in library["outputs"]:
                    if master.startswith(("DFF", "SDF")):
                        source = f"{name}/state"
                        network.sources[state] = source
                        network.gates.append((net, [source], ["0 1"] if pin == "QN" else ["1 1"]))
                    else:
                        network.sources[f"{name}/{pin}"] = net
                elif base not in SKIPPED and not (master.startswith("ICG") and pin != "ENA"):
                    network.points[f"{name}/{pin}"] = rewired.get((name, pin), net)
            continue
        for pin in library["outputs"]:
            if pin not in pins:
                continue
            inputs, rows = network.cover(master, pin)
            nets = [pins.get(input_pin) or tie(0) for input_pin in inputs]
            network.gates.append((pins[pin], nets, rows))
    return network


def write_blif(network, path, model, source_keys, point_keys):
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [f".model {model}"]
    input_names = []
    for index, key in enumerate(source_keys):
        if key in network.sources:
            names[network.sources[key]] = f"i{index}"
        input_names.append(f"i{index}")
    lines.append(".inputs " + " ".join(input_names))
    lines.append(".outputs " + " ".join(f"o{index}" for index in range(len(point_keys))))
    for net, inputs, rows in network.gates:
        lines.append(".names " + " ".join(name(item) for item in inputs + [net]))
        lines.extend(rows)
    for index, key in enumerate(point_keys):
        lines.append(f".names {name(network.points[key])} o{index}")
        lines.append("1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")
    driven = {f"i{index}" for index in range(len(source_keys))} | {names[net] for net, _, _ in network.gates}
    undriven = sorted(net for net, alias in names.items() if alias not in driven)
    if undriven:
        raise SystemExit(f"proof: {model} has {len(undriven)} undriven nets, such as {undriven[:3]}")


def prove(released, resynthesized_netlist, cells, patch, work):
    """Prove a patch; returns (proved, counterexample), the counterexample as the
    simulation's source values (netlist_patch.variable keys) that tell the networks apart."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    patched = build(released, cells, patch)
    resynthesized = build(resynthesized_netlist, cells)
    only_patched = sorted(set(patched.points) - set(resynthesized.points))
    only_resynthesized = sorted(set(resynthesized.points) - set(patched.points))
    if only_patched or only_resynthesized:
        print(f"proof: compare points on one side only: {only_patched[:5]} {only_resynthesized[:5]}")
        return False, None
    point_keys = sorted(patched.points)
    source_keys = sorted(set(patched.sources) | set(resynthesized.sources))
    write_blif(patched, work / "patched.blif", "patched", source_keys, point_keys)
    write_blif(resynthesized, work / "resynthesized.blif", "resynthesized", source_keys, point_keys)
    print(f"proof: {len(point_keys)} compare points, {len(source_keys)} sources, "
          f"{len(patched.gates)} and {len(resynthesized.gates)} gates")

    command = f"cec -T {ABC_SECONDS} -C 100000 {work / 'patched.blif'} {work / 'resynthesized.blif'}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                timeout=ABC_SECONDS + 300)
    except subprocess.TimeoutExpired:
        print("proof: abc timed out")
        return False, None
    (work / "abc.log").write_text(result.stdout + result.stderr)
    verdicts = [line.strip() for line in result.stdout.splitlines() if "Networks are" in line]
    print("proof: abc " + (" | ".join(verdicts) if verdicts else f"no verdict (exit {result.returncode})"))
    if result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("Networks are equivalent."):
        return True, None
    name_failures(point_keys, result.stdout)
    return False, counterexample(source_keys, result.stdout)


def counterexample(source_keys, text):
    """ABC's input pattern of the first failed output, as simulation source values."""
    for line in text.splitlines():
        if line.startswith("Input pattern:"):
            values = {}
            for name, bit in re.findall(r"\bi(\d+)=([01])", line):
                key = source_keys[int(name)]
                if key.startswith("state "):
                    # The simulation gives each register output a value of its own;
                    # the proof's register state is the inverse of QN.
                    values[key[len("state "):] + "/QN"] = 1 - int(bit)
                    values[key[len("state "):] + "/Q"] = int(bit)
                else:
                    values[key] = int(bit)
            return values
    return None


def main():
    liberty_dir, released_path, resynthesized_path, patch_path, work = sys.argv[1:6]
    cells = patch_tool.read_liberty(liberty_dir)
    for master in ("fakeram_256x128", "fakeram_256x64"):
        cells[master] = patch_tool.read_liberty_macro(master)
    patch = json.loads(Path(patch_path).read_text())
    proved, _ = prove(patch_tool.Netlist(released_path, cells), patch_tool.Netlist(resynthesized_path, cells),
                      cells, patch, work)
    if not proved:
        print("proof: FAIL, the patched netlist is not proved equal to the resynthesized one")
        sys.exit(1)
    print("proof: PASS, the patched netlist equals the resynthesized one at every compare point")


def name_failures(point_keys, text):
    """Name the compare points that ABC reports as failed."""
    for line in text.splitlines():
        found = re.match(r"\s*Verification failed for at least (\d+) outputs?:(.*)", line)
        if found:
            print(f"proof: abc reports at least {found.group(1)} failed outputs")
            for name in found.group(2).split():
                index = int(name.lstrip("o"))
                print(f"proof: differs at {point_keys[index]}")


if __name__ == "__main__":
    main()
