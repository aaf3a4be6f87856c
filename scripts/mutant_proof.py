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
KEYS = {"patch", "keep", "clock", "reset", "cut", "observe", "free", "master", "expect", "depth"}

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
def mutate(rtl_dir, patch, work):
    copy = os.path.join(work, "mutant")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    shutil.copytree(rtl_dir, os.path.join(copy, "rtl"))
    run(["patch", "-p1", "--no-backup-if-mismatch", "-d", copy, "-i", os.path.abspath(patch)],
        os.path.join(work, "patch.log"))
    changed = [name for name in sorted(os.listdir(rtl_dir))
               if open(os.path.join(rtl_dir, name)).read() != open(os.path.join(copy, "rtl", name)).read()]
    if not changed:
        raise ProofError(f"{patch} changes no RTL file")
    return copy, changed


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
def elaborate(yosys, files, keep, out, log):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    lines = [f"read_liberty -lib {os.path.join(pdk, KIT, lib)}" for lib in LIBERTY]
    boxes = " ".join(f"--blackboxed-module {unit}" for unit in UNITS if unit not in keep)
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

    def tie(self, names):
        tied = {}
        for name in names:
            for bit in self.ports.pop(name)["bits"]:
                tied[bit] = "0"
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
    def unary(kind, a, y):
        return {"hide_name": 1, "type": kind, "attributes": {},
                "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": a, "Y": y}}

    @staticmethod
    def binary(kind, a, b, y):
        return {"hide_name": 1, "type": kind, "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": a, "B": b, "Y": y}}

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

    def registers(self):
        return [cell for cell in self.cells.values() if cell["type"] in FF_TYPES or cell["type"] in ("$dlatch", "$adlatch")]

    # Every register starts at 0 but for those named free, whose start value
    # is an input of the proof.
    def zero_start(self, free):
        q_bits = set()
        for cell in self.registers():
            q_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        free_bits = set()
        for name in free:
            bits = set(self.net(name))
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
        self.data["modules"] = {name: self.top}
        with open(path, "w") as handle:
            json.dump(self.data, handle)


def prepare(source, out, name, entry, free, changed):
    netlist = Netlist(source)
    netlist.tie(TIED)
    gates = netlist.gates_to_enables()
    boxes = netlist.cut_boxes()
    for net in split(entry, "cut"):
        netlist.cut_net(net, changed)
    if "observe" in entry:
        netlist.observe(split(entry, "observe"))
    netlist.zero_start(free)
    netlist.check()
    ports = {p: (v["direction"], len(v["bits"])) for p, v in netlist.ports.items()}
    netlist.write(out, name)
    return ports, gates, boxes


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
# Solver
# ------------------------------------------------------------------------------
def solve(abc, work, seconds, depth, log):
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
        run(shlex.split(abc) + ["-c", f"read_aiger proof.aig; strash; scleanup; print_stats; scorr; print_stats; {script}"],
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


# ------------------------------------------------------------------------------
# One mutant
# ------------------------------------------------------------------------------
def prove(entry, args, files, list_dir):
    work = os.path.join(args.work, entry["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    keep = split(entry, "keep")
    patch = os.path.join(list_dir, entry["patch"])
    if not os.path.isfile(patch):
        raise ProofError(f"no patch {patch}")
    copy, changed = mutate(args.rtl, patch, work)
    mutant_files = [os.path.join(copy, f) for f in files]

    elaborate(args.yosys, [os.path.abspath(f) for f in files], keep, os.path.join(work, "gold_elab.json"),
              os.path.join(work, "gold_elab.log"))
    elaborate(args.yosys, [os.path.abspath(f) for f in mutant_files], keep, os.path.join(work, "mutant_elab.json"),
              os.path.join(work, "mutant_elab.log"))

    free = split(entry, "free")
    gold_ports, gates, boxes = prepare(os.path.join(work, "gold_elab.json"), os.path.join(work, "gold.json"),
                                       "gold", entry, [], changed)
    mutant_ports, _, _ = prepare(os.path.join(work, "mutant_elab.json"), os.path.join(work, "mutant.json"),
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
              f"{boxes} instances cut, {compared} outputs compared")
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
        files = [os.path.relpath(f, os.path.dirname(args.rtl.rstrip("/")) or ".") for f in files]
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
