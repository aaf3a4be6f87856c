#!/usr/bin/env python3
# ==============================================================================
# mutant_proof.py : sequential proof that RTL mutants leave outputs unchanged
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

KIT = "ihp-sg13g2/libs.ref"
LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
           "sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib",
           "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]
UNITS = ["btr_regs", "btr_ingest", "btr_bufbank", "btr_sched", "btr_uw", "btr_corr", "btr_peak", "btr_resamp"]
GATE_CELL = "sg13g2_slgcp_1"
TIED = ["scan_en", "scan_mode"]
KEYS = {"patch", "keep", "clock", "reset", "cut", "observe", "free", "master", "expect", "depth", "model", "data", "lemmas",
        "induction", "sram"}
SRAM_PREFIX = "RM_IHPSG13_1P_"
CHOICE_CELL = "btr_proof_choice"
CHOICE_PORT = "mutant_choice"
CUT_CELL = "btr_proof_cut"
TAINT_ANY = "taint_any"
TAINT_REST = "taint_rest"
PROOF_START = "proof_start"

FF_ADD_EN = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffe"}
FF_HAS_EN = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}
FF_TYPES = set(FF_ADD_EN) | FF_HAS_EN


class ProofError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ProofError(f"{command[0]} exited with {result.returncode}, see {log}")


# ------------------------------------------------------------------------------
# Proof list
# ------------------------------------------------------------------------------
def read_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        entry = {"name": words[0], "line": number}
        for word in words[1:]:
            if "=" not in word:
                raise ProofError(f"{path}:{number}: '{word}' is not key=value")
            key, value = word.split("=", 1)
            if key not in KEYS:
                raise ProofError(f"{path}:{number}: unknown key {key}")
            entry[key] = value
        for key in ("patch", "keep", "clock", "reset", "expect"):
            if key not in entry:
                raise ProofError(f"{path}:{number}: {entry['name']} has no {key}")
        if entry["expect"] not in ("equivalent", "differs"):
            raise ProofError(f"{path}:{number}: expect is equivalent or differs")
        unknown = set(entry["keep"].split(",")) - set(UNITS)
        if unknown:
            raise ProofError(f"{path}:{number}: no unit {', '.join(sorted(unknown))}")
        entries.append(entry)
    if not entries:
        raise ProofError(f"{path} lists no mutant")
    return entries


def split(entry, key):
    return [word for word in entry.get(key, "").split(",") if word]


# ------------------------------------------------------------------------------
# Mutated copy of the RTL
# ------------------------------------------------------------------------------
def mutate(rtl_dir, patch, work, name="mutant"):
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    shutil.copytree(rtl_dir, os.path.join(copy, "rtl"))
    run(["patch", "-p1", "--no-backup-if-mismatch", "-d", copy, "-i", os.path.abspath(patch)],
        os.path.join(work, f"{name}_patch.log"))
    changed = [name for name in sorted(os.listdir(rtl_dir))
               if open(os.path.join(rtl_dir, name)).read() != open(os.path.join(copy, "rtl", name)).read()]
    if not changed:
        raise ProofError(f"{patch} changes no RTL file")
    return copy, changed


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
def elaborate(yosys, files, keep, out, log, choice_file=None):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    lines = [f"read_liberty -lib {os.path.join(pdk, KIT, lib)}" for lib in LIBERTY]
    boxes = " ".join(f"--blackboxed-module {unit}" for unit in UNITS if unit not in keep)
    if choice_file:
        files = files + [choice_file]
        boxes += f" --blackboxed-module {CHOICE_CELL}"
    lines += [f"read_slang --top btr --ignore-assertions {boxes} {' '.join(files)}",
              "hierarchy -top btr",
              "proc",
              "opt_expr -mux_undef -mux_bool",
              "flatten",
              "memory_map",
              "opt_clean",
              f"write_json {out}"]
    script = out + ".ys"
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(shlex.split(yosys) + ["-q", "-l", log, script], log + ".out")


# ------------------------------------------------------------------------------
# Netlist surgery
# ------------------------------------------------------------------------------
def bit_param(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def label(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


class Netlist:
    def __init__(self, path):
        self.data = json.load(open(path))
        self.top = self.data["modules"]["btr"]
        self.boxes = {name for name, module in self.data["modules"].items()
                      if module.get("attributes", {}).get("blackbox") not in (None, "0", 0)}
        self.ports = self.top["ports"]
        self.cells = self.top["cells"]
        self.nets = self.top["netnames"]
        self.next_bit = max(b for net in self.nets.values() for b in net["bits"] if isinstance(b, int)) + 1

    def fresh(self):
        self.next_bit += 1
        return self.next_bit - 1

    def net(self, name):
        if name not in self.nets:
            raise ProofError(f"no net {name} in the elaborated design")
        return self.nets[name]["bits"]

    def tie(self, names, value="0"):
        tied = {}
        for name in names:
            for bit in self.ports.pop(name)["bits"]:
                tied[bit] = value
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [tied.get(b, b) for b in bits]
        for port in self.ports.values():
            port["bits"] = [tied.get(b, b) for b in port["bits"]]

    # A register behind a latch clock gate takes the gate's enable, which is
    # what the gate does at each rising edge with its test enable held low.
    def gates_to_enables(self):
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            if pins["SCE"] != ["0"]:
                raise ProofError(f"clock gate {name}: test enable is not held low")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
            del self.cells[name]

        # A gate on a gated clock passes an edge where both enables are high
        def resolve(gclk, seen=()):
            clock, enable = gates[gclk]
            if clock not in gates:
                return clock, enable
            if clock in seen:
                raise ProofError("clock gates form a loop")
            root, outer = resolve(clock, seen + (gclk,))
            both = self.fresh()
            self.cells[f"$gate_chain{both}"] = self.binary("$and", [enable], [outer], [both])
            return root, both
        gates = {gclk: resolve(gclk) for gclk in gates}
        for name, cell in list(self.cells.items()):
            pins = cell["connections"]
            for pin, bits in pins.items():
                if any(b in gates for b in bits) and not (pin == "CLK" and cell["type"] in FF_TYPES):
                    raise ProofError(f"{name}.{pin} reads a gated clock")
            if cell["type"] not in FF_TYPES or pins["CLK"][0] not in gates:
                continue
            clock, enable = gates[pins["CLK"][0]]
            pins["CLK"] = [clock]
            if cell["type"] in FF_ADD_EN:
                cell["type"] = FF_ADD_EN[cell["type"]]
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
            else:
                own = pins["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                    inverted = [self.fresh()]
                    self.cells[name + "$gate_not"] = self.unary("$not", own, inverted)
                    own = inverted
                both = [self.fresh()]
                self.cells[name + "$gate_and"] = self.binary("$and", own, [enable], both)
                pins["EN"] = both
            cell["parameters"]["EN_POLARITY"] = "1"
        return len(gates)

    @staticmethod
    def unary(kind, a, y, width=1):
        size = format(width, "b")
        return {"hide_name": 1, "type": kind, "attributes": {},
                "parameters": {"A_SIGNED": "0", "A_WIDTH": size, "Y_WIDTH": size},
                "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": a, "Y": y}}

    @staticmethod
    def binary(kind, a, b, y, width=1):
        size = format(width, "b")
        return {"hide_name": 1, "type": kind, "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": size, "B_WIDTH": size, "Y_WIDTH": size},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": a, "B": b, "Y": y}}

    # The choice of a proof model is a free input, or tied to 0 (the frozen
    # RTL) or 1 (the mutant).
    def choice(self, value):
        cells = [n for n, c in self.cells.items() if c["type"] == CHOICE_CELL]
        if len(cells) != 1:
            raise ProofError(f"the model holds {len(cells)} choice cells, not one")
        bits = self.cells.pop(cells[0])["connections"]["choice"]
        self.ports[CHOICE_PORT] = {"direction": "input", "bits": bits}
        if value is not None:
            self.tie([CHOICE_PORT], value)

    # SRAM macros of the kept units as the kit's behavioural model with its
    # BIST port off: the read register loads on MEN & REN, the stored word
    # or, with WEN, the word written through. The stored word is a free
    # input shared by both designs, which holds while both write the same
    # words to the same addresses and read the same address, so the pins
    # compared are those that act: MEN, the address under MEN, the write
    # under MEN, data and mask under a write, and REN under a read.
    def model_srams(self):
        count = 0
        for name, cell in list(self.cells.items()):
            if not cell["type"].startswith(SRAM_PREFIX):
                continue
            pins = cell["connections"]
            if pins["A_BIST_EN"] != ["0"]:
                raise ProofError(f"SRAM {name}: the BIST port is not held off")
            width = len(pins["A_DOUT"])
            men, wen, ren = pins["A_MEN"], pins["A_WEN"], pins["A_REN"]
            write = [self.fresh()]
            read = [self.fresh()]
            no_write = [self.fresh()]
            load = [self.fresh()]
            self.cells[name + "$write"] = self.binary("$and", men, wen, write)
            self.cells[name + "$no_write"] = self.unary("$not", wen, no_write)
            self.cells[name + "$read"] = self.binary("$and", men, self.and_bits(name + "$read_only", ren, no_write), read)
            self.cells[name + "$load"] = self.binary("$and", men, ren, load)

            stored = [self.fresh() for _ in range(width)]
            kept = [self.fresh() for _ in range(width)]
            mask = [self.fresh() for _ in range(width)]
            through = [self.fresh() for _ in range(width)]
            written = [self.fresh() for _ in range(width)]
            loaded = [self.fresh() for _ in range(width)]
            self.cells[name + "$mask"] = self.unary("$not", pins["A_BM"], mask, width)
            self.cells[name + "$kept"] = self.binary("$and", stored, mask, kept, width)
            self.cells[name + "$through"] = self.binary("$and", pins["A_DIN"], pins["A_BM"], through, width)
            self.cells[name + "$written"] = self.binary("$or", kept, through, written, width)
            self.cells[name + "$loaded"] = self.mux(stored, written, wen, loaded)
            self.cells[name + "$dout"] = {
                "hide_name": 1, "type": "$dffe", "attributes": {},
                "parameters": {"CLK_POLARITY": "1", "EN_POLARITY": "1", "WIDTH": format(width, "b")},
                "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
                "connections": {"CLK": pins["A_CLK"], "EN": load, "D": loaded, "Q": pins["A_DOUT"]}}

            prefix = f"box__{label(name)}__"
            self.ports[prefix + "stored"] = {"direction": "input", "bits": stored}
            acting = {"A_MEN": men, "A_WEN": write, "A_REN": read, "A_CLK": pins["A_CLK"], "A_DLY": pins["A_DLY"]}
            for pin, enable in (("A_ADDR", men), ("A_DIN", write), ("A_BM", write)):
                bits = [self.fresh() for _ in pins[pin]]
                self.cells[name + "$" + pin] = self.binary("$and", pins[pin], enable * len(bits), bits, len(bits))
                acting[pin] = bits
            for pin, bits in pins.items():
                if pin.startswith("A_BIST"):
                    acting[pin] = bits
            for pin, bits in acting.items():
                self.ports[prefix + pin] = {"direction": "output", "bits": bits}
            del self.cells[name]
            count += 1
        return count

    def and_bits(self, name, a, b):
        y = [self.fresh()]
        self.cells[name] = self.binary("$and", a, b, y)
        return y

    # Outputs of a cut unit or SRAM become free inputs shared by both
    # designs, and its inputs become outputs that are compared.
    def cut_boxes(self):
        count = 0
        for name, cell in list(self.cells.items()):
            if cell["type"].startswith("$") and cell["type"] not in self.boxes:
                continue
            for pin, bits in cell["connections"].items():
                direction = "input" if cell["port_directions"][pin] == "output" else "output"
                self.ports[f"box__{label(name)}__{pin}"] = {"direction": direction, "bits": bits}
            del self.cells[name]
            count += 1
        return count

    # Cells that compute the given bits, back to the inputs
    def cone(self, bits):
        driver = {}
        for name, cell in self.cells.items():
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for b in pin_bits:
                        driver[b] = name
        seen, todo = set(), [b for b in bits if isinstance(b, int)]
        while todo:
            name = driver.get(todo.pop())
            if name is None or name in seen:
                continue
            seen.add(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    todo.extend(b for b in pin_bits if isinstance(b, int))
        return seen

    def touches(self, cells, files):
        for name in cells:
            source = self.cells[name].get("attributes", {}).get("src", "")
            if any(os.path.basename(part.split(":")[0]) in files for part in source.split("|")):
                return True
        return False

    # A cut net is a free input of both designs. Its driver is compared too,
    # unless nothing in its cone comes from a changed file.
    def cut_net(self, name, changed):
        bits = self.net(name)
        compare = self.touches(self.cone(bits), changed)
        fresh = {b: self.fresh() for b in bits if isinstance(b, int)}
        driven = False
        for cell in self.cells.values():
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output" and any(b in fresh for b in pin_bits):
                    cell["connections"][pin] = [fresh.get(b, b) for b in pin_bits]
                    driven = True
        if not driven:
            raise ProofError(f"cut net {name} has no driver")
        self.ports[f"cut__{label(name)}"] = {"direction": "input", "bits": bits}
        if compare:
            self.ports[f"driver__{label(name)}"] = {"direction": "output", "bits": [fresh.get(b, b) for b in bits]}
        return compare

    def observe(self, names):
        kept = {}
        for name in names:
            if name in self.ports and self.ports[name]["direction"] == "output":
                kept[name] = self.ports[name]
            else:
                kept[f"seen__{label(name)}"] = {"direction": "output", "bits": self.net(name)}
        for name in [p for p, port in self.ports.items() if port["direction"] == "output"]:
            del self.ports[name]
        self.ports.update(kept)

    # Registers without a reset hold data. In a taint model their value can
    # be made free in every cycle, while their taint is still carried: the
    # proof then no longer needs the data paths, and holds for any data. The
    # reset synchronizers keep their registers.
    def cut_data(self):
        count = 0
        for name, cell in list(self.cells.items()):
            if cell["type"] not in ("$dff", "$dffe") or name + "$arst_q" in self.cells or "_rst_sync." in name:
                continue
            q = cell["connections"]["Q"]
            held = [self.fresh() if isinstance(b, int) else b for b in q]
            cell["connections"]["Q"] = held
            self.nets[f"{name}$held"] = {"hide_name": 1, "bits": held, "attributes": {}}
            for index, (inside, outside) in enumerate(zip(held, q)):
                if isinstance(outside, int):
                    self.cells[f"{name}$cut{index}"] = {
                        "hide_name": 1, "type": CUT_CELL, "parameters": {}, "attributes": {},
                        "port_directions": {"A": "input", "Y": "output"},
                        "connections": {"A": [inside], "Y": [outside]}}
            count += 1
        self.data["modules"][CUT_CELL] = {
            "attributes": {"blackbox": "00000000000000000000000000000001"},
            "ports": {"A": {"direction": "input", "bits": [2]}, "Y": {"direction": "output", "bits": [3]}},
            "cells": {}, "netnames": {}}
        return count

    # Registers with an asynchronous reset, written out as the synchronous
    # form that the solver reads: the reset value at the output while the
    # reset is active, and loaded at the clock edge. The stored state keeps a
    # net of its own, which a lemma can name.
    def async_to_sync(self):
        self.stored = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] not in ("$adff", "$adffe", "$aldff", "$aldffe"):
                continue
            pins, params = cell["connections"], cell["parameters"]
            width = len(pins["Q"])
            if cell["type"].startswith("$ald"):
                value, reset, polarity = pins.pop("AD"), "ALOAD", "ALOAD_POLARITY"
                cell["port_directions"].pop("AD")
            else:
                value = params.pop("ARST_VALUE")
                value = value if isinstance(value, str) else format(value, f"0{width}b")
                value = [c for c in reversed(value.rjust(width, "0"))][:width]
                reset, polarity = "ARST", "ARST_POLARITY"
            active = pins[reset]
            if bit_param(params[polarity]) == 0:
                active = [self.fresh()]
                self.cells[name + "$arst_not"] = self.unary("$not", pins[reset], active)
            stored = [self.fresh() for _ in range(width)]
            loaded = [self.fresh() for _ in range(width)]
            self.cells[name + "$arst_d"] = self.mux(pins["D"], value, active, loaded)
            self.cells[name + "$arst_q"] = self.mux(stored, value, active, pins["Q"])
            self.nets[name.replace("$driver$", "") + "$stored"] = {"hide_name": 0, "bits": stored, "attributes": {}}
            for outside, inside in zip(pins["Q"], stored):
                if isinstance(outside, int):
                    self.stored[outside] = inside
            pins["D"], pins["Q"] = loaded, stored
            params.pop(polarity)
            del pins[reset]
            cell["port_directions"].pop(reset)
            if cell["type"] in ("$adffe", "$aldffe"):
                enable = pins["EN"]
                if bit_param(params["EN_POLARITY"]) == 0:
                    enable = [self.fresh()]
                    self.cells[name + "$en_not"] = self.unary("$not", pins["EN"], enable)
                either = [self.fresh()]
                self.cells[name + "$en_or"] = self.binary("$or", enable, active, either)
                pins["EN"] = either
                params["EN_POLARITY"] = "1"
                cell["type"] = "$dffe"
            else:
                cell["type"] = "$dff"

    @staticmethod
    def mux(a, b, s, y):
        width = format(len(y), "032b")
        return {"hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": a, "B": b, "S": s, "Y": y}}

    # A register of a taint model whose start value is free takes it from an
    # input in the first cycle only (start__NAME, a source of taint), and
    # starts at 0 otherwise, so that its value is free at the start alone.
    def free_start(self, names):
        stored = getattr(self, "stored", {})
        first = [self.fresh()]
        self.cells["$proof_started"] = {
            "hide_name": 1, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": "1", "WIDTH": "1"},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [self.clock_bit], "D": ["1"], "Q": first}}
        self.nets["$proof_started_q"] = {"hide_name": 1, "bits": first, "attributes": {}}
        self.start_bit = [self.fresh()]
        self.cells["$proof_start"] = self.unary("$not", first, self.start_bit)
        for name in names:
            bits = {stored.get(b, b) for b in self.net(name)}
            cells = [c for c in self.registers() if set(c["connections"]["Q"]) & bits]
            if len(cells) != 1 or set(cells[0]["connections"]["Q"]) != bits:
                raise ProofError(f"free {name} is not one register")
            q = cells[0]["connections"]["Q"]
            held = [self.fresh() for _ in q]
            start = [self.fresh() for _ in q]
            cells[0]["connections"]["Q"] = held
            self.nets[f"{name}$held"] = {"hide_name": 1, "bits": held, "attributes": {}}
            # A lemma on the register's taint reads the register itself
            moved = dict(zip(q, held))
            for port, info in self.ports.items():
                if port.startswith("watch__taint__"):
                    info["bits"] = [moved.get(b, b) for b in info["bits"]]
            self.cells[f"{name}$start"] = self.mux(start, held, first, q)
            self.ports[f"start__{label(name)}"] = {"direction": "input", "bits": start}

    def registers(self):
        return [cell for cell in self.cells.values() if cell["type"] in FF_TYPES or cell["type"] in ("$dlatch", "$adlatch")]

    # Every register starts at 0 but for those named free, whose start value
    # is an input of the proof.
    def zero_start(self, free):
        q_bits = set()
        for cell in self.registers():
            q_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        free_bits = set()
        stored = getattr(self, "stored", {})
        for name in free:
            bits = {stored.get(b, b) for b in self.net(name)}
            if not bits <= q_bits:
                raise ProofError(f"free {name} is not a register")
            free_bits |= bits
        for net in self.nets.values():
            text = "".join("0" if b in q_bits and b not in free_bits else "x" for b in reversed(net["bits"]))
            attributes = net.setdefault("attributes", {})
            attributes.pop("init", None)
            if "0" in text:
                attributes["init"] = text

    def check(self):
        latches = [n for n, c in self.cells.items() if c["type"] in ("$dlatch", "$adlatch", "$dlatchsr")]
        if latches:
            raise ProofError(f"latches left in the design: {', '.join(latches[:4])}")
        unknown = sum(1 for c in self.cells.values() for bits in c["connections"].values() for b in bits if b == "x")
        if unknown:
            raise ProofError(f"{unknown} unknown constants left in the design")

    def write(self, path, name):
        self.top.setdefault("attributes", {})["top"] = "00000000000000000000000000000001"
        cut = self.data["modules"].get(CUT_CELL)
        self.data["modules"] = {name: self.top}
        if cut:
            self.data["modules"][CUT_CELL] = cut
        with open(path, "w") as handle:
            json.dump(self.data, handle)


def prepare(source, out, name, entry, free, changed, choice=False, cut_data=False, watch=()):
    netlist = Netlist(source)
    netlist.tie(TIED)
    if choice is not False:
        netlist.choice(choice)
    gates = netlist.gates_to_enables()
    if entry.get("sram", "cut") not in ("cut", "model"):
        raise ProofError("sram is cut or model")
    srams = netlist.model_srams() if entry.get("sram") == "model" else 0
    boxes = netlist.cut_boxes()
    for net in split(entry, "cut"):
        netlist.cut_net(net, changed)
    if "observe" in entry:
        netlist.observe(split(entry, "observe"))
    if choice is None:
        netlist.async_to_sync()
    for port in watch:
        if port in (TAINT_ANY, TAINT_REST, PROOF_START):
            continue
        net = port[len("taint__"):] if port.startswith("taint__") else port
        bits = netlist.net(net.replace("__", "."))
        if port.startswith("taint__"):
            bits = [netlist.stored.get(b, b) for b in bits]
        netlist.ports[f"watch__{port}"] = {"direction": "output", "bits": bits}
    if cut_data:
        netlist.cut_data()
    if choice is None and free:
        netlist.clock_bit = netlist.ports[entry["clock"]]["bits"][0]
        netlist.free_start(free)
        free = []
    # A lemma reads the first cycle, when free start values are taken, as
    # proof_start
    if PROOF_START in watch:
        bits = getattr(netlist, "start_bit", ["0"])
        netlist.ports[f"watch__{PROOF_START}"] = {"direction": "output", "bits": bits}
    netlist.zero_start(free)
    netlist.check()
    ports = {p: (v["direction"], len(v["bits"])) for p, v in netlist.ports.items()}
    netlist.write(out, name)
    return ports, gates, boxes, srams


# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------
MASTER_PORTS = ["reg_req", "reg_wr", "reg_addr", "reg_wdata"]


def miter(ports, entry, out):
    clock, reset = entry["clock"], entry["reset"]
    for port in (clock, reset):
        if ports.get(port, ("",))[0] != "input":
            raise ProofError(f"{port} is no input of the cut design")
    width = lambda n: f"[{n - 1}:0] " if n > 1 else ""
    inputs = [(p, n) for p, (d, n) in ports.items() if d == "input"]
    outputs = [(p, n) for p, (d, n) in ports.items() if d == "output"]
    if not outputs:
        raise ProofError("nothing is compared")
    master = entry.get("master") == "yes"
    lines = ["module btr_proof ("] + [f"  input {width(n)}{p}," for p, n in inputs] + ["  output bad", ");"]
    for p, n in outputs:
        lines.append(f"  wire {width(n)}gold__{p}, mutant__{p};")
    drive = {p: p for p, _ in inputs}
    if master:
        if not all(p in drive for p in MASTER_PORTS):
            raise ProofError("master=yes needs the register port")
        lines += ["  wire legal_req, legal_wr;", "  wire [7:0] legal_addr;", "  wire [31:0] legal_wdata;",
                  f"  btr_legal_master u_master (.clk({clock}), .rst_n({reset}), .req_in(reg_req), .wr_in(reg_wr),",
                  "    .addr_in(reg_addr), .wdata_in(reg_wdata), .ack(gold__reg_ack), .req(legal_req), .wr(legal_wr),",
                  "    .addr(legal_addr), .wdata(legal_wdata));"]
        drive.update({p: "legal_" + p[4:] for p in MASTER_PORTS})
    for instance in ("gold", "mutant"):
        pins = [f".{p}({drive[p]})" for p, _ in inputs] + [f".{p}({instance}__{p})" for p, _ in outputs]
        lines.append(f"  {instance} u_{instance} ({', '.join(pins)});")
    # Outputs are judged once the reset port has been low for three edges,
    # by when the reset synchronizer has put the domain into reset.
    lines += ["  reg [2:0] reset_history = 3'b111;", "  reg       reset_seen    = 1'b0;",
              f"  always @(posedge {clock}) begin",
              f"    reset_history <= {{reset_history[1:0], {reset}}};",
              "    if (reset_history == 3'b000) reset_seen <= 1'b1;", "  end"]
    differ = "\n      || ".join(f"gold__{p} != mutant__{p}" for p, _ in outputs)
    lines += [f"  assign bad = reset_seen && ({differ});", "endmodule"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(outputs)


def model(yosys, work, extra, log):
    lines = ["read_json gold.json", "read_json mutant.json"]
    lines += [f"read_verilog -sv {os.path.abspath(path)}" for path in extra]
    lines += ["read_verilog -sv miter.v",
              "hierarchy -top btr_proof",
              "proc",
              "flatten",
              "opt_clean",
              "write_json clocks.json",
              "async2sync",
              "dffunmap",
              "techmap",
              "opt_clean",
              "setundef -zero",
              "setundef -undriven -zero",
              "aigmap",
              "write_aiger -zinit -map proof.map proof.aig"]
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(shlex.split(yosys) + ["-q", "-l", log, "model.ys"], log + ".out", cwd=work)


def one_clock(work, clock):
    top = json.load(open(os.path.join(work, "clocks.json")))["modules"]["btr_proof"]
    clock_bits = top["ports"][clock]["bits"]
    others = set()
    for name, cell in top["cells"].items():
        if cell["type"] in FF_TYPES or cell["type"] == "$dff":
            if cell["connections"]["CLK"] != clock_bits:
                others.add(name)
    if others:
        raise ProofError(f"{len(others)} registers are not on {clock}, such as {sorted(others)[0]}")


# ------------------------------------------------------------------------------
# Taint model
# ------------------------------------------------------------------------------
# The proof model holds the frozen RTL once, with the mutated statement made
# a free choice (0: frozen RTL, 1: mutant). Every net gets a taint bit that
# is set where the value may depend on the choice or on a register whose
# start value is free: each AND gate of the and-inverter graph takes
# y_t = a_t b_t + a_t b + b_t a, each inverter passes its taint, each
# multiplexer y = s ? b : a takes y_t = (s ? b_t : a_t) + s_t (a_t + b_t +
# (a xor b)), so that a tainted select taints the output only where the two
# data inputs differ or are tainted, and each register carries its taint to
# the next cycle. No tainted output from the
# reset on means that no choice of the free values changes an output, so the
# frozen RTL (choice 0 throughout) and the mutant (choice 1) give the same
# outputs. Gate by gate the taint can only be larger than the true
# dependence, so the proof holds, while a tainted output is no trace.
class TaintBuilder:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max([b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
                                + [b for c in self.cells.values() for bits in c["connections"].values()
                                   for b in bits if isinstance(b, int)])
        self.new_cells = {}
        self.count = 0

    def fresh(self):
        self.next_bit += 1
        return self.next_bit - 1

    def gate(self, kind, *inputs):
        self.count += 1
        y = self.fresh()
        pins = dict(zip("ABS", inputs))
        pins["Y"] = [y]
        pins = {k: (v if isinstance(v, list) else [v]) for k, v in pins.items()}
        self.new_cells[f"taint${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {k: ("output" if k == "Y" else "input") for k in pins},
            "connections": pins}
        return y

    def and_(self, a, b):
        if a == "0" or b == "0":
            return "0"
        if a == "1":
            return b
        if b == "1":
            return a
        return self.gate("$_AND_", a, b)

    def or_(self, a, b):
        if a == "1" or b == "1":
            return "1"
        if a == "0":
            return b
        if b == "0":
            return a
        return self.gate("$_OR_", a, b)

    def xor_(self, a, b):
        if a == "0":
            return b
        if b == "0":
            return a
        if a == b:
            return "0"
        return self.gate("$_XOR_", a, b)

    # y = s ? b : a
    def mux_(self, a, b, s):
        if s == "0" or a == b:
            return a
        if s == "1":
            return b
        return self.gate("$_MUX_", a, b, s)


def taint_netlist(source, out, sources_port):
    data = json.load(open(source))
    module = data["modules"]["model_top"]
    cells = module["cells"]
    known = {"$_AND_", "$_MUX_", "$_NOT_", "$_DFF_P_", CUT_CELL}
    strange = sorted({c["type"] for c in cells.values()} - known)
    if strange:
        raise ProofError(f"taint model: cells of type {', '.join(strange)} left after mapping")

    init = {}
    for net in module["netnames"].values():
        text = net.get("attributes", {}).get("init")
        if text is None:
            continue
        text = text if isinstance(text, str) else format(text, "b")
        for bit, value in zip(net["bits"], reversed(text.rjust(len(net["bits"]), "x"))):
            if isinstance(bit, int) and value in "01":
                init[bit] = value

    # Where a taint can reach at all: forward from the choice and the free
    # registers, through gates and registers.
    fanout = {}
    for name, cell in cells.items():
        outs = cell["connections"]["Y" if cell["type"] != "$_DFF_P_" else "Q"]
        for pin in ("A", "B", "S", "D"):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    fanout.setdefault(bit, []).append(outs[0])
    registers = [c for c in cells.values() if c["type"] == "$_DFF_P_"]
    free_q = [c["connections"]["Q"][0] for c in registers
              if isinstance(c["connections"]["Q"][0], int) and init.get(c["connections"]["Q"][0], "x") not in "01"]
    sources = list(module["ports"].get(sources_port, {"bits": []})["bits"])
    for port in [p for p in module["ports"] if p.startswith("start__")]:
        sources += module["ports"][port]["bits"]
    start = [b for b in sources if isinstance(b, int)] + free_q
    reach, todo = set(start), list(start)
    while todo:
        for bit in fanout.get(todo.pop(), []):
            if isinstance(bit, int) and bit not in reach:
                reach.add(bit)
                todo.append(bit)

    build = TaintBuilder(module)
    taint = {b: "1" for b in sources if isinstance(b, int)}
    # Registers first, so that loops close through them
    for cell in registers:
        q = cell["connections"]["Q"][0]
        if q in reach:
            taint[q] = build.fresh()
    order = topological(cells)
    for name in order:
        cell = cells[name]
        pins = cell["connections"]
        y = pins["Y"][0]
        if y not in reach:
            continue
        t = lambda b: taint.get(b, "0") if isinstance(b, int) else "0"
        if cell["type"] in ("$_NOT_", CUT_CELL):
            taint[y] = t(pins["A"][0])
        elif cell["type"] == "$_MUX_":
            a, b, s = pins["A"][0], pins["B"][0], pins["S"][0]
            at, bt, st = t(a), t(b), t(s)
            either = build.or_(build.or_(at, bt), build.xor_(a, b) if st != "0" else "0")
            taint[y] = build.or_(build.mux_(at, bt, s), build.and_(st, either))
        else:
            a, b = pins["A"][0], pins["B"][0]
            at, bt = t(a), t(b)
            taint[y] = build.or_(build.or_(build.and_(at, bt), build.and_(at, b)), build.and_(bt, a))
    for cell in registers:
        q = cell["connections"]["Q"][0]
        if q not in reach:
            continue
        d = cell["connections"]["D"][0]
        build.count += 1
        build.new_cells[f"taint_q${build.count}"] = {
            "hide_name": 1, "type": "$_DFF_P_", "parameters": {}, "attributes": {},
            "port_directions": {"C": "input", "D": "input", "Q": "output"},
            "connections": {"C": cell["connections"]["C"], "D": [taint.get(d, "0") if isinstance(d, int) else "0"],
                            "Q": [taint[q]]}}
        module["netnames"][f"taint_init${build.count}"] = {
            "hide_name": 1, "bits": [taint[q]],
            "attributes": {"init": "0" if init.get(q, "x") in "01" else "1"}}

    # The value behind each cut is a free input
    cut_inputs, cut_source = [], {}
    for name in [n for n, c in cells.items() if c["type"] == CUT_CELL]:
        y = cells[name]["connections"]["Y"]
        cut_source[y[0]] = cells.pop(name)["connections"]["A"][0]
        port = f"data__{len(cut_inputs)}"
        module["ports"][port] = {"direction": "input", "bits": y}
        cut_inputs.append(port)

    # A lemma reads the taint of a net as watch__taint__NET, whether any
    # register holds a taint as taint_any, and whether any register other
    # than those of the nets it reads holds one as taint_rest
    driver = {c["connections"]["Y"][0]: c for c in cells.values() if c["type"] != "$_DFF_P_"}
    q_bits = {c["connections"]["Q"][0] for c in registers}

    def register_of(bit, depth=0):
        if bit in q_bits:
            return bit
        if bit in cut_source:
            return register_of(cut_source[bit], depth + 1)
        cell = driver.get(bit)
        if cell is None or depth > 3:
            return None
        if cell["type"] in ("$_NOT_", CUT_CELL):
            return register_of(cell["connections"]["A"][0], depth + 1)
        found = {register_of(cell["connections"][pin][0], depth + 1) for pin in "AB"} - {None}
        return found.pop() if len(found) == 1 else None

    covered = set()
    for port in [p for p in module["ports"] if p.startswith("watch__taint__")]:
        bits = module["ports"][port]["bits"]
        for bit in bits:
            if isinstance(bit, int):
                q = register_of(bit)
                if q is None:
                    raise ProofError(f"taint model: {port[len('watch__taint__'):]} is not held in registers")
                covered.add(q)
        module["ports"][port]["bits"] = [taint.get(b, "0") if isinstance(b, int) else "0" for b in bits]
        # The port's wire now carries taint bits, not the value bits it was
        # made with: its old name must not join the two
        module["netnames"].pop(port, None)
    held, rest = "0", "0"
    for cell in registers:
        q = cell["connections"]["Q"][0]
        if q in reach:
            held = build.or_(held, taint[q])
            if q not in covered:
                rest = build.or_(rest, taint[q])
    module["ports"][f"watch__{TAINT_ANY}"] = {"direction": "output", "bits": [held]}
    module["ports"][f"watch__{TAINT_REST}"] = {"direction": "output", "bits": [rest]}

    # One taint output for each watched port
    outputs = [p for p, port in module["ports"].items()
               if port["direction"] == "output" and not p.startswith("watch__")]
    leaks = {}
    for port in outputs:
        leak = "0"
        for bit in module["ports"][port]["bits"]:
            if isinstance(bit, int):
                leak = build.or_(leak, taint.get(bit, "0"))
        del module["ports"][port]
        leaks[f"leak__{port}"] = {"direction": "output", "bits": [leak]}
    module["ports"].update(leaks)
    cells.update(build.new_cells)
    data["modules"] = {"model_taint": module}
    with open(out, "w") as handle:
        json.dump(data, handle)
    starts = sum(len(module["ports"][p]["bits"]) for p in module["ports"] if p.startswith("start__"))
    return len(reach), len(free_q) + starts, len(outputs), len(cut_inputs)


def topological(cells):
    driver = {}
    for name, cell in cells.items():
        if cell["type"] != "$_DFF_P_":
            driver[cell["connections"]["Y"][0]] = name
    order, state = [], {}
    for root in cells:
        if cells[root]["type"] == "$_DFF_P_" or root in state:
            continue
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                raise ProofError(f"taint model: combinational loop through {name}")
            state[name] = 1
            stack.append((name, True))
            for pin in ("A", "B", "S"):
                for bit in cells[name]["connections"].get(pin, []):
                    below = driver.get(bit)
                    if below is not None and state.get(below) != 2:
                        if state.get(below) == 1:
                            raise ProofError(f"taint model: combinational loop through {below}")
                        stack.append((below, False))
    return order


# A lemma module reads nets of the design by name (a dot written as two
# underscores) and design inputs, and says whether its lemmas hold.
def lemma_ports(path):
    text = re.sub(r"//.*", "", open(path).read())
    found = re.search(r"module\s+btr_lemmas\s*\((.*?)\);", text, re.S)
    if not found:
        raise ProofError(f"{path} holds no module btr_lemmas")
    ports = []
    for item in found.group(1).split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if not words:
            continue
        if words[0] not in ("input", "output"):
            raise ProofError(f"{path}: port '{item.strip()}' has no direction")
        ports.append((words[0], words[-1]))
    if ("output", "holds") not in ports:
        raise ProofError(f"{path}: btr_lemmas has no output holds")
    return [name for direction, name in ports if direction == "input"]


def taint_proof(yosys, work, ports, entry, log, lemmas=None):
    clock, reset = entry["clock"], entry["reset"]
    for port in (clock, reset):
        if ports.get(port, ("",))[0] != "input":
            raise ProofError(f"{port} is no input of the cut model")
    # The model sits inside a shell, so that its registers keep their start
    # values where they drive a port.
    width = lambda n: f"[{n - 1}:0] " if n > 1 else ""
    shell = ["module model_top ("] + [f"  {d} {width(n)}{p}," for p, (d, n) in ports.items()]
    shell[-1] = shell[-1].rstrip(",")
    shell += [");", f"  model u_model ({', '.join(f'.{p}({p})' for p in ports)});", "endmodule"]
    with open(os.path.join(work, "shell.v"), "w") as handle:
        handle.write("\n".join(shell) + "\n")
    lines = ["read_json model.json",
             "read_verilog -sv shell.v",
             "hierarchy -top model_top",
             "proc",
             "flatten",
             "delete t:$scopeinfo",
             "opt_clean",
             "write_json clocks.json",
             "async2sync",
             "dffunmap",
             "techmap",
             "opt_clean",
             "setundef -zero",
             "setundef -undriven -zero",
             "aigmap t:* t:$_MUX_ %d",
             "opt_clean",
             "write_json aig.json"]
    with open(os.path.join(work, "map.ys"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(shlex.split(yosys) + ["-q", "-l", log, "map.ys"], log + ".out", cwd=work)
    clocks = json.load(open(os.path.join(work, "clocks.json")))
    os.replace(os.path.join(work, "clocks.json"), os.path.join(work, "model_clocks.json"))
    top = clocks["modules"]["model_top"]
    clock_bits = top["ports"][clock]["bits"]
    others = [n for n, c in top["cells"].items() if (c["type"] in FF_TYPES or c["type"] == "$dff")
              and c["connections"]["CLK"] != clock_bits]
    if others:
        raise ProofError(f"{len(others)} registers are not on {clock}, such as {sorted(others)[0]}")

    reach, free, outputs, cuts = taint_netlist(os.path.join(work, "aig.json"), os.path.join(work, "taint.json"),
                                               CHOICE_PORT)
    leaks = [f"leak__{p}" for p, (d, _) in ports.items() if d == "output"]
    ports = dict(ports)
    ports.update({f"data__{i}": ("input", 1) for i in range(cuts)})
    inputs = [(p, n) for p, (d, n) in ports.items() if d == "input"]
    watched = [p for p, (d, _) in ports.items() if d == "output" and p.startswith("watch__")]
    watched += [f"watch__{TAINT_ANY}", f"watch__{TAINT_REST}"]
    ports = dict(ports)
    ports[f"watch__{TAINT_ANY}"] = ("output", 1)
    ports[f"watch__{TAINT_REST}"] = ("output", 1)
    wrapper = ["module btr_taint_proof ("] + [f"  input {width(n)}{p}," for p, n in inputs] + ["  output bad", ");"]
    leaks = [p for p in leaks if not p.startswith("leak__watch__")]
    wrapper += [f"  wire [{len(leaks) - 1}:0] leaks;"]
    wrapper += [f"  wire {width(ports[p][1])}{p};" for p in watched]
    wrapper += [f"  model_taint u_model ({', '.join(f'.{p}({p})' for p, _ in inputs + [(w, 0) for w in watched])},",
                "    " + ", ".join(f".{p}(leaks[{i}])" for i, p in enumerate(leaks)) + ");",
                "  wire leak = |leaks;"]
    if lemmas:
        pins = [f".{n}({n if ports.get(n, ('',))[0] == 'input' else 'watch__' + n})" for n in lemma_ports(lemmas[0])]
        wrapper += ["  wire holds;", f"  btr_lemmas u_lemmas ({', '.join(pins + ['.holds(holds)'])});"]
    else:
        wrapper += ["  wire holds = 1'b1;"]
    wrapper += [
                "  reg [2:0] reset_history = 3'b111;", "  reg       reset_seen    = 1'b0;",
                f"  always @(posedge {clock}) begin",
                f"    reset_history <= {{reset_history[1:0], {reset}}};",
                "    if (reset_history == 3'b000) reset_seen <= 1'b1;", "  end",
                "  assign bad = (reset_seen && leak) || !holds;", "endmodule"]
    with open(os.path.join(work, "wrapper.v"), "w") as handle:
        handle.write("\n".join(wrapper) + "\n")
    lines = ["read_json taint.json",
             "read_verilog -sv wrapper.v"]
    for path in lemmas or []:
        lines.append(f"read_verilog -sv {os.path.abspath(path)}")
    lines += [
             "hierarchy -top btr_taint_proof",
             "proc",
             "flatten",
             "opt_clean",
             "dffunmap",
             "techmap",
             "setundef -zero",
             "aigmap",
             "write_aiger -zinit -map proof.map proof.aig"]
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(shlex.split(yosys) + ["-q", "-l", log.replace(".log", "_aiger.log"), "model.ys"], log + ".aiger.out", cwd=work)
    return reach, free, outputs, cuts


# ------------------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------------------
def solve(abc, work, seconds, depth, log, sweep=True):
    # Signal correspondence left no register: the output is then a function
    # of the inputs alone, and it must be unsatisfiable.
    def no_latch_proof(path):
        check = path.replace(".log", "_sat.log")
        run(shlex.split(abc) + ["-c", "read_aiger proof.aig; strash; scleanup; scorr; print_stats; sat -v"],
            check, cwd=work, timeout=seconds + 600)
        text = open(check).read()
        sizes = re.findall(r"lat =\s*(\d+)", text)
        return bool(sizes) and sizes[-1] == "0" and re.search(r"^UNSATISFIABLE", text, re.M) is not None

    def search(script, name):
        path = log.replace(".log", f"_{name}.log")
        first = "scorr; print_stats; " if sweep else ""
        run(shlex.split(abc) + ["-c", f"read_aiger proof.aig; strash; scleanup; print_stats; {first}{script}"],
            path, cwd=work, timeout=2 * seconds + 600)
        text = open(path).read()
        sizes = re.findall(r"lat =\s*(\d+)", text)
        proved = re.search(r"Property proved", text)
        if not proved and sizes and sizes[-1] == "0":
            proved = no_latch_proof(path)
        found = re.search(r"was asserted in frame (\d+)", text)
        return proved, found, sizes

    # Property search on the swept miter
    proved, found, sizes = search(f"pdr -T {seconds}", "pdr")
    if proved:
        if not sweep:
            return "equivalent", f"proved, {sizes[0]} registers"
        return "equivalent", f"proved, {sizes[0]} registers, {sizes[1]} after signal correspondence"
    if found:
        return "differs", f"outputs differ {found.group(1)} cycles after the start"

    # The same on an abstraction that keeps only the registers the property
    # needs; a proof there holds for the full miter, a trace does not.
    proved, _, sizes = search(f"&get; &gla -T {seconds}; &gla_derive; &put; print_stats; pdr -T {seconds}", "abstract")
    if proved:
        return "equivalent", f"proved on an abstraction of {sizes[-1]} of {sizes[0]} registers"

    # A difference too deep for the property search, frame by frame
    _, found, _ = search(f"bmc3 -F {depth} -T {seconds}", "bmc")
    if found:
        return "differs", f"outputs differ {found.group(1)} cycles after the start"
    reached = re.findall(r"No output asserted in (\d+) frames", open(log.replace(".log", "_bmc.log")).read())
    return "undecided", (f"no proof within {seconds} s, and no difference in the first "
                         f"{reached[-1] if reached else 0} cycles")


# With lemmas the proof is by induction: no lemma fails and no taint
# reaches an output in the first frames from the start (bounded search), and
# k frames in which all hold are always followed by one in which all hold
# (the inductive step, over every state, reachable or not).
def solve_induction(abc, work, frames, seconds, log):
    base = log.replace(".log", "_base.log")
    run(shlex.split(abc) + ["-c", f"read_aiger proof.aig; strash; scleanup; print_stats; bmc3 -F {frames + 1} -T {seconds}"],
        base, cwd=work, timeout=seconds + 600)
    text = open(base).read()
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "undecided", f"a lemma fails or a taint reaches an output {found.group(1)} cycles after the start"
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    if not reached or int(reached[-1]) < frames + 1:
        return "undecided", f"the first {frames + 1} cycles were not searched within {seconds} s"
    step = log.replace(".log", "_step.log")
    run(shlex.split(abc) + ["-c", f"read_aiger proof.aig; strash; scleanup; print_stats; ind -F {frames} -T {seconds} -v"],
        step, cwd=work, timeout=seconds + 600)
    text = open(step).read()
    sizes = re.findall(r"lat =\s*(\d+)", text)
    if re.search(r"^Networks are equivalent", text, re.M):
        return "equivalent", (f"proved by {frames}-step induction with the lemmas, "
                              f"{sizes[-1] if sizes else '?'} registers")
    return "undecided", f"the lemmas and the taint are not inductive in {frames} steps"


# ------------------------------------------------------------------------------
# One mutant
# ------------------------------------------------------------------------------
def modelled(srams):
    return f"{srams} SRAMs modelled, " if srams else ""


def prove_model(entry, args, files, list_dir, work):
    keep = split(entry, "keep")
    patches = {}
    for key in ("patch", "model"):
        patches[key] = os.path.join(list_dir, entry[key])
        if not os.path.isfile(patches[key]):
            raise ProofError(f"no patch {patches[key]}")
    mutant, changed = mutate(args.rtl, patches["patch"], work, "mutant")
    model_dir, model_changed = mutate(args.rtl, patches["model"], work, "model")
    if set(changed) - set(model_changed):
        raise ProofError(f"the model changes {', '.join(model_changed)}, the mutant {', '.join(changed)}")
    choice = os.path.join(list_dir, CHOICE_CELL + ".sv")

    # The model with the choice held at 0 is the frozen RTL, and at 1 the
    # mutant: both links are proved like a mutant, from the same start, on
    # the changed unit alone with everything round it cut.
    unit = [f[:-3] for f in model_changed if f[:-3] in UNITS]
    if len(unit) != 1:
        raise ProofError(f"the model changes {', '.join(model_changed)}, not one unit")
    elab = {}
    for name, folder, extra, kept in (("gold", None, None, unit), ("mutant", mutant, None, unit),
                                      ("link_model", model_dir, choice, unit), ("model", model_dir, choice, keep)):
        sources = [os.path.abspath(os.path.join(folder or args.rtl_base, f)) for f in files]
        elab[name] = os.path.join(work, f"{name}_elab.json")
        elaborate(args.yosys, sources, kept, elab[name], os.path.join(work, f"{name}_elab.log"),
                  os.path.abspath(choice) if extra else None)
    link_entry = dict(entry, keep=unit[0])
    for link, reference, value in (("link_frozen", "gold", "0"), ("link_mutant", "mutant", "1")):
        folder = os.path.join(work, link)
        os.makedirs(folder)
        ports_a, _, _, _ = prepare(elab[reference], os.path.join(folder, "gold.json"), "gold", link_entry, [],
                                   model_changed)
        ports_b, _, _, _ = prepare(elab["link_model"], os.path.join(folder, "mutant.json"), "mutant", link_entry,
                                   [], model_changed, choice=value)
        if ports_a != ports_b:
            raise ProofError(f"{link}: the model and the {reference} RTL have different ports after the cut")
        miter(ports_a, link_entry, os.path.join(folder, "miter.v"))
        model(args.yosys, folder, [], os.path.join(folder, "model.log"))
        one_clock(folder, link_entry["clock"])
        verdict, text = solve(args.abc, folder, args.seconds, 20, os.path.join(folder, "solve.log"))
        if verdict != "equivalent":
            raise ProofError(f"the model with its choice at {value} is not the {reference} RTL: {text}")

    folder = os.path.join(work, "taint")
    os.makedirs(folder)
    free = split(entry, "free")
    data = entry.get("data", "kept")
    if data not in ("kept", "free"):
        raise ProofError("data is kept or free")
    lemmas, watch = None, []
    if "lemmas" in entry:
        # The first file holds btr_lemmas, the others modules it uses
        lemmas = [os.path.join(list_dir, name) for name in entry["lemmas"].split("+")]
        for path in lemmas:
            if not os.path.isfile(path):
                raise ProofError(f"no lemma file {path}")
        inputs = json.load(open(elab["model"]))["modules"]["btr"]["ports"]
        watch = [n for n in lemma_ports(lemmas[0]) if n not in inputs]
    ports, gates, boxes, srams = prepare(elab["model"], os.path.join(folder, "model.json"), "model", entry, free,
                                         model_changed, choice=None, cut_data=data == "free", watch=watch)
    reach, free_bits, compared, cuts = taint_proof(args.yosys, folder, ports, entry,
                                                   os.path.join(folder, "taint.log"), lemmas)
    if lemmas:
        verdict, text = solve_induction(args.abc, folder, int(entry.get("induction", 2)), args.seconds,
                                        os.path.join(folder, "solve.log"))
    else:
        # Signal correspondence takes longer than the search on a taint model
        verdict, text = solve(args.abc, folder, args.seconds, int(entry.get("depth", args.depth)),
                              os.path.join(folder, "solve.log"), sweep=False)
    if verdict == "differs":
        verdict, text = "undecided", "a taint reaches an output: " + text.replace("outputs differ", "at")
    elif verdict == "equivalent":
        text = "no output tainted, " + text + "; the model is the frozen RTL at choice 0 and the mutant at 1"
    detail = (f"{', '.join(changed)}; units kept: {', '.join(keep)}; {gates} clock gates as enables, "
              f"{boxes} instances cut, {modelled(srams)}{compared} outputs watched; taint from the choice and "
              f"{free_bits} free register bits reaches {reach} nets; {cuts} data register bits free in every cycle")
    return verdict, text, detail


def prove(entry, args, files, list_dir):
    work = os.path.join(args.work, entry["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    if "model" in entry:
        return prove_model(entry, args, files, list_dir, work)
    keep = split(entry, "keep")
    patch = os.path.join(list_dir, entry["patch"])
    if not os.path.isfile(patch):
        raise ProofError(f"no patch {patch}")
    copy, changed = mutate(args.rtl, patch, work)
    mutant_files = [os.path.join(copy, f) for f in files]

    elaborate(args.yosys, [os.path.abspath(os.path.join(args.rtl_base, f)) for f in files], keep,
              os.path.join(work, "gold_elab.json"),
              os.path.join(work, "gold_elab.log"))
    elaborate(args.yosys, [os.path.abspath(f) for f in mutant_files], keep, os.path.join(work, "mutant_elab.json"),
              os.path.join(work, "mutant_elab.log"))

    free = split(entry, "free")
    gold_ports, gates, boxes, srams = prepare(os.path.join(work, "gold_elab.json"), os.path.join(work, "gold.json"),
                                              "gold", entry, [], changed)
    mutant_ports, _, _, _ = prepare(os.path.join(work, "mutant_elab.json"), os.path.join(work, "mutant.json"),
                                    "mutant", entry, free, changed)
    if gold_ports != mutant_ports:
        raise ProofError("the two designs have different ports after the cut")
    compared = miter(gold_ports, entry, os.path.join(work, "miter.v"))
    extra = [args.master] if entry.get("master") == "yes" else []
    model(args.yosys, work, extra, os.path.join(work, "model.log"))
    one_clock(work, entry["clock"])
    verdict, text = solve(args.abc, work, args.seconds, int(entry.get("depth", args.depth)),
                          os.path.join(work, "solve.log"))
    detail = (f"{', '.join(changed)}; units kept: {', '.join(keep)}; {gates} clock gates as enables, "
              f"{boxes} instances cut, {modelled(srams)}{compared} outputs compared")
    return verdict, text, detail


def main():
    parser = argparse.ArgumentParser(description="Prove that RTL mutants change no output from reset on.")
    parser.add_argument("--list", required=True, help="proof list")
    parser.add_argument("--only", action="append", default=[], help="prove these entries alone")
    parser.add_argument("--rtl", default="rtl", help="frozen RTL folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--master", default="tests/mutants/btr_legal_master.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=600, help="property search limit of each proof")
    parser.add_argument("--depth", type=int, default=60, help="cycles searched for a difference")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
        if args.only:
            missing = set(args.only) - {e["name"] for e in entries}
            if missing:
                raise ProofError(f"not in the list: {', '.join(sorted(missing))}")
            entries = [e for e in entries if e["name"] in args.only]
        files = json.load(open(args.design))["files"]
        if not all(f.startswith(args.rtl.rstrip("/") + "/") for f in files):
            raise ProofError(f"design files lie outside {args.rtl}")
        # Paths below the folder that holds the RTL folder, which the
        # mutated copies repeat; the gold design is read where it lies.
        args.rtl_base = os.path.dirname(args.rtl.rstrip("/"))
        files = [os.path.relpath(f, args.rtl_base or ".") for f in files]
        os.makedirs(args.work, exist_ok=True)
        args.work = os.path.abspath(args.work)
    except (ProofError, OSError, ValueError) as error:
        print(f"mutant_proof: FAIL: {error}")
        return 1

    list_dir = os.path.dirname(os.path.abspath(args.list))

    def job(entry):
        try:
            return entry, prove(entry, args, files, list_dir)
        except (ProofError, OSError, KeyError, ValueError) as error:
            return entry, ("error", str(error), "")

    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for entry, (verdict, text, detail) in pool.map(job, entries):
            ok = verdict == entry["expect"]
            failed += not ok
            print(f"{entry['name']}: {verdict.upper()}: {text}")
            if detail:
                print(f"  {detail}")
            if not ok:
                print(f"  expected {entry['expect']}")
    print(f"mutant_proof: {'PASS' if failed == 0 else 'FAIL'}: {len(entries) - failed} of {len(entries)} as expected")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
