#!/usr/bin/env python3
# ==============================================================================
# mo_map.py : cones of the metal-only change and spare patch
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from fe_patch import Netlist, PatchError, read_liberty  # noqa: E402

MAX_SUPPORT = 20
SCAN_PINS = {"SCD", "SCE"}


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_functions(path):
    functions = defaultdict(dict)
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if cell and pin and match:
                functions[cell][pin] = match.group(1)
    return functions


def to_python(expression):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", text)


def to_verilog(expression, names):
    def name(match):
        return names[match.group(1)]
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", name, expression)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


# ------------------------------------------------------------------------------
# Netlist views
# ------------------------------------------------------------------------------
class View:
    """Drivers and loads of a netlist, with each combinational cell's function."""

    def __init__(self, netlist, outputs, sequential, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.sequential = sequential
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master.startswith("RM_IHPSG13"):
            return bool(re.match(r"^[AB]_DOUT", pin))
        if master not in self.outputs:
            raise PatchError(f"cell {master} is in no Liberty file")
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs[master]

    def is_logic(self, master):
        return (not master.startswith("RM_IHPSG13") and master not in self.sequential
                and master in self.functions)

    def cell_function(self, name, pin):
        master, _ = self.netlist.cells[name]
        function = self.functions[master].get(pin)
        if function is None:
            raise PatchError(f"{name} ({master}) has no function on {pin}")
        return function

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def fanout(self, net):
        return len(self.loads.get(net, []))


def evaluate(view, name, pin, values, mask):
    pins = {}
    for input_pin, net in view.inputs(name).items():
        pins[input_pin] = constant(net, mask) if net.startswith("1'b") else values[net]
    function = view.cell_function(name, pin)
    if function in ("0", "1"):
        return mask if function == "1" else 0
    return eval(to_python(function), {}, {"pins": pins}) & mask


def constant(net, mask):
    return mask if net == "1'b1" else 0


# ------------------------------------------------------------------------------
# Cone of a term in the new netlist
# ------------------------------------------------------------------------------
def cone_of(view, term):
    if term not in view.driver:
        raise PatchError(f"the term {term} has no driver in {view.netlist.path}")
    gates = []
    leaves = []
    seen = set()
    stack = [term]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = view.driver.get(net)
        if driver is None:
            if net not in view.netlist.ports:
                raise PatchError(f"net {net} of the cone of {term} has no driver")
            leaves.append(net)
            continue
        name, pin = driver
        master, _ = view.netlist.cells[name]
        if not view.is_logic(master):
            leaves.append(net)
            continue
        gates.append((name, pin, net))
        stack.extend(view.inputs(name).values())
    return gates, leaves


def leaf_in_old(new, old, net):
    """The old net that a register output or port of the new netlist is."""
    if net in new.netlist.ports:
        if net not in old.netlist.ports:
            raise PatchError(f"port {net} is not in the old netlist")
        return net
    name, pin = new.driver[net]
    if name not in old.netlist.cells:
        raise PatchError(f"register {name} is not in the old netlist")
    old_net = old.netlist.cells[name][1].get(pin)
    if old_net is None:
        raise PatchError(f"register {name} of the old netlist has no net on {pin}")
    return old_net


def patterns(count):
    width = 1 << count
    mask = (1 << width) - 1
    variables = []
    for index in range(count):
        value = 0
        for row in range(width):
            if row >> index & 1:
                value |= 1 << row
        variables.append(value)
    return variables, mask


def topological(view, gates, known):
    order = []
    left = list(gates)
    ready = set(known)
    while left:
        progress = False
        rest = []
        for gate in left:
            name, pin, net = gate
            if all(n in ready or n.startswith("1'b") for n in view.inputs(name).values()):
                order.append(gate)
                ready.add(net)
                progress = True
            else:
                rest.append(gate)
        if not progress:
            raise PatchError(f"a loop or an open input among {[g[0] for g in rest][:5]}")
        left = rest
    return order


# ------------------------------------------------------------------------------
# Nets of the old netlist computed from the same registers
# ------------------------------------------------------------------------------
def old_functions(old, leaf_values, mask):
    values = dict(leaf_values)
    waiting = defaultdict(int)
    queue = list(leaf_values)
    while queue:
        net = queue.pop()
        for name, pin in old.loads.get(net, []):
            master, pins = old.netlist.cells[name]
            if not old.is_logic(master):
                continue
            inputs = old.inputs(name)
            if not all(n in values or n.startswith("1'b") for n in inputs.values()):
                continue
            for out_pin, out_net in pins.items():
                if old.is_output(master, out_pin) and out_net not in values:
                    values[out_net] = evaluate(old, name, out_pin, values, mask)
                    queue.append(out_net)
    return values


# ------------------------------------------------------------------------------
# Cut and term module
# ------------------------------------------------------------------------------
def cut_cone(new, old, term, max_fanout):
    gates, leaves = cone_of(new, term)
    old_leaves = {leaf: leaf_in_old(new, old, leaf) for leaf in leaves}
    support = sorted(set(old_leaves.values()))
    if len(support) > MAX_SUPPORT:
        raise PatchError(f"the cone of {term} reads {len(support)} registers and ports, more than {MAX_SUPPORT}")
    variables, mask = patterns(len(support))
    by_old = dict(zip(support, variables))

    new_values = {leaf: by_old[old_leaves[leaf]] for leaf in leaves}
    for name, pin, net in topological(new, gates, leaves):
        new_values[net] = evaluate(new, name, pin, new_values, mask)

    old_values = old_functions(old, {net: by_old[net] for net in support}, mask)
    table = defaultdict(list)
    for net, value in old_values.items():
        table[value].append(net)

    def best(value):
        candidates = [net for net in table.get(value, []) if old.fanout(net) < max_fanout]
        if not candidates:
            return None
        return min(candidates, key=lambda net: (old.fanout(net), net))

    # Walk back from the term; a net whose function the old netlist has
    # already, in either polarity, is a boundary of the cut.
    inputs = {}
    kept = []
    seen = set()
    stack = [term]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        value = new_values[net]
        if value in (0, mask):
            name, pin = new.driver[net]
            if new.cell_function(name, pin) not in ("0", "1"):
                raise PatchError(f"net {net} of the cone of {term} is constant over its registers")
            kept.append((name, pin, net))
            continue
        if net != term:
            found = best(value)
            if found is not None:
                inputs[net] = (found, "+")
                continue
            found = best(mask ^ value)
            if found is not None:
                inputs[net] = (found, "-")
                continue
        if net in leaves:
            full = old_leaves[net]
            raise PatchError(f"{full} has {old.fanout(full)} loads and no copy with room for the cone of {term}")
        name, pin = new.driver[net]
        kept.append((name, pin, net))
        stack.extend(new.inputs(name).values())
    return kept, inputs, len(support)


def module_text(new, module, term, kept, inputs, join):
    ports = {}
    lines = []
    for net, (old_net, polarity) in sorted(inputs.items()):
        port = f"in{len(ports)}"
        ports[port] = (old_net, polarity)
        lines.append(f"  wire w_{safe(net)} = {'~' if polarity == '-' else ''}{port};")
    for name, pin, net in topological(new, kept, list(inputs)):
        names = {input_pin: ("1'b0" if n == "1'b0" else "1'b1" if n == "1'b1" else f"w_{safe(n)}")
                 for input_pin, n in new.inputs(name).items()}
        lines.append(f"  wire w_{safe(net)} = {to_verilog(new.cell_function(name, pin), names)};")
    if join:
        ports["released"] = (join, "+")
        lines.append(f"  assign term = released | w_{safe(term)};")
    else:
        lines.append(f"  assign term = w_{safe(term)};")
    header = [f"module {module} ("]
    header += [f"  input  {port}," for port in ports]
    header += ["  output term", ");"]
    return "\n".join(header + lines + ["endmodule", ""]), ports


def safe(net):
    return re.sub(r"[^A-Za-z0-9_]", "_", net)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def cones(arguments):
    outputs, sequential = {}, set()
    functions = {}
    for lib in arguments.lib:
        lib_outputs, lib_sequential = read_liberty(lib)
        outputs.update(lib_outputs)
        sequential |= lib_sequential
        functions.update(read_functions(lib))
    new = View(Netlist(arguments.new), outputs, sequential, functions)
    old = View(Netlist(arguments.old), outputs, sequential, functions)

    modules = []
    table = ["# Terms of the metal-only change, written by flow/mo_map.py",
             "# kind\tmodule\tterm\ttarget\tport\told net\tpolarity\tfanout"]
    for index, spec in enumerate(arguments.replace + arguments.join):
        kind = "replace" if spec in arguments.replace else "join"
        left, right = spec.split("=", 1)
        if kind == "replace":
            term, target = left, right
            if target not in old.driver:
                raise PatchError(f"net {target} is not driven in the old netlist")
            moved = [(n, p) for n, p in old.loads[target] if p not in SCAN_PINS]
            if not moved:
                raise PatchError(f"net {target} has no functional load in the old netlist")
            stray = [(n, p) for n, p in new.loads.get(target, []) if p not in SCAN_PINS]
            if any(not new.is_logic(new.netlist.cells[n][0]) for n, _ in stray):
                raise PatchError(f"{target} still feeds a register or macro directly in the new netlist")
            released = None
        else:
            output, term = left, right
            if output not in old.driver:
                raise PatchError(f"no register drives {output} in the old netlist")
            register = old.driver[output][0]
            if old.netlist.cells[register][0] not in old.sequential:
                raise PatchError(f"{output} of the old netlist is driven by {register}, which is no register")
            released = old.netlist.cells[register][1].get("D")
            if released is None:
                raise PatchError(f"register {register} has no D net in the old netlist")
            target = register
        kept, inputs, support = cut_cone(new, old, term, arguments.max_fanout)
        module = f"mo_term_{index}"
        text, ports = module_text(new, module, term, kept, inputs, released)
        modules.append(text)
        print(f"mo_map: {term}: {support} registers and ports read, {len(kept)} gates of the resynthesized "
              f"cone kept, {len(inputs)} nets of btr_fe taken")
        for port, (old_net, polarity) in ports.items():
            table.append("\t".join([kind, module, term, target, port, old_net, polarity, str(old.fanout(old_net))]))
        if kind == "replace":
            for name, pin in moved:
                table.append("\t".join(["load", module, term, target, name, pin, "", ""]))

    with open(arguments.verilog, "w") as handle:
        handle.write("// Terms of the metal-only change, written by flow/mo_map.py\n\n")
        handle.write("\n".join(modules))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")


def patch(arguments):
    outputs, sequential = {}, set()
    for lib in arguments.lib:
        lib_outputs, lib_sequential = read_liberty(lib)
        outputs.update(lib_outputs)
        sequential |= lib_sequential
    kinds = set(arguments.kinds.split())

    terms = {}
    loads = defaultdict(list)
    for line in open(arguments.table):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "load":
            loads[fields[1]].append((fields[4], fields[5]))
            continue
        kind, module, term, target, port, old_net, polarity, _ = fields
        entry = terms.setdefault(module, {"kind": kind, "term": term, "target": target, "ports": {}})
        entry["ports"][port] = old_net

    lines = ["# Spare patch of the metal-only change, written by flow/mo_map.py",
             "# term\tmodule\tkind\tterm\ttarget",
             "# gate\tmodule\tgate\tmaster",
             "# pin\tmodule\tgate\tpin\tnet kind (old, new, low, term)\tnet",
             "# load\tmodule\tinstance\tpin"]
    for module, entry in sorted(terms.items()):
        mapped = Netlist(f"{arguments.mapped_dir}/{module}.v")
        lines.append("\t".join(["term", module, entry["kind"], entry["term"], entry["target"]]))
        lows = {pins.get("L_LO") for master, pins in mapped.cells.values() if master == arguments.tie_low}
        for name, (master, pins) in sorted(mapped.cells.items()):
            if master == arguments.tie_low:
                continue
            if master not in kinds:
                raise PatchError(f"{module}: {name} is a {master}, which no spare is")
            lines.append("\t".join(["gate", module, name, master]))
            for pin, net in sorted(pins.items()):
                if net in ("1'b0",) or net in lows:
                    kind, value = "low", "-"
                elif net == "1'b1":
                    raise PatchError(f"{module}: {name}/{pin} needs a constant 1, which no spare tie gives")
                elif net == "term":
                    kind, value = "term", entry["term"]
                elif net in entry["ports"]:
                    kind, value = "old", entry["ports"][net]
                else:
                    kind, value = "new", f"{module}_net{net.strip('_')}"
                lines.append("\t".join(["pin", module, name, pin, kind, value]))
        drivers = [name for name, (master, pins) in mapped.cells.items()
                   if any(net == "term" and pin in outputs.get(master, set()) for pin, net in pins.items())]
        if len(drivers) != 1:
            raise PatchError(f"{module}: the term has {len(drivers)} drivers in the mapped netlist")
        for name, pin in loads.get(module, []):
            lines.append("\t".join(["load", module, name, pin]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    gates = sum(1 for line in lines if line.startswith("gate\t"))
    print(f"mo_map: {gates} spare gates in {len(terms)} terms")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cones")
    first.add_argument("--new", required=True)
    first.add_argument("--old", required=True)
    first.add_argument("--lib", action="append", required=True)
    first.add_argument("--replace", action="append", default=[])
    first.add_argument("--join", action="append", default=[])
    first.add_argument("--max-fanout", type=int, default=8)
    first.add_argument("--verilog", required=True)
    first.add_argument("--table", required=True)
    second = commands.add_parser("patch")
    second.add_argument("--table", required=True)
    second.add_argument("--mapped-dir", required=True)
    second.add_argument("--lib", action="append", required=True)
    second.add_argument("--kinds", required=True)
    second.add_argument("--tie-low", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        cones(arguments) if arguments.command == "cones" else patch(arguments)
    except PatchError as error:
        print(f"mo_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
