#!/usr/bin/env python3
# ==============================================================================
# fe_patch.py : functional patch from the resynthesized netlist
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT")


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ------------------------------------------------------------------------------
def read_liberty(path):
    outputs = defaultdict(set)
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell]
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
                sequential.add(cell)
    if not outputs:
        raise PatchError(f"no cell with an output pin in {path}")
    return outputs, sequential


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise PatchError(f"{self.path}: '{token}' expected, '{found}' found")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def net(self):
        token = self.peek()
        if token == ")":
            return None
        token = self.next()
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:].replace("_", "")
            if value not in ("0", "1"):
                raise PatchError(f"{self.path}: constant {token} is not one bit")
            return "1'b" + value
        name = plain(token)
        if not token.startswith("\\") and self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            name = f"{name}[{index}]"
        return name

    def parse(self):
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                self.skip_statement()
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout"):
                width = 1
                low = 0
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.expect(":")
                    low = int(self.next())
                    self.expect("]")
                    width = abs(high - low) + 1
                names = []
                while True:
                    names.append(plain(self.next()))
                    if self.next() == ";":
                        break
                for name in names:
                    if width == 1 and low == 0 and self.ports.get(name) is None:
                        self.ports[name] = token
                    for bit in range(low, low + width) if width > 1 else []:
                        self.ports[f"{name}[{bit}]"] = token
            elif token in DECLARATIONS:
                self.skip_statement()
            elif token == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            else:
                master = token
                name = plain(self.next())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = plain(self.next())
                    self.expect("(")
                    if self.peek() == "{":
                        self.next()
                        bits = [self.net()]
                        while self.peek() == ",":
                            self.next()
                            bits.append(self.net())
                        self.expect("}")
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    else:
                        pins[pin] = self.net()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                if name in self.cells:
                    raise PatchError(f"{self.path}: instance {name} twice")
                self.cells[name] = (master, {pin: net for pin, net in pins.items() if net is not None})


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def base_function(master):
    return re.sub(r"_\d+$", "", master)


class Patch:
    def __init__(self, new, old, outputs, sequential, joins):
        self.new = new
        self.old = old
        self.outputs = outputs
        self.sequential = sequential
        self.joins = joins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in new.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise PatchError(f"net {net} of the new netlist has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master.startswith("RM_IHPSG13"):
            return bool(MACRO_OUTPUT.match(pin))
        pin = re.sub(r"\[\d+\]$", "", pin)
        if master not in self.outputs:
            raise PatchError(f"cell {master} is in no Liberty file")
        return pin in self.outputs[master]

    def is_boundary(self, master):
        return master.startswith("RM_IHPSG13") or master in self.sequential

    def is_tie(self, master):
        return master.startswith("sg13g2_tie")

    def register_q(self, name):
        master, pins = self.new.cells[name]
        return pins.get("Q")

    # Registers of the new netlist that btr_eco lacks
    def find_registers(self):
        self.added = sorted(name for name, (master, _) in self.new.cells.items()
                            if self.is_boundary(master) and name not in self.old.cells)
        for name in self.added:
            master = self.new.cells[name][0]
            if master.startswith("RM_IHPSG13") or "Q" not in self.outputs.get(master, ()):
                raise PatchError(f"new instance {name} ({master}) is not a flip-flop")
        gone = sorted(name for name, (master, _) in self.old.cells.items()
                      if self.is_boundary(master) and not master.startswith("sg13g2_slgcp")
                      and name not in self.new.cells)
        if gone:
            raise PatchError(f"{len(gone)} registers of btr_eco are not in the new netlist, first {gone[0]}")
        self.added_nets = {self.register_q(name): name for name in self.added}

    # Old net of a new net, where the two netlists share it by name
    def old_net(self, net):
        if net is None or net.startswith("1'b"):
            return None
        if net in self.new.ports:
            return self.old_port_net(net)
        if net in self.driver:
            cell, pin = self.driver[net]
            master = self.new.cells[cell][0]
            if self.is_boundary(master) and cell in self.old.cells:
                old_net = self.old.cells[cell][1].get(pin)
                if old_net is None:
                    raise PatchError(f"pin {cell}/{pin} has no net in btr_eco")
                return old_net
        return None

    # Logic takes an input port behind its port buffer, where btr_eco has one.
    def old_port_net(self, port):
        if not hasattr(self, "old_loads"):
            self.old_loads = defaultdict(list)
            for name, (master, pins) in self.old.cells.items():
                for pin, net in pins.items():
                    if master.startswith("RM_IHPSG13") or master in self.outputs:
                        if not self.is_output(master, pin):
                            self.old_loads[net].append((name, master, pins))
        loads = self.old_loads.get(port, [])
        if self.new.ports.get(port) == "input" and len(loads) == 1 and loads[0][1].startswith("sg13g2_buf_"):
            return loads[0][2].get("X", port)
        return port

    # Nets that the new registers reach through logic alone
    def find_changed(self):
        tainted = set(self.added_nets)
        frontier = list(tainted)
        while frontier:
            net = frontier.pop()
            for cell, pin in self.loads.get(net, ()):
                master, pins = self.new.cells[cell]
                if self.is_boundary(master):
                    continue
                for out_pin, out_net in pins.items():
                    if self.is_output(master, out_pin) and out_net not in tainted:
                        tainted.add(out_net)
                        frontier.append(out_net)
        self.tainted = tainted

        changed = {}
        for name, (master, pins) in self.new.cells.items():
            if not self.is_boundary(master) or name in self.added:
                continue
            hit = [pin for pin, net in pins.items() if not self.is_output(master, pin) and net in tainted]
            if hit and master.startswith("RM_IHPSG13"):
                raise PatchError(f"SRAM {name} takes logic of the new registers")
            if hit:
                changed[name] = hit
        for port, direction in self.new.ports.items():
            if direction == "output" and port in tainted:
                raise PatchError(f"output port {port} takes logic of the new registers")

        self.join_of = {}
        for name, pins in sorted(changed.items()):
            if pins != ["D"]:
                raise PatchError(f"register {name} takes new logic at {', '.join(pins)}")
            q_net = self.register_q(name)
            term = self.term_for(q_net)
            if term is None:
                raise PatchError(f"register {name} takes new logic and no join names it")
            if term not in self.driver:
                raise PatchError(f"join term {term} of {name} is not a net of the new netlist")
            if term not in tainted:
                raise PatchError(f"join term {term} of {name} does not come from the new registers")
            self.join_of[name] = term
        for register_pattern, term_pattern in self.joins:
            if not any(self.matches(register_pattern, self.register_q(name)) for name in self.join_of):
                raise PatchError(f"join {register_pattern}={term_pattern} matches no changed register")

    @staticmethod
    def matches(pattern, name):
        regex = "^" + re.escape(pattern).replace(r"\*", r"(\d+)") + "$"
        return re.match(regex, name or "")

    def term_for(self, q_net):
        for register_pattern, term_pattern in self.joins:
            match = self.matches(register_pattern, q_net)
            if match:
                return term_pattern.replace("*", match.group(1)) if match.groups() else term_pattern
        return None

    # Cones of the new registers' data and of the join terms
    def find_cones(self):
        self.copied = set()
        roots = []
        for name in self.added:
            master, pins = self.new.cells[name]
            roots.extend(net for pin, net in pins.items() if pin == "D")
        roots.extend(self.join_of.values())
        self.roots = roots

        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net is None or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.added_nets or self.old_net(net) is not None:
                continue
            if net not in self.driver:
                raise PatchError(f"net {net} of the new netlist has no driver")
            cell, _ = self.driver[net]
            master, pins = self.new.cells[cell]
            if self.is_boundary(master):
                raise PatchError(f"cone reaches {cell} ({master}), which btr_eco lacks")
            self.copied.add(cell)
            for pin, input_net in pins.items():
                if not self.is_output(master, pin):
                    stack.append(input_net)

    # Gates that btr_eco already has with the same inputs are taken as they are
    def match_existing(self):
        index = {}
        for name, (master, pins) in self.old.cells.items():
            if self.is_boundary(master) or self.is_tie(master):
                continue
            inputs = tuple(sorted((pin, net) for pin, net in pins.items() if not self.is_output(master, pin)))
            output = [(pin, net) for pin, net in pins.items() if self.is_output(master, pin)]
            if len(output) == 1:
                index.setdefault((base_function(master), inputs), (name, output[0][1]))

        self.mapped = {}
        self.reused = {}
        progress = True
        while progress:
            progress = False
            for cell in sorted(self.copied):
                master, pins = self.new.cells[cell]
                if self.is_tie(master):
                    continue
                inputs = []
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        continue
                    old = self.resolve(net)
                    if old is None:
                        break
                    inputs.append((pin, old))
                else:
                    key = (base_function(master), tuple(sorted(inputs)))
                    if key in index:
                        old_cell, old_out = index[key]
                        out_net = [net for pin, net in pins.items() if self.is_output(master, pin)][0]
                        self.mapped[out_net] = old_out
                        self.reused[cell] = old_cell
                        self.copied.discard(cell)
                        progress = True

        # Cells that only the reused gates read are no longer needed
        needed = set()
        stack = list(self.roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net is None or net.startswith("1'b") or self.resolve(net) is not None:
                continue
            seen.add(net)
            if net in self.added_nets:
                continue
            cell, _ = self.driver[net]
            needed.add(cell)
            master, pins = self.new.cells[cell]
            stack.extend(n for p, n in pins.items() if not self.is_output(master, p))
        self.copied &= needed

    def resolve(self, net):
        if net in self.mapped:
            return self.mapped[net]
        return self.old_net(net)

    # Reference registers for clock and reset: same nets in the new netlist
    def reference(self, name, pin):
        master, pins = self.new.cells[name]
        net = pins.get(pin)
        if net is None:
            return "-"
        unit = name.split(".")[0]
        candidates = sorted(cell for cell, _ in self.loads.get(net, ())
                            if cell in self.old.cells and self.is_boundary(self.new.cells[cell][0])
                            and self.new.cells[cell][1].get(pin) == net)
        if not candidates:
            if net in self.driver and self.is_tie(self.new.cells[self.driver[net][0]][0]):
                return "tie:" + self.new.cells[self.driver[net][0]][0]
            raise PatchError(f"no register of btr_eco shares {pin} of {name} ({net})")
        same_unit = [cell for cell in candidates if cell.split(".")[0] == unit]
        return (same_unit or candidates)[0]

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------
    def net_field(self, net):
        if net is None:
            raise PatchError("pin without a net in the patch")
        if net.startswith("1'b"):
            return f"const\t{net[-1]}"
        old = self.resolve(net)
        if old is not None:
            return f"old\t{old}"
        return f"new\tfe_{net}"

    def write(self, path):
        lines = ["# Functional patch of btr_eco, written by flow/fe_patch.py"]
        new_nets = set()

        for name in self.added:
            master, pins = self.new.cells[name]
            lines.append(f"register\t{name}\t{master}\t{self.reference(name, 'CLK')}\t"
                         f"{self.reference(name, 'RESET_B')}")
        for cell in sorted(self.copied):
            master, pins = self.new.cells[cell]
            lines.append(f"cell\tfe_{cell}\t{master}")

        connections = []
        for name in self.added:
            master, pins = self.new.cells[name]
            for pin, net in sorted(pins.items()):
                if pin in ("CLK", "RESET_B"):
                    continue
                connections.append((name, pin, net))
        for cell in sorted(self.copied):
            master, pins = self.new.cells[cell]
            for pin, net in sorted(pins.items()):
                connections.append((f"fe_{cell}", pin, net))
        for instance, pin, net in connections:
            field = self.net_field(net)
            if field.startswith("new"):
                new_nets.add(field.split("\t")[1])
            lines.append(f"connect\t{instance}\t{pin}\t{field}")

        for name, term in sorted(self.join_of.items()):
            lines.append(f"join\t{name}\t{self.net_field(term)}")

        lines[1:1] = [f"net\t{net}" for net in sorted(new_nets)]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        by_unit = defaultdict(int)
        for name in self.added:
            by_unit[name.split(".")[0]] += 1
        return (f"fe_patch: {len(self.added)} registers added "
                f"({', '.join(f'{unit} {count}' for unit, count in sorted(by_unit.items()))}), "
                f"{len(self.copied)} gates copied, {len(self.reused)} gates of btr_eco reused, "
                f"{len(self.join_of)} registers joined to a term")


def main():
    parser = argparse.ArgumentParser(description="Write the functional patch of btr_eco.")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="final netlist of btr_eco")
    parser.add_argument("--lib", required=True, action="append", help="Liberty files of the kit")
    parser.add_argument("--join", action="append", default=[],
                        help="REGISTER_Q=TERM: the register takes the term at its input, * as the index")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        outputs = defaultdict(set)
        sequential = set()
        for lib in args.lib:
            lib_outputs, lib_sequential = read_liberty(lib)
            for cell, pins in lib_outputs.items():
                outputs[cell] |= pins
            sequential |= lib_sequential
        joins = []
        for item in args.join:
            if "=" not in item:
                raise PatchError(f"join {item} has no '='")
            joins.append(tuple(item.split("=", 1)))
        patch = Patch(Netlist(args.new), Netlist(args.old), outputs, sequential, joins)
        patch.find_registers()
        patch.find_changed()
        patch.find_cones()
        patch.match_existing()
        patch.write(args.out)
        print(patch.summary())
    except (PatchError, OSError) as error:
        print(f"fe_patch: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
