import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*$")
TILE_CHAINS = 4
TOP_CHAINS = 12

# Chains 4 to 7 pass only through the east column and are simulated apart from the rest, with
# stubs in place of the west tiles. Each simulation then needs about 2 GB instead of 4, and
# the two can run side by side.
TOP_RUNS = {"west": [0, 1, 2, 3, 8, 9, 10, 11], "east": [4, 5, 6, 7]}
TOP_FAULT_CHAIN = 9


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error.strerror}")
        modules = re.findall(r"^module\s+(\w+)", self.text, re.M)
        if len(modules) != 1:
            raise TraceError(f"{path} holds {len(modules)} modules, expected one")
        self.name = modules[0]
        self.ports = {}
        self.instances = {}
        self.assigns = {}

        header_end = self.text.index(");") + 2
        self.header = self.text[:header_end]
        for statement in self.text[header_end:].split(";"):
            port = PORT.match(statement)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                self.ports[port.group(4)] = (port.group(1), width)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns[assign.group(1)] = assign.group(2)
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in ("input", "output", "inout", "wire"):
                self.instances[instance.group(2)] = (instance.group(1), dict(PIN.findall(instance.group(3))))

    def cells(self, prefix):
        return [name for name, (cell, _) in self.instances.items() if cell.startswith(prefix)]


def bits(connection, width):
    connection = connection.strip()
    if connection.startswith("{"):
        items = [item.strip() for item in connection[1:-1].split(",")]
        return list(reversed(items))
    if width == 1:
        return [connection]
    return [f"{connection}[{index}]" for index in range(width)]


def drivers(netlist, tile=None):
    result = {}

    def add(net, step):
        result.setdefault(net, []).append(step)

    for inst, (cell, pins) in netlist.instances.items():
        if cell.startswith("SDFH") and pins.get("QN"):
            add(pins["QN"], ("flop", inst, pins.get("SI")))
        elif re.match(r"(BUF|HB\d)", cell) and pins.get("Y"):
            add(pins["Y"], ("buffer", inst, pins.get("A")))
        elif re.match(r"(INV|CKINV)", cell) and pins.get("Y"):
            add(pins["Y"], ("inverter", inst, pins.get("A")))
        elif cell.startswith("DLL") and pins.get("Q"):
            add(pins["Q"], ("latch", inst, pins.get("D")))
        elif tile is not None and cell == tile.name:
            outputs = bits(pins.get("scan_out", ""), TILE_CHAINS)
            inputs = bits(pins.get("scan_in", ""), TILE_CHAINS)
            for chain in range(TILE_CHAINS):
                add(outputs[chain], ("tile", (inst, chain), inputs[chain]))
        else:
            for pin in ("Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"):
                if pins.get(pin):
                    add(pins[pin], ("other", inst, None))
    for target, source in netlist.assigns.items():
        add(target, ("assign", "assign", source))
    return result


# Each chain is followed backwards from scan_out, so every net on the way has exactly one
# driver. Steps come back in shift order.
def trace(driver_map, chain):
    net = f"scan_out[{chain}]"
    steps = []
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in driver_map:
            raise TraceError(f"chain {chain}: net {net} is not driven by a buffer, inverter, "
                             "scan flop, lockup latch or tile chain")
        seen.add(net)
        if len(driver_map[net]) > 1:
            names = ", ".join(str(inst) for _, inst, _ in driver_map[net])
            raise TraceError(f"chain {chain}: net {net} has {len(driver_map[net])} drivers ({names})")
        kind, inst, source = driver_map[net][0]
        if kind == "other":
            raise TraceError(f"chain {chain}: net {net} is driven by {inst}, which is not a buffer, "
                             "inverter, scan flop, lockup latch or tile chain")
        if not source:
            raise TraceError(f"chain {chain}: {inst} has no input on the chain")
        steps.append((kind, inst))
        net = source
    steps.reverse()
    return steps


def trace_all(driver_map, chains):
    results = []
    errors = []
    for chain in range(chains):
        try:
            results.append(trace(driver_map, chain))
        except TraceError as error:
            errors.append(str(error))
    if errors:
        raise TraceError("\n".join(errors))
    return results


def rename_cells(text):
    # The kit's cell Verilog exists only in RVT, which has the same function as LVT and SLVT.
    text = re.sub(r"^( [A-Za-z]\w*_ASAP7_75t_)(L|SL) ", r"\1R ", text, flags=re.M)
    return re.sub(r"^ SDFHx\d_ASAP7_75t_R ", " dbf_scan_flop ", text, flags=re.M)


def replace_cell(text, inst, cell):
    pattern = re.compile(r"^ \S+(?: #\([^)]*\))? " + re.escape(inst) + r"(?=\s*\()", re.M)
    text, count = pattern.subn(lambda match: f" {cell} {inst}", text)
    if count != 1:
        raise TraceError(f"instance {inst} not found in the netlist")
    return text


def move_scan_input(text, target, net):
    start = text.index(f" dbf_scan_flop {target} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\(\s*(\\\S+|[^\s)]+)\s*\)", f".SI({net} )", text[start:end])
    if count != 1:
        raise TraceError(f"fault: SI pin of {target} not found")
    return text[:start] + statement + text[end:]


def trace_tile(tile):
    if "scan_in" not in tile.ports or "scan_out" not in tile.ports:
        raise TraceError(f"{tile.name} has no scan_in or scan_out port")
    chains = []
    for chain, steps in enumerate(trace_all(drivers(tile), TILE_CHAINS)):
        flops = [inst for kind, inst in steps if kind == "flop"]
        inverters = sum(kind == "inverter" for kind, _ in steps)
        if any(kind in ("latch", "tile") for kind, _ in steps):
            raise TraceError(f"tile chain {chain} passes a latch")
        chains.append({"flops": flops, "inversions": len(flops) + inverters,
                       "buffers": sum(kind == "buffer" for kind, _ in steps), "inverters": inverters})

    on_chains = [inst for chain in chains for inst in chain["flops"]]
    all_flops = tile.cells("SDFH")
    if len(on_chains) != len(all_flops) or len(set(on_chains)) != len(on_chains):
        raise TraceError(f"{len(all_flops)} scan flops in {tile.name}, {len(on_chains)} on the chains")
    return chains


def tile_command(netlist_path, simulated_path, chains_path, fault):
    tile = Netlist(netlist_path)
    chains = trace_tile(tile)
    for chain, entry in enumerate(chains):
        print(f"chain {chain}: {len(entry['flops'])} flops, {entry['buffers']} buffers, "
              f"{entry['inverters']} inverters, {entry['inversions']} inversions")

    with open(chains_path, "w") as chains_file:
        for chain, entry in enumerate(chains):
            chains_file.write(f"{chain} {len(entry['flops'])} {entry['inversions'] % 2}\n")

    # The fault moves one SI pin in the simulated copy only, after the trace.
    simulated = rename_cells(tile.text)
    if fault:
        order = chains[1]["flops"]
        target = order[len(order) // 2]
        bypassed = order[len(order) // 2 - 1]
        simulated = move_scan_input(simulated, target, tile.instances[bypassed][1]["SI"])
        print(f"fault: SI of {target} moved to {tile.instances[bypassed][1]['SI']}, so chain 1 skips {bypassed}")
    open(simulated_path, "w").write(simulated)


def link(top, tile):
    instances = top.cells(tile.name)
    if len(instances) != 8:
        raise TraceError(f"{len(instances)} instances of {tile.name} in {top.name}, expected 8")
    for inst in instances:
        pins = top.instances[inst][1]
        for pin, connection in pins.items():
            if pin not in tile.ports:
                raise TraceError(f"link: {inst} connects {pin}, which {tile.name} does not have")
            width = tile.ports[pin][1]
            if connection.startswith("{") and len(bits(connection, width)) != width:
                raise TraceError(f"link: {inst}.{pin} has {len(bits(connection, width))} bits, "
                                 f"{tile.name} has {width}")
        for port, (direction, _) in tile.ports.items():
            if direction == "input" and not pins.get(port):
                raise TraceError(f"link: input {port} of {inst} is not connected")
    return instances


def stub(tile):
    lines = [tile.header.replace(f"module {tile.name} ", f"module {tile.name}_stub ", 1)]
    for port, (direction, width) in tile.ports.items():
        lines.append(f" {direction} [{width - 1}:0] {port};" if width > 1 else f" {direction} {port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_command(top_path, tile_path, work, fault):
    tile = Netlist(tile_path)
    if tile.name != "dbf_tile":
        raise TraceError(f"{tile_path} defines {tile.name}, not dbf_tile")
    top = Netlist(top_path)
    instances = link(top, tile)
    tile_chains = trace_tile(tile)

    chains = []
    for chain, steps in enumerate(trace_all(drivers(top, tile), TOP_CHAINS)):
        spine = [inst for kind, inst in steps if kind == "flop"]
        segments = [inst for kind, inst in steps if kind == "tile"]
        latches = [inst for kind, inst in steps if kind == "latch"]
        inverters = sum(kind == "inverter" for kind, _ in steps)
        flops = len(spine) + sum(len(tile_chains[index]["flops"]) for _, index in segments)
        inversions = len(spine) + inverters + sum(tile_chains[index]["inversions"] for _, index in segments)
        chains.append({"spine": spine, "segments": segments, "latches": latches, "flops": flops,
                       "invert": inversions % 2})
        print(f"chain {chain}: {flops} flops ({len(spine)} in the spine, {len(segments)} tiles), "
              f"{len(latches)} lockup latches, {sum(kind == 'buffer' for kind, _ in steps)} buffers, "
              f"{inverters} inverters, {inversions} inversions")

    # COVERAGE
    spine = [inst for chain in chains for inst in chain["spine"]]
    if len(spine) != len(top.cells("SDFH")) or len(set(spine)) != len(spine):
        raise TraceError(f"{len(top.cells('SDFH'))} scan flops in {top.name}, {len(spine)} on the chains")
    latches = [inst for chain in chains for inst in chain["latches"]]
    if len(latches) != len(top.cells("DLL")) or len(set(latches)) != len(latches):
        raise TraceError(f"{len(top.cells('DLL'))} latches in {top.name}, {len(latches)} on the chains")
    segments = [segment for chain in chains for segment in chain["segments"]]
    if len(set(segments)) != len(segments) or len(segments) != len(instances) * TILE_CHAINS:
        raise TraceError(f"{len(segments)} tile chains on the top chains, expected {len(instances) * TILE_CHAINS}")

    # SIMULATED NETLISTS
    open(f"{work}/tile.v", "w").write(rename_cells(tile.text) + "\n" + stub(tile))
    simulated = rename_cells(top.text)
    for chain, entry in enumerate(chains):
        for inst in entry["latches"]:
            simulated = replace_cell(simulated, inst, f"dbf_scan_lockup #(.CHAIN({chain}))")
    if fault:
        order = chains[TOP_FAULT_CHAIN]["spine"]
        if len(order) < 2:
            raise TraceError(f"fault: chain {TOP_FAULT_CHAIN} has no two spine flops")
        target = order[len(order) // 2]
        bypassed = order[len(order) // 2 - 1]
        net = top.instances[bypassed][1]["SI"]
        simulated = move_scan_input(simulated, target, net)
        print(f"fault: SI of {target} moved to {net}, so chain {TOP_FAULT_CHAIN} skips {bypassed}")

    for run, members in TOP_RUNS.items():
        used = {inst for chain in members for inst, _ in chains[chain]["segments"]}
        text = simulated
        for inst in instances:
            if inst not in used:
                text = replace_cell(text, inst, f"{tile.name}_stub")
        open(f"{work}/top_{run}.v", "w").write(text)

    with open(f"{work}/chains.txt", "w") as chains_file:
        for run, members in TOP_RUNS.items():
            for chain in members:
                entry = chains[chain]
                chains_file.write(f"{chain} {entry['flops']} {entry['invert']} {len(entry['latches'])} {run}\n")


if __name__ == "__main__":
    try:
        if sys.argv[1] == "tile":
            tile_command(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5] == "1")
        elif sys.argv[1] == "top":
            top_command(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5] == "1")
        else:
            sys.exit(f"unknown command {sys.argv[1]}")
    except TraceError as error:
        sys.exit(str(error))
