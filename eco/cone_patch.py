#!/usr/bin/env python3

import argparse
import collections
import glob
import gzip
import hashlib
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Pins that carry no data in functional mode: clocks, and the scan path (scan_en is held low).
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "GCLK"}
SCAN_PINS = {"SI", "SE"}


# LIBERTY
def read_cells(lib_dir, vt_list):
    files = []
    for vt in vt_list:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib.gz"))[:1]
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            inputs, functions = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    functions[name] = function.group(1) if function else None
                elif direction == "input":
                    inputs.append(name)
            cells[match.group(1)] = {"inputs": inputs, "functions": functions, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in inputs else m.group(1), text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "0", text)
    return eval("lambda v: (" + text + ") & MASK", {"MASK": MASK})


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bhd][0-9a-fA-FxzXZ]+)|(\d+|\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", re.sub(r"\s+", "", word))
        elif constant is not None:
            yield ("const", constant)
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self, path):
        self.ports = {}        # bit name -> input or output
        self.widths = {}
        self.instances = {}    # name -> (master, {pin bit: net})
        stream = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def statement():
            items = []
            while True:
                kind, value = take()
                if (kind, value) == ("sym", ";"):
                    return items
                items.append((kind, value))

        while position < len(stream):
            kind, value = take()
            if value == "module":
                statement()
            elif value in ("input", "output", "inout", "wire"):
                items = statement()
                low, high = 0, 0
                if items[0] == ("sym", "["):
                    high, low = int(items[1][1]), int(items[3][1])
                    items = items[5:]
                for kind_, name in items:
                    if kind_ != "id":
                        continue
                    width = abs(high - low) + 1
                    if width > 1 or items is None:
                        self.widths[name] = (high, low)
                    if value in ("input", "output"):
                        bits = [name] if width == 1 and (high, low) == (0, 0) else \
                            [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            self.ports[bit] = value
            elif value == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            elif value == "endmodule":
                break
            elif kind == "id":
                master = value
                name = take()[1]
                items = statement()
                self.instances[name] = (master, self.connections(items))

    def expand(self, net):
        if net in self.widths and "[" not in net:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        return [net]

    def connections(self, items):
        pins = {}
        index = 1
        while index < len(items) - 1:
            if items[index] == ("sym", "."):
                pin = items[index + 1][1]
                depth, nets, index = 0, [], index + 3
                while True:
                    kind, value = items[index]
                    index += 1
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif kind in ("id", "const"):
                        nets += self.expand(value) if kind == "id" else [value]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            else:
                index += 1
        return pins


# LOGIC GRAPH
class Logic:
    """Combinational logic of a netlist between leaves (inputs, register and macro outputs) and endpoints."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.gates = {}        # instance -> (output pin, output net, function, {input pin: net})
        self.driver = {}       # net -> instance
        self.leaves = {}       # net -> leaf key
        self.endpoints = {}    # endpoint key -> net
        self.loads = collections.defaultdict(list)
        self.constants = {}
        gating = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if base in CLOCK_PINS:
                        continue
                    if base.startswith(("rd_out", "rdata_out")) or base.endswith("_out"):
                        self.leaves[net] = f"{name}/{pin}"
                    else:
                        self.endpoints[f"{name}/{pin}"] = net
                        self.loads[net].append((name, pin))
                continue
            if not cell["functions"]:
                continue
            if cell["sequential"]:
                for pin, net in pins.items():
                    if pin in cell["functions"]:
                        if pin == "GCLK":
                            gating[net] = name
                        else:
                            self.leaves[net] = f"{name}/{pin}"
                    elif pin not in CLOCK_PINS and pin not in SCAN_PINS:
                        self.endpoints[f"{name}/{pin}"] = net
                        self.loads[net].append((name, pin))
                continue
            (output, function), = cell["functions"].items()
            if output not in pins:
                continue
            inputs = {pin: net for pin, net in pins.items() if pin != output}
            if function in ("0", "1"):
                self.constants[pins[output]] = 0 if function == "0" else MASK
                self.driver[pins[output]] = name
                self.gates[name] = (output, pins[output], None, inputs, master)
                continue
            self.gates[name] = (output, pins[output], compile_function(function, cell["inputs"]), inputs, master)
            self.driver[pins[output]] = name
            for pin, net in inputs.items():
                self.loads[net].append((name, pin))
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[bit] = bit
            else:
                self.endpoints[bit] = bit
                self.loads[bit].append(("", bit))
        # A clock gate's enable is named after the first register it clocks, since gate names are synthesis's own.
        self.gate_key = {}
        for name, (master, pins) in netlist.instances.items():
            if pins.get("CLK") in gating and cells.get(master, {}).get("sequential"):
                gate = gating[pins["CLK"]]
                if gate not in self.gate_key or name < self.gate_key[gate]:
                    self.gate_key[gate] = name
        for gate, register in self.gate_key.items():
            if f"{gate}/ENA" in self.endpoints:
                self.endpoints[f"gate({register})/ENA"] = self.endpoints.pop(f"{gate}/ENA")
        self.order = self.topological()

    def topological(self):
        order, state = [], {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) in (1, 2):
                    continue
                state[name] = 1
                stack.append((name, True))
                for net in self.gates[name][3].values():
                    source = self.driver.get(net)
                    if source is not None:
                        if state.get(source) == 1:
                            raise SystemExit(f"combinational loop through {source}")
                        if state.get(source) is None:
                            stack.append((source, False))
        return order

    def simulate(self):
        values = {net: leaf_pattern(key) for net, key in self.leaves.items()}
        values.update(self.constants)
        for name in self.order:
            output, net, function, inputs, _ = self.gates[name]
            if function is not None:
                values[net] = function({pin: constant(source) if source[0].isdigit() else values.get(source, 0)
                                        for pin, source in inputs.items()})
        return values

    def cone(self, nets, stop=()):
        seen, front = set(), list(nets)
        while front:
            net = front.pop()
            if net in stop:
                continue
            gate = self.driver.get(net)
            if gate is None or gate in seen:
                continue
            seen.add(gate)
            front += list(self.gates[gate][3].values())
        return seen


def constant(text):
    return MASK if text.endswith("1") else 0


def leaf_pattern(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


# PROOF
# Each pair of nets is proven equal by ABC: both cones go into one BLIF file,
# the pairs' XORs are its outputs, and an output that fraiging leaves constant
# zero is proven. Random patterns alone miss rare functions such as the miss
# queue's 19-bit compares, which read 0 on nearly every pattern.
def blif_cover(function, pins):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(pins)):
        values = {pin: (MASK if bit else 0) for pin, bit in zip(pins, bits)}
        if function(values) & 1:
            rows.append("".join(map(str, bits)) + " 1")
    return rows


def prove_equal(pairs, logics, workdir):
    """pairs: list of ((logic index, net), (logic index, net)); returns the set of pair indices proven equal."""
    if not pairs:
        return set()
    lines = [".model miter"]
    names = {}
    leaves = set()
    body = []
    needed = [set() for _ in logics]
    for (first, second) in pairs:
        for index, net in (first, second):
            needed[index] |= logics[index].cone([net])

    def node(index, net):
        logic = logics[index]
        if net in logic.leaves:
            key = "L" + hashlib.md5(logic.leaves[net].encode()).hexdigest()
            leaves.add(key)
            return key
        if net[0].isdigit():
            return "ONE" if constant(net) else "ZERO"
        if net in logic.constants:
            return "ONE" if logic.constants[net] else "ZERO"
        if net not in logic.driver:
            key = "U" + hashlib.md5(f"{index}:{net}".encode()).hexdigest()
            leaves.add(key)
            return key
        return f"n{index}_" + hashlib.md5(net.encode()).hexdigest()

    cover_cache = {}
    for index, gates in enumerate(needed):
        logic = logics[index]
        for gate in gates:
            output, net, function, inputs, master = logic.gates[gate]
            if function is None:
                continue
            pins = sorted(inputs)
            key = (master, tuple(pins))
            if key not in cover_cache:
                cover_cache[key] = blif_cover(function, pins)
            body.append(".names " + " ".join(node(index, inputs[p]) for p in pins) + " " + node(index, net))
            body += cover_cache[key]
    outputs = [f"m{k}" for k in range(len(pairs))]
    for k, (first, second) in enumerate(pairs):
        body.append(f".names {node(*first)} {node(*second)} m{k}")
        body += ["10 1", "01 1"]
    lines.append(".inputs " + " ".join(sorted(leaves)))
    lines.append(".outputs " + " ".join(outputs))
    lines += [".names ZERO", ".names ONE", "1"]
    lines += body
    lines.append(".end")
    miter = os.path.join(workdir, "miter.blif")
    reduced = os.path.join(workdir, "miter_fraig.blif")
    with open(miter, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {reduced}"],
                   check=True, stdout=subprocess.DEVNULL)
    constants, aliases = {}, {}
    text = open(reduced).read().replace("\\\n", " ")
    for block in re.finditer(r"\.names\s+([^\n]*)\n((?:[01\- ]+\n)*)", text):
        signals, rows = block.group(1).split(), block.group(2).split("\n")
        rows = [row.strip() for row in rows if row.strip()]
        if len(signals) == 1:
            constants[signals[0]] = 1 if rows == ["1"] else 0
        elif len(signals) == 2 and rows in (["1 1"], ["0 1"]):
            aliases[signals[1]] = (signals[0], rows == ["0 1"])

    def value(signal):
        inverted = False
        while signal in aliases:
            signal, flip = aliases[signal]
            inverted ^= flip
        if signal not in constants:
            return None
        return constants[signal] ^ inverted

    proven = {k for k in range(len(pairs)) if value(f"m{k}") == 0}
    return proven


# PATCH
def main():
    parser = argparse.ArgumentParser(description="Finds the logic that a late change alters and writes its patch")
    parser.add_argument("--old", required=True, help="synthesis netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist of the frozen final database")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--vt", default="L R SL")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--patch", required=True, help="Tcl lists for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lib_dir, args.vt.split())
    old = Logic(Netlist(args.old), cells)
    new = Logic(Netlist(args.new), cells)
    base = Logic(Netlist(args.database), cells)
    for gate, register in old.gate_key.items():
        if f"{gate}/ENA" in base.endpoints:
            base.endpoints[f"gate({register})/ENA"] = base.endpoints.pop(f"{gate}/ENA")
    log = []

    def say(text):
        print(text)
        log.append(text)

    old_values, new_values, base_values = old.simulate(), new.simulate(), base.simulate()
    workdir = tempfile.mkdtemp(prefix="cone_patch_", dir=os.path.dirname(os.path.abspath(args.patch)))

    # CHANGED ENDPOINTS
    common = sorted(set(old.endpoints) & set(new.endpoints))
    only = sorted(set(old.endpoints) ^ set(new.endpoints))
    if only:
        raise SystemExit(f"endpoints in one netlist only: {' '.join(only[:10])}")
    logics = [old, new, base]
    proven = prove_equal([((0, old.endpoints[key]), (1, new.endpoints[key])) for key in common], logics, workdir)
    changed = [key for k, key in enumerate(common) if k not in proven]
    differ = [key for key in changed
              if old_values.get(old.endpoints[key], 0) != new_values.get(new.endpoints[key], 0)]
    say(f"endpoints: {len(common)} compared, {len(changed)} changed ({len(differ)} shown so by simulation)")

    # DATABASE AGAINST THE FROZEN NETLIST
    # The database implements the frozen netlist with scan_en low; its scan output and the
    # scan-stitched ports are the only endpoints allowed to differ.
    missing = [key for key in common if key not in base.endpoints and not key.startswith("gate(")]
    if missing:
        raise SystemExit(f"endpoints missing in the database: {' '.join(missing[:10])}")
    unchanged = [key for key in common if key not in changed and key in base.endpoints
                 and not key.startswith("scan_out")]
    proven = prove_equal([((0, old.endpoints[key]), (2, base.endpoints[key])) for key in unchanged],
                         logics, workdir)
    mismatched = [key for k, key in enumerate(unchanged) if k not in proven]
    say(f"database: {len(unchanged) - len(mismatched)} of {len(unchanged)} unchanged endpoints equal the frozen netlist")
    if mismatched:
        raise SystemExit(f"database differs from the frozen netlist at {' '.join(mismatched[:10])}")

    # RECTIFICATION POINTS
    # An RTL-named net whose function changed is mended where it is made: its driver keeps the old
    # function on a net of its own, and an XOR of that with the difference of the two functions drives
    # the named net again. Nets of the same function or its inverse that synthesis built apart are
    # mended alike; those behind a buffer or inverter of such a net follow it.
    by_signature = collections.defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver or net in base.leaves:
            by_signature[value].append(net)
    points = []
    for net in sorted(set(new.driver) & set(base.driver)):
        if net.startswith(("_", "net", "clknet")):
            continue
        if new_values[net] != base_values[net] and net in old.driver and old_values[net] == base_values[net]:
            points.append(net)
    say(f"rectification points: {' '.join(points) if points else 'none'}")

    def single_input(net):
        gate = base.gates.get(base.driver.get(net))
        return gate is not None and len(gate[3]) == 1 and list(gate[3].values())[0]

    roots = {}
    for net in points:
        members = {m for m in by_signature[base_values[net]] + by_signature[MASK ^ base_values[net]]
                   if m in base.driver and m not in base.constants}
        for member in sorted(members, key=lambda m: (m != net, m)):
            if single_input(member) not in members:
                roots[member] = net
    fanout, front = set(roots), list(roots)
    while front:
        net = front.pop()
        for instance, _ in base.loads.get(net, []):
            gate = base.gates.get(instance)
            if gate is not None and gate[1] not in fanout:
                fanout.add(gate[1])
                front.append(gate[1])

    spares = collections.defaultdict(list)
    for name, (master, _) in sorted(base.netlist.instances.items(),
                                    key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)):
        if name.startswith(args.spares) and "TIE" not in master:
            spares[master.split("_")[0]].append((name, master))

    def difference(value):
        for net in sorted(by_signature.get(value, []), key=lambda n: (n not in base.leaves, n)):
            if net not in fanout:
                return net
        return None

    mends = []
    for count, (root, point) in enumerate(sorted(roots.items(), key=lambda item: (item[0] != item[1], item[1]))):
        diff = base_values[point] ^ new_values[point]
        plain, inverse = difference(diff), difference(MASK ^ diff)
        choice = None
        if plain and spares["XOR2x1"]:
            choice = ("XOR", plain) + spares["XOR2x1"].pop(0)
        elif inverse and spares["XNOR2x1"]:
            choice = ("XNOR", inverse) + spares["XNOR2x1"].pop(0)
        elif plain or inverse:
            kind = "XOR" if plain else "XNOR"
            choice = (kind, plain or inverse, f"eco_{kind.lower()}_{count}", f"{kind}2x2_ASAP7_75t_R")
        if choice is None:
            say(f"no net carries the difference at {point}; its endpoints take the new cone")
            continue
        kind, other, instance, master = choice
        mends.append((root, "eco_old_" + re.sub(r"\W", "_", root), other, kind, instance, master))

    patched_netlist = Netlist.__new__(Netlist)
    patched_netlist.ports, patched_netlist.widths = base.netlist.ports, base.netlist.widths
    patched_netlist.instances = dict(base.netlist.instances)
    for root, old_side, other, kind, instance, master in mends:
        driver = base.driver[root]
        driver_master, pins = patched_netlist.instances[driver]
        pins = dict(pins)
        pins[base.gates[driver][0]] = old_side
        patched_netlist.instances[driver] = (driver_master, pins)
        patched_netlist.instances[instance] = (master, {"A": old_side, "B": other, "Y": root})
    patched = Logic(patched_netlist, cells)
    patched_values = patched.simulate()
    open_endpoints = [key for key in changed
                      if patched_values.get(patched.endpoints[key], 0) != new_values[new.endpoints[key]]]
    say(f"rectification: {len(mends)} XOR gates at {len(roots)} nets, {len(open_endpoints)} endpoints left")

    # NEW CONES
    # Endpoints that no point mends take the new netlist's cone, cut at the database nets that are
    # proven equal to its nets.
    cells_out, endpoints_out, reuse = [], [], {}
    if open_endpoints:
        roots_new = [new.endpoints[key] for key in open_endpoints]
        cone = new.cone(roots_new)
        candidates = {}
        for gate in cone:
            for net in new.gates[gate][3].values():
                if net in new.driver and net not in candidates:
                    for target in by_signature.get(new_values.get(net), []):
                        if target not in fanout:
                            candidates[net] = target
                            break
        pairs = [((1, net), (2, target)) for net, target in candidates.items()]
        proven = prove_equal(pairs, logics, workdir)
        reuse = {pair[0][1]: pair[1][1] for k, pair in enumerate(pairs) if k in proven}
        base_leaf = {key: net for net, key in base.leaves.items()}

        def source(net):
            if net in reuse:
                return reuse[net]
            if net in new.leaves:
                if new.leaves[net] not in base_leaf:
                    raise SystemExit(f"leaf {new.leaves[net]} is not in the database")
                return base_leaf[new.leaves[net]]
            return "eco_" + re.sub(r"\W", "_", net)

        for gate in sorted(new.cone(roots_new, stop=set(reuse) | set(new.leaves))):
            output, net, function, inputs, master = new.gates[gate]
            connections = {pin: source(n) for pin, n in inputs.items()}
            connections[output] = source(net)
            cells_out.append(("eco_" + re.sub(r"\W", "_", gate), master, connections))
            patched_netlist.instances[cells_out[-1][0]] = (master, connections)
        for key in open_endpoints:
            instance, _, pin = key.rpartition("/")
            if key.startswith("gate("):
                raise SystemExit(f"changed clock-gate enable {key} is not handled")
            endpoints_out.append((instance, pin, source(new.endpoints[key])))
            master, pins = patched_netlist.instances[instance]
            patched_netlist.instances[instance] = (master, {**pins, pin: source(new.endpoints[key])})
        patched = Logic(patched_netlist, cells)

    # PROOF OF THE PATCH
    keys = [key for key in common if key in patched.endpoints and not key.startswith("scan_out")]
    proven = prove_equal([((3, patched.endpoints[key]), (1, new.endpoints[key])) for key in keys],
                         logics + [patched], workdir)
    failed = [key for k, key in enumerate(keys) if k not in proven]
    say(f"patched database: {len(keys) - len(failed)} of {len(keys)} endpoints proven equal to the new netlist")
    if failed:
        raise SystemExit(f"the patch leaves {len(failed)} endpoints unequal: {' '.join(failed[:10])}")

    # PATCH FILE
    def tcl(item):
        return "{" + item.replace("\\", "\\\\").replace("}", "\\}").replace("{", "\\{") + "}"

    with open(args.patch, "w") as handle:
        handle.write("set patch_mends {\n")
        for root, old_side, other, kind, instance, master in mends:
            spare = int(instance.startswith(args.spares))
            handle.write(f"  {{{tcl(root)} {tcl(old_side)} {tcl(other)} {master} {tcl(instance)} {spare}}}\n")
        handle.write("}\nset patch_cells {\n")
        for instance, master, connections in cells_out:
            pins = " ".join("{" + tcl(pin) + " " + tcl(net) + "}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl(instance)} {master} {{{pins}}}}}\n")
        handle.write("}\nset patch_endpoints {\n")
        for instance, pin, net in endpoints_out:
            handle.write(f"  {{{tcl(instance)} {tcl(pin)} {tcl(net)}}}\n")
        handle.write("}\n")

    spare_count = sum(1 for mend in mends if mend[4].startswith(args.spares))
    say(f"patch: {len(mends)} XOR gates ({spare_count} on spares), {len(cells_out)} cone cells, "
        f"{len(endpoints_out)} endpoints reconnected, {len(reuse)} database nets reused")
    with open(args.report, "w") as handle:
        handle.write("\n".join(log) + "\n\nchanged endpoints\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write("\nmended nets (net, old side, difference, gate)\n")
        for root, old_side, other, kind, instance, master in mends:
            handle.write(f"  {root} {old_side} {other} {kind} {instance} {master}\n")
    shutil.rmtree(workdir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
