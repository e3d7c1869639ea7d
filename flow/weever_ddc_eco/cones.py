#!/usr/bin/env python3
"""Finds the registers whose next state differs between two synthesized
netlists of the top and writes the new netlist's fan-in cones of those
registers as an edit script for the routed database."""
import argparse
import os
import random
import re
import subprocess
import sys

MASK = 1
SEQUENTIAL_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_slgcp")
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}


class Fail(Exception):
    pass


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}}
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            if match.group(1) == "input":
                cells[cell]["inputs"].append(pin)
            else:
                cells[cell]["outputs"].setdefault(pin, None)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin and pin in cells[cell]["outputs"]:
            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    widths = {}
    for width, names in re.findall(r"^\s*(?:wire|input|output|inout)\s*\[(\d+:\d+)\]\s*([^;]+);", body, re.M):
        high, low = map(int, width.split(":"))
        for name in names.split(","):
            widths[name.strip()] = (high, low)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\((.*?)\)\s*(?:,|$)", connections.strip(), re.S):
            value = value.strip()
            if not value:
                continue
            parts = [part.strip() for part in value.strip("{} \n").split(",")] if value.startswith("{") else [value]
            bits = []
            for part in parts:
                bits += expand(part, widths)
            if len(bits) == 1 and not value.startswith("{") and not re.fullmatch(r"[A-Za-z_]\w*\[\d+:\d+\]", value):
                pins[pin] = bits[0]
                continue
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[clean(name)] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        raise Fail(f"{path}: assign statements are not read")
    return ports, cells


def expand(part, widths):
    """One connection element as its bit nets, most significant first."""
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", part)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if part in widths:
        high, low = widths[part]
        step = -1 if high >= low else 1
        return [f"{part}[{bit}]" for bit in range(high, low + step, step)]
    return [clean(part)]


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES)


ESCAPED = set()


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
        ESCAPED.add(name)
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
        raise Fail(f"constant {name} on a cell pin is not read")
    return name


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs or pin in outputs:
                    if net in self.driver:
                        raise Fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        self.registers = {base_name(name): name for name, (master, _) in self.cells.items() if is_sequential(master)}

    def outputs(self, master):
        if master in self.library:
            return self.library[master]["outputs"]
        return MACRO_OUTPUTS.get(master, ())

    def is_leaf(self, net):
        """A net that the cone copy takes from the database rather than copies."""
        if net not in self.driver:
            raise Fail(f"{self.path}: net {net} has no driver")
        cell, pin = self.driver[net]
        if cell == "<port>":
            return ("port", pin)
        master = self.cells[cell][0]
        if is_sequential(master):
            return ("register", base_name(cell), pin)
        if master not in self.library:
            return ("macro", cell, pin)
        return None


MACRO_OUTPUTS = {}


def read_macro_outputs(paths):
    for path in paths:
        text = open(path).read()
        cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if len(cells) != 1:
            raise Fail(f"{path}: {len(cells)} cells, one macro a file expected")
        for cell, body in [(cells[0], text)]:
            outputs = set(re.findall(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body, re.S))
            MACRO_OUTPUTS.setdefault(cell, set()).update(outputs)


# SIGNATURES
def signatures(netlist, functions, seeds, width=64):
    """Values of nets under shared random leaf values; None where a net
    cannot be evaluated."""
    mask = (1 << width) - 1
    value = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in netlist.driver:
                value[current] = None
                stack.pop()
                continue
            leaf = netlist.is_leaf(current)
            if leaf:
                if leaf not in seeds:
                    seeds[leaf] = random.getrandbits(width)
                value[current] = seeds[leaf]
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = [name for name in netlist.library[master]["inputs"] if name in pins]
            missing = [pins[name] for name in inputs if pins[name] not in value]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((master, pin))
            arguments = {name: value[pins[name]] for name in inputs}
            if function is None or None in arguments.values():
                value[current] = None
            else:
                arguments["MASK"] = mask
                value[current] = eval(function, {}, arguments) & mask
            stack.pop()
        return value[net]

    return evaluate


def proved_equal(left, right, pairs, functions, leaves, work, name):
    """The pairs (left net, right net, inverted) that ABC proves equal,
    the left net inverted where the third item is true."""
    if not pairs:
        return set()
    write_blif(left, functions, [(f"pair{index:06d}", pair[0], pair[2]) for index, pair in enumerate(pairs)], leaves, f"{work}/{name}_left.blif")
    write_blif(right, functions, [(f"pair{index:06d}", pair[1]) for index, pair in enumerate(pairs)], leaves, f"{work}/{name}_right.blif")
    command = f"miter -m {name}_left.blif {name}_right.blif; strash; fraig; write_blif {name}_miter.blif"
    result = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(f"{work}/{name}_miter.blif"):
        raise Fail(f"yosys-abc failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    body = open(f"{work}/{name}_miter.blif").read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", body, re.M).group(1).split()
    if len(outputs) != len(pairs):
        raise Fail(f"miter has {len(outputs)} outputs for {len(pairs)} pairs")
    lines = body.split("\n")
    zero = set()
    for index, line in enumerate(lines[:-1]):
        parts = line.split()
        if len(parts) == 2 and parts[0] == ".names" and lines[index + 1].strip() == "0":
            zero.add(parts[1])
    return {pair for pair, output in zip(pairs, outputs) if output in zero}


# EQUIVALENCE
def write_blif(netlist, functions, points, leaves, path):
    """The combinational logic in front of the endpoints, leaves as inputs."""
    lines = [".model logic", ".inputs " + " ".join(sorted(leaves.values())), ".outputs " + " ".join(point[0] for point in points)]
    names = {}
    done = set()

    def signal(net):
        leaf = netlist.is_leaf(net)
        if leaf:
            return leaves[leaf]
        return names.setdefault(net, f"w{len(names)}")

    stack = [point[1] for point in points]
    while stack:
        net = stack.pop()
        if netlist.is_leaf(net) or net in done:
            continue
        done.add(net)
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        inputs = [name for name in netlist.library[master]["inputs"] if name in pins]
        function = functions[(master, pin)]
        rows = []
        for minterm in range(1 << len(inputs)):
            arguments = {name: (MASK if minterm >> index & 1 else 0) for index, name in enumerate(inputs)}
            arguments["MASK"] = MASK
            if eval(function, {}, arguments) & 1:
                rows.append("".join("1" if minterm >> index & 1 else "0" for index in range(len(inputs))) + " 1")
        lines.append(".names " + " ".join(signal(pins[name]) for name in inputs) + " " + signal(net))
        lines += rows
        stack += [pins[name] for name in inputs]
    for point in points:
        name, net = point[0], point[1]
        lines.append(f".names {signal(net)} {name}")
        lines.append("0 1" if len(point) > 2 and point[2] else "1 1")
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def endpoints(netlist):
    """Input pins of registers and macros, and output ports, by stable names."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if master in netlist.library and not is_sequential(master):
            continue
        key = base_name(name) if is_sequential(master) else name
        outputs = netlist.outputs(master)
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs or pin in outputs:
                continue
            points[(key, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("<port>", port)] = port
    return points


# CONES
def through_buffers(netlist, net):
    """The net behind a chain of synthesis buffers, which the floorplan
    stage of the flow removes, so the copy leaves them out too."""
    while not netlist.is_leaf(net):
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if not master.startswith("sg13g2_buf_"):
            break
        net = pins["A"]
    return net


def cone(netlist, roots, reused=()):
    cells = []
    seen = set()
    stack = [through_buffers(netlist, net) for net in roots]
    while stack:
        net = stack.pop()
        if netlist.is_leaf(net) or net in reused:
            continue
        cell, _ = netlist.driver[net]
        if cell in seen:
            continue
        seen.add(cell)
        cells.append(cell)
        master, pins = netlist.cells[cell]
        for pin in netlist.library[master]["inputs"]:
            if pin in pins:
                stack.append(through_buffers(netlist, pins[pin]))
    return cells


def tcl(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_plain(text):
    return "{" + text + "}"


def main():
    parse = argparse.ArgumentParser(description=__doc__)
    parse.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parse.add_argument("--new", required=True, help="netlist of the patched RTL")
    parse.add_argument("--liberty", required=True)
    parse.add_argument("--macro-liberty", action="append", default=[])
    parse.add_argument("--database", help="netlist of the routed database, whose nets the cones may reuse")
    parse.add_argument("--expected", help="file of the registers that the patch must change and add")
    parse.add_argument("--out", required=True, help="edit script for OpenROAD")
    parse.add_argument("--report", required=True)
    args = parse.parse_args()

    library = read_liberty(args.liberty)
    functions = {}
    for cell, data in library.items():
        for pin, text in data["outputs"].items():
            if text and text not in ("IQ", "IQN") and "int_" not in text:
                functions[(cell, pin)] = python_function(text)
    read_macro_outputs(args.macro_liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # CHANGED ENDPOINTS
    # Both netlists' logic in front of every register, macro and output
    # goes into one miter, whose outputs ABC's SAT sweep reduces to 0 where
    # the two agree. An output that it leaves counts as changed.
    old_points = endpoints(old)
    new_points = endpoints(new)
    report = []
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        only_new = sorted(set(new_points) - set(old_points))
        raise Fail(f"endpoints of release 1.1 missing from the new netlist: {removed[:10]}; only in the new one: {only_new[:10]}")
    common = sorted(key for key in new_points if key in old_points)
    added = sorted(key for key in new_points if key not in old_points)
    leaves = {}
    for netlist in (old, new):
        for net in netlist.driver:
            leaf = netlist.is_leaf(net)
            if leaf:
                leaves.setdefault(leaf, None)
    leaves = {leaf: f"leaf{index:06d}" for index, leaf in enumerate(sorted(leaves, key=repr))}
    work = os.path.dirname(os.path.abspath(args.out))
    write_blif(old, functions, [(f"point{index:06d}", old_points[key]) for index, key in enumerate(common)], leaves, f"{work}/cones_old.blif")
    write_blif(new, functions, [(f"point{index:06d}", new_points[key]) for index, key in enumerate(common)], leaves, f"{work}/cones_new.blif")
    command = f"miter -m cones_old.blif cones_new.blif; strash; fraig; write_blif cones_miter.blif"
    result = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(f"{work}/cones_miter.blif"):
        raise Fail(f"yosys-abc failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    body = open(f"{work}/cones_miter.blif").read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", body, re.M).group(1).split()
    if len(outputs) != len(common):
        raise Fail(f"miter has {len(outputs)} outputs for {len(common)} endpoints")
    lines = body.split("\n")
    zero = set()
    for index, line in enumerate(lines[:-1]):
        parts = line.split()
        if len(parts) == 2 and parts[0] == ".names" and lines[index + 1].strip() == "0":
            zero.add(parts[1])
    changed = [key for key, output in zip(common, outputs) if output not in zero]

    # Each output that the sweep left is solved alone, with no conflict
    # limit: satisfiable is a proved change, and anything else stops here.
    indexes = [index for index, output in enumerate(outputs) if output not in zero]
    verdicts = []
    if indexes:
        command = "; ".join(f"read cones_miter.blif; strash; cone -O {index}; sat" for index in indexes)
        result = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True, timeout=3600)
        verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)\b", result.stdout, re.M)
        if result.returncode != 0 or len(verdicts) != len(indexes):
            raise Fail(f"yosys-abc gave {len(verdicts)} verdicts for {len(indexes)} outputs: {result.stdout[-300:]}")
    undecided = [key for key, verdict in zip(changed, verdicts) if verdict != "SATISFIABLE"]
    if undecided:
        raise Fail(f"endpoints neither proved equal nor proved different: {undecided[:10]}")
    report.append(f"endpoints compared {len(common)}, proved equal {len(common) - len(changed)}, proved different {len(changed)}, undecided 0")
    added_registers = sorted({key for key, pin in added})
    for key, pin in added:
        if key not in new.registers:
            raise Fail(f"new endpoint {key}/{pin} is no register")
    for key in added_registers:
        if key not in new.registers:
            raise Fail(f"new endpoint {key} is no register")
    for key, pin in changed:
        if key not in new.registers or pin != "D":
            raise Fail(f"changed endpoint {key}/{pin} is not a register's data pin")
    changed_registers = sorted({key for key, pin in changed})
    if args.expected:
        wanted = {}
        for line in open(args.expected):
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] in ("changed", "new"):
                wanted.setdefault(words[0], set()).add(words[1])
            elif words:
                raise Fail(f"{args.expected}: unparsed line: {line.strip()}")
        for kind, found in (("changed", set(changed_registers)), ("new", set(added_registers))):
            expected = wanted.get(kind, set())
            if found != expected:
                raise Fail(f"{kind} registers differ from {args.expected}: "
                           f"unexpected {sorted(found - expected)[:10]}, missing {sorted(expected - found)[:10]}")
        report.append(f"changed and new registers as listed in {args.expected}")
    report.append(f"changed registers {len(changed_registers)}")
    report += [f"  changed {key}" for key in changed_registers]
    report.append(f"new registers {len(added_registers)}")
    report += [f"  new {key}" for key in added_registers]

    # CONE OF EVERY CHANGED AND NEW REGISTER
    roots = []
    for key in changed_registers + added_registers:
        master, pins = new.cells[new.registers[key]]
        roots.append(pins["D"])
    cells = cone(new, roots)
    report.append(f"cone cells before reuse {len(cells)}")

    # REUSE
    # A net inside the cones whose function a net of the routed database
    # already carries is taken from the database instead of being copied.
    # Candidates share a random-simulation signature over the same register
    # outputs, ports and macro outputs, and each is then proved by ABC.
    reused = {}
    if args.database:
        database = Netlist(args.database, library)
        random.seed(1)
        seeds = {}
        new_value = signatures(new, functions, seeds)
        database_value = signatures(database, functions, seeds)
        by_signature = {}
        for net in sorted(database.driver):
            if database.is_leaf(net):
                continue
            value = database_value(net)
            if value is None or value in (0, (1 << 64) - 1):
                continue
            cell, _ = database.driver[net]
            kind = database.cells[cell][0]
            rank = 1 if kind.startswith(("sg13g2_buf_", "sg13g2_dlygate")) else 0
            by_signature.setdefault(value, []).append((rank, net))
        internal = set()
        for cell in cells:
            master, pins = new.cells[cell]
            for pin, net in pins.items():
                if pin in new.outputs(master):
                    internal.add(net)
        pairs = []
        for net in sorted(internal):
            value = new_value(net)
            if value is None:
                continue
            for inverted, wanted in ((False, value), (True, value ^ ((1 << 64) - 1))):
                for rank, candidate in sorted(by_signature.get(wanted, []))[:3]:
                    pairs.append((net, candidate, inverted))
        all_leaves = dict(leaves)
        for net in database.driver:
            leaf = database.is_leaf(net)
            if leaf and leaf not in all_leaves:
                all_leaves[leaf] = f"leaf{len(all_leaves):06d}"
        proved = proved_equal(new, database, pairs, functions, all_leaves, work, "reuse")
        for net, candidate, inverted in pairs:
            if (net, candidate, inverted) in proved and (net not in reused or reused[net][1] and not inverted):
                reused[net] = (candidate, inverted)
        inverted_count = sum(1 for _, inverted in reused.values() if inverted)
        report.append(f"nets reused from the database {len(reused)} of {len(internal)}, {inverted_count} through a new inverter ({len(pairs)} candidates)")
        cells = cone(new, roots, reused)
    kinds = {}
    for cell in cells:
        kinds[new.cells[cell][0]] = kinds.get(new.cells[cell][0], 0) + 1
    report.append(f"cone cells {len(cells)}")
    report += [f"  {count:5d} {master}" for master, count in sorted(kinds.items(), key=lambda item: -item[1])]

    # EDIT SCRIPT
    lines = ["# generated by flow/weever_ddc_eco/cones.py, do not edit"]
    net_id = {}

    def reference(net):
        net = through_buffers(new, net)
        if net in net_id:
            return net_id[net]
        identifier = f"n{len(net_id)}"
        net_id[net] = identifier
        leaf = new.is_leaf(net)
        if net in reused:
            database_net, inverted = reused[net]
            name = tcl(database_net) if database_net in ESCAPED else tcl_plain(database_net)
            if inverted:
                lines.append(f"eco_net {identifier}")
                lines.append(f"eco_leaf_net {identifier}_inverted {name}")
                lines.append(f"eco_cell sg13g2_inv_1 {{A {identifier}_inverted Y {identifier}}}")
            else:
                lines.append(f"eco_leaf_net {identifier} {name}")
        elif leaf is None:
            lines.append(f"eco_net {identifier}")
        elif leaf[0] == "port":
            lines.append(f"eco_leaf_port {identifier} {tcl_plain(leaf[1])}")
        elif leaf[0] == "register":
            if leaf[1] in added_registers:
                lines.append(f"eco_leaf_new_register {identifier} {tcl(leaf[1])}")
            else:
                lines.append(f"eco_leaf_register {identifier} {tcl(leaf[1])} {leaf[2]}")
        else:
            lines.append(f"eco_leaf_pin {identifier} {tcl(leaf[1])} {tcl_plain(leaf[2])}")
        return identifier

    for key in added_registers:
        name = new.registers[key]
        master, pins = new.cells[name]
        if master not in SCAN_FLOP:
            raise Fail(f"new register {name} is a {master}")
        reset = pins.get("RESET_B")
        # The reset comes from the release 1.1 register on the same reset
        # net whose name is closest, the counter bit of the same index for
        # a period bit, since the database's reset nets are buffered trees.
        sibling = None
        best = None
        index = re.findall(r"\[(\d+)\]$", key)
        for other_name, pin in sorted(new.loads.get(reset, [])):
            other = base_name(other_name)
            if pin != "RESET_B" or other not in old.registers or other in added_registers:
                continue
            score = (bool(index) and other.endswith(f"[{index[0]}]"), len(os.path.commonprefix([other, key])))
            if best is None or score > best:
                best = score
                sibling = other
        if sibling is None:
            raise Fail(f"no release 1.1 register shares the reset of {name}")
        lines.append(f"eco_flop {tcl(key)} {tcl(name)} {SCAN_FLOP[master]} {tcl(sibling)}")
    for cell in sorted(cells):
        master, pins = new.cells[cell]
        terms = []
        for pin in sorted(pins):
            terms.append(f"{pin} {reference(pins[pin])}")
        lines.append(f"eco_cell {master} {{{' '.join(terms)}}}")
    for key in changed_registers + added_registers:
        master, pins = new.cells[new.registers[key]]
        lines.append(f"eco_data {tcl(key)} {reference(pins['D'])}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL cones: {error}")
        sys.exit(1)
