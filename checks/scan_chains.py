import argparse
import fnmatch
import re
import sys
from collections import deque

from layout_reader import CheckError, fail, figure, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then its blocks'")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--table", required=True, help="chain lengths and inversions for the testbench")
parser.add_argument("--order", required=True, help="every chain's flip-flops, scan input first")
parser.add_argument("--dut", required=True, help="the testbench's instance of the top")
parser.add_argument("--plain", nargs="*", default=[], help="flip-flops that stay plain, by name pattern")
options = parser.parse_args()

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDFH|DFF)\w*_ASAP7_75t_\w+$")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.sinks = {}
        self.drivers = {}
        self.alias = {}
        self.index = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(direction_width):
    match = re.match(r"\[(\d+):(\d+)\]", direction_width or "")
    if not match:
        return [None]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def port_bits(name, width):
    return [name if bit is None else f"{name}[{bit}]" for bit in bits_of(width)]


def parse(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            body = match.group(3)
            for statement in body.split(";"):
                words = statement.strip()
                if not words:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.+)$", words, re.S)
                if declaration:
                    if declaration.group(1) != "wire":
                        for name in declaration.group(3).split(","):
                            module.ports[name_of(name.strip())] = (declaration.group(1), declaration.group(2))
                    continue
                assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", words)
                if assign:
                    module.alias[name_of(assign.group(1))] = name_of(assign.group(2))
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", words, re.S)
                if not instance:
                    raise CheckError(f"{path}: cannot read '{words[:80]}'")
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3)):
                    pins[pin] = net
                module.instances.append((instance.group(1), name_of(instance.group(2)), pins))
            modules[module.name] = module
    return modules


def expand(net):
    if net.startswith("{"):
        return [name_of(part.strip()) for part in net[1:-1].split(",")]
    return [name_of(net)] if net else []


def connect(modules):
    """Fills each module's net sinks and drivers, pin by pin and bit by bit."""
    for module in modules.values():
        for cell, instance, pins in module.instances:
            block = modules.get(cell)
            for pin, net in pins.items():
                nets = expand(net)
                if block:
                    if pin not in block.ports:
                        raise CheckError(f"{module.name}: {instance} has no pin {pin}")
                    direction, width = block.ports[pin]
                    names = port_bits(pin, width)
                else:
                    direction = "output" if pin in OUTPUTS else "input"
                    names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                if len(names) != len(nets):
                    raise CheckError(f"{module.name}: {instance}.{pin} has {len(nets)} bits for {len(names)}")
                for bit, wire in zip(names, nets):
                    wire = module.alias.get(wire, wire)
                    if direction == "output":
                        module.drivers[wire] = (cell, instance, bit)
                    else:
                        module.sinks.setdefault(wire, []).append((cell, instance, bit))
        for port, (direction, width) in module.ports.items():
            for bit in port_bits(port, width):
                if direction == "output":
                    wire = module.alias.get(bit, bit)
                    module.sinks.setdefault(wire, []).append((None, None, bit))


def instance_pins(module, instance):
    if not module.index:
        module.index = {name: (cell, pins) for cell, name, pins in module.instances}
    if instance not in module.index:
        raise CheckError(f"{module.name}: no instance {instance}")
    return module.index[instance]


def pin_net(modules, module, instance, bit):
    cell, pins = instance_pins(module, instance)
    pin = bit.split("[")[0]
    nets = expand(pins.get(pin, ""))
    block = modules.get(cell)
    if block:
        names = port_bits(pin, block.ports[pin][1])
    else:
        names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
    if bit not in names:
        raise CheckError(f"{module.name}: {instance} has no pin {bit}")
    wire = nets[names.index(bit)]
    return module.alias.get(wire, wire)


def next_links(modules, module, net):
    """The chain's next stops from a net, through buffers and inverters, with the inversions on the way."""
    found = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        wire, inversions = queue.popleft()
        for cell, instance, bit in module.sinks.get(wire, []):
            if cell is None:
                if bit.startswith("scan_out"):
                    found.append(("port", bit, inversions))
            elif cell in modules:
                if bit.startswith("scan_in"):
                    found.append(("block", (cell, instance, bit), inversions))
            elif SCAN_FLOP.match(cell) and bit == "SI":
                found.append(("flop", instance, inversions))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = pin_net(modules, module, instance, "Y")
                if output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def clock_root(modules, module, net, path=()):
    """The port of the top that clocks a net, back through the tree, clock gates and blocks."""
    for _ in range(200):
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            if not path:
                return net
            parent, instance = path[-1]
            return clock_root(modules, parent, pin_net(modules, parent, instance, net), path[:-1])
        driver = module.drivers.get(net)
        if driver is None:
            return None
        cell, instance, bit = driver
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pin_net(modules, module, instance, "A")
        elif CLOCK_GATE.match(cell):
            net = pin_net(modules, module, instance, "CLK")
        else:
            return None
    return None


block_clock_ports = {}


def block_clocks(modules, block):
    """The input ports of a block that clock its flip-flops."""
    known = block_clock_ports
    if block.name not in known:
        ports = set()
        for cell, instance, pins in block.instances:
            if FLOP.match(cell):
                ports.add(clock_root(modules, block, pin_net(modules, block, instance, "CLK")))
            elif cell in modules:
                for port in block_clocks(modules, modules[cell]):
                    ports.add(clock_root(modules, block, pin_net(modules, block, instance, port)))
        known[block.name] = ports - {None}
    return known[block.name]


def data_clocks(modules, module, instance):
    """The clock inputs of a module whose registers feed a flip-flop's data input through logic."""
    start = pin_net(modules, module, instance, "D")
    seen = {start}
    queue = [start]
    clocks = set()
    while queue:
        driver = module.drivers.get(queue.pop())
        if driver is None:
            continue
        cell, source, bit = driver
        if cell in modules:
            for port in block_clocks(modules, modules[cell]):
                clocks.add(clock_root(modules, module, pin_net(modules, module, source, port)))
        elif FLOP.match(cell):
            clocks.add(clock_root(modules, module, pin_net(modules, module, source, "CLK")))
        elif not CLOCK_GATE.match(cell):
            for pin, net in instance_pins(module, source)[1].items():
                if pin in OUTPUTS:
                    continue
                for wire in expand(net):
                    wire = module.alias.get(wire, wire)
                    if wire not in seen:
                        seen.add(wire)
                        queue.append(wire)
    return clocks - {None}


def foreign_clocks(modules, module, instance, path):
    """The top's clocks, other than its own, of the registers that feed a flip-flop's data."""
    own = clock_root(modules, module, pin_net(modules, module, instance, "CLK"), path)
    roots = {clock_root(modules, module, clock, path) for clock in data_clocks(modules, module, instance)}
    return sorted(str(root) for root in roots - {own})


def trace(modules, module, start, path=()):
    """Follows one chain from a net to an output port: its flip-flops in order with their modules, their
    clock roots, inversions, and the flip-flops before a port or a block that capture from another clock."""
    flops = []
    roots = set()
    inversions = 0
    crossing = []
    prefix = "".join(f"{instance}." for _, instance in path)
    last = None
    net = start
    while True:
        links = next_links(modules, module, net)
        if len(links) != 1:
            where = f"{module.name}, after {flops[-1][0] if flops else start}"
            raise CheckError(f"{where}: {len(links)} next stops ({', '.join(str(link[1]) for link in links[:4])})")
        kind, target, flips = links[0]
        inversions += flips
        if kind != "flop" and last is not None:
            foreign = foreign_clocks(modules, module, last, path)
            if foreign:
                crossing.append((prefix + last, foreign))
        if kind == "port":
            return target, flops, roots, inversions, crossing
        if kind == "flop":
            flops.append((prefix + target, module.name))
            roots.add(clock_root(modules, module, pin_net(modules, module, target, "CLK"), path))
            inversions += 1
            last = target
            net = pin_net(modules, module, target, "QN")
            if len(flops) > 200000:
                raise CheckError(f"{module.name}: the chain from {start} loops")
        else:
            cell, instance, bit = target
            block = modules[cell]
            end, inner, inner_roots, inner_inversions, inner_crossing = trace(
                modules, block, bit, path + ((module, instance),))
            flops.extend(inner)
            roots |= inner_roots
            inversions += inner_inversions
            crossing.extend(inner_crossing)
            last = None
            net = pin_net(modules, module, instance, end)


try:
    modules = parse(options.netlist)
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in {options.netlist[0]}")
    connect(modules)
    top = modules[options.top]
    width = len(port_bits("scan_in", top.ports.get("scan_in", (None, None))[1])) if "scan_in" in top.ports else 0
    if width != options.chains:
        raise CheckError(f"{options.top} has {width} scan inputs, {options.chains} chains expected")

    chains = []
    crossing = []
    for chain in range(options.chains):
        end, flops, roots, inversions, ends = trace(modules, top, f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            raise CheckError(f"chain {chain} starts at scan_in[{chain}] and ends at {end}")
        if not flops:
            raise CheckError(f"chain {chain} holds no flip-flop")
        if None in roots or len(roots) != 1:
            raise CheckError(f"chain {chain} is clocked from {sorted(str(root) for root in roots)}, not one clock port")
        chains.append((flops, roots.pop(), inversions % 2))
        crossing.extend((chain, flop, foreign) for flop, foreign in ends)
except CheckError as error:
    fail("scan chains", error)

# every flip-flop of every level on exactly one chain
def all_flops(module, prefix=""):
    for cell, instance, pins in module.instances:
        if cell in modules:
            yield from all_flops(modules[cell], f"{prefix}{instance}.")
        elif FLOP.match(cell):
            yield prefix + instance, cell


chained = {}
for chain, (flops, root, inversion) in enumerate(chains):
    for flop, _ in flops:
        chained.setdefault(flop, []).append(chain)
problems = []
plain = []
unchained = []
for flop, cell in all_flops(top):
    if not SCAN_FLOP.match(cell):
        plain.append(flop)
    elif flop not in chained:
        unchained.append(flop)
twice = [flop for flop, found in chained.items() if len(found) > 1]
if unchained:
    problems.append(f"{len(unchained)} scan flip-flops on no chain, such as {unchained[0]}")
if twice:
    problems.append(f"{len(twice)} flip-flops on two chains, such as {twice[0]}")
stray = [flop for flop in plain if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in options.plain)]
if stray:
    problems.append(f"{len(stray)} plain flip-flops, such as {stray[0]}")
for pattern in options.plain:
    if not any(fnmatch.fnmatchcase(flop, pattern) for flop in plain):
        problems.append(f"no plain flip-flop matches {pattern}")
for chain, flop, foreign in crossing:
    problems.append(f"chain {chain} passes on to a port or block from {flop}, which captures from {', '.join(foreign)}")

lengths = [len(flops) for flops, root, inversion in chains]
figure("scan_chains", len(chains))
figure("scan_flops", sum(lengths))
figure("scan_plain_flops", len(plain))
figure("scan_ends_from_other_clock", len(crossing))
figure("scan_chain_shortest", min(lengths))
figure("scan_chain_longest", max(lengths))
for chain, (flops, root, inversion) in enumerate(chains):
    levels = {}
    for _, module in flops:
        levels[module] = levels.get(module, 0) + 1
    split = ", ".join(f"{count} in {module}" for module, count in levels.items())
    print(f"chain {chain}: {len(flops)} flip-flops ({split}) on {root}, {'inverting' if inversion else 'not inverting'}")

with open(options.order, "w") as order:
    for chain, (flops, root, inversion) in enumerate(chains):
        for position, (flop, module) in enumerate(flops):
            order.write(f"{chain} {position} {flop} {module}\n")
with open(options.table, "w") as table:
    table.write(f"localparam int CHAINS = {len(chains)};\n")
    table.write(f"localparam int LONGEST = {max(lengths)};\n")
    table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
    table.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(f"1'b{inversion}" for _, _, inversion in chains) + "};\n")
    roots = sorted({root for _, root, _ in chains})
    table.write("localparam int CLOCK [CHAINS] = '{" + ", ".join(str(roots.index(root)) for _, root, _ in chains) + "};\n")

# shift mode: scan enable high, clocks from the testbench, other inputs low
with open(options.dut, "w") as dut:
    connections = []
    for port, (direction, width) in sorted(top.ports.items()):
        if port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in roots:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    dut.write(f"{options.top} dut (\n    " + ",\n    ".join(connections) + "\n);\n")

if problems:
    for problem in problems:
        print(f"FAIL scan chains: {problem}")
    sys.exit(1)
print("PASS scan chains")
