import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SEARCH_DEPTH = 256
BALANCE_PERCENT = 5.0


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


# A range that is not a plain number, such as a parameter's, counts as one bit.
def bus_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        inside = tokens[position + 1:end]
        if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
            return int(inside[0]), int(inside[2]), end + 1
        if len(inside) == 1 and inside[0].isdigit():
            return int(inside[0]), int(inside[0]), end + 1
        return 0, 0, end + 1
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_declaration(module, tokens, position, kind):
    position += 1
    while tokens[position] in ("logic", "wire", "reg", "signed", "unsigned"):
        position += 1
    found = bus_range(tokens, position)
    width = None
    if found:
        msb, lsb, position = found
        width = (msb, lsb)
    while True:
        name = plain(tokens[position])
        module.widths[name] = width
        if kind != "wire":
            module.directions[name] = kind
        position += 1
        if tokens[position] == "," and tokens[position + 1] not in ("input", "output", "inout"):
            position += 1
            continue
        return position


# Bits of a connection, most significant first
def read_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size = int(token.split("'")[0])
        return ["const"] * size, position + 1
    if token == ")":
        return [], position
    name = plain(token)
    position += 1
    found = bus_range(tokens, position)
    if found:
        msb, lsb, position = found
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    width = module.widths.get(name)
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    return [name], position


def skip_statement(tokens, position):
    while tokens[position] not in (";", "endmodule"):
        position += 1
    return position + 1 if tokens[position] == ";" else position


def read_verilog(path, keep_instances):
    text = COMMENT.sub(" ", open(path).read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "#":
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1

        # PORT LIST
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in ("input", "output", "inout"):
                    kind = tokens[position]
                    position = read_declaration(module, tokens, position, kind)
                    continue
                if tokens[position] != ",":
                    module.ports.append(plain(tokens[position]))
                position += 1
        position = skip_statement(tokens, position)

        # BODY
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position = read_declaration(module, tokens, position, token)
                position = skip_statement(tokens, position)
                continue
            if token == "assign" and keep_instances:
                left, position = read_expression(module, tokens, position + 1)
                right, position = read_expression(module, tokens, position + 1)
                for index, bit in enumerate(left):
                    module.instances.append(("assign", f"assign_{bit}", {"A": [right[index]], "Y": [bit]}))
                position = skip_statement(tokens, position)
                continue
            if not keep_instances or not re.match(r"[A-Za-z_\\]", token):
                position = skip_statement(tokens, position)
                continue
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = plain(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = plain(tokens[position + 1])
                    bits, position = read_expression(module, tokens, position + 3)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, instance, pins))
            position = skip_statement(tokens, position)
        position += 1
    return modules


# CONNECTIVITY
class Design:
    def __init__(self, top, libraries):
        self.top = top
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.directions = {}
        for library in libraries:
            for name, module in library.items():
                self.directions[name] = module.directions
        for port in top.ports:
            direction = top.directions.get(port)
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", bit))
        for cell, instance, pins in top.instances:
            self.cells[instance] = (cell, pins)
            directions = self.directions.get(cell, {})
            for pin, bits in pins.items():
                direction = directions.get(pin, "output" if cell == "assign" and pin == "Y" else "input")
                for index, bit in enumerate(reversed(bits)):
                    if bit == "const":
                        continue
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (instance, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))

    def port_bits(self, port):
        width = self.top.widths.get(port)
        if not width:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def cell(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        return bits[0] if bits and bits[0] != "const" else None

    def bus_net(self, instance, pin, index):
        bits = self.cells[instance][1].get(pin)
        if bits is None or index >= len(bits) or bits[-1 - index] == "const":
            return None
        return bits[-1 - index]

    # Back through repeaters, and through clock gates if asked
    def source(self, net, through_gates):
        inversions = 0
        for _ in range(SEARCH_DEPTH):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port":
                return ("port", pin), inversions
            cell = self.cell(instance)
            if REPEATER.match(cell) or cell == "assign":
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net(instance, "CLK")
            else:
                return (instance, pin), inversions
            if net is None:
                return None, inversions
        return None, inversions

    def clock_of(self, instance):
        source, _ = self.source(self.net(instance, "CLK"), True)
        if source is None:
            return "unknown"
        if source[0] == "port":
            return source[1]
        return f"{self.cell(source[0])} {source[0]}"


# CHAIN TRACE
# Forward through repeaters to the next chain element
def next_stage(design, net, out_port):
    found = []
    frontier = [(net, 0, [])]
    for _ in range(SEARCH_DEPTH):
        deeper = []
        for candidate, inversions, repeaters in frontier:
            for instance, pin in design.loads.get(candidate, []):
                if instance == "port":
                    if pin == out_port:
                        found.append(("out", pin, inversions, repeaters))
                    continue
                cell = design.cell(instance)
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions, repeaters))
                elif pin == "D" and LOCKUP.match(cell):
                    found.append(("lockup", instance, inversions, repeaters))
                elif pin == "A" and (REPEATER.match(cell) or cell == "assign"):
                    output = design.net(instance, "Y")
                    if output:
                        step = 1 if INVERTER.match(cell) else 0
                        deeper.append((output, inversions + step, repeaters + [instance]))
        frontier = deeper
        if not frontier:
            break
    return found


# A synchronizer's first stage is named so in the RTL, or fed through repeaters by another clock's flop.
def is_first_stage(design, instance, clock):
    if re.search(r"\.meta(\[\d+\])?(\$|$)", instance):
        return True
    source, _ = design.source(design.net(instance, "D"), False)
    if source and source[0] != "port" and FLOP.match(design.cell(source[0])):
        return design.clock_of(source[0]) != clock
    return False


def trace_chain(design, scan_in, scan_out):
    chain = {"in": scan_in, "out": scan_out, "flops": [], "lockups": [], "inverters": 0, "repeaters": 0,
             "clocks": [], "crossings": [], "errors": []}
    net = scan_in
    previous_clock = None
    lockup_clock = None
    for _ in range(1000000):
        found = next_stage(design, net, scan_out)
        if not found:
            chain["errors"].append(f"broken after {len(chain['flops'])} flops: nothing reached from net {net}")
            return chain
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            chain["errors"].append(f"branches after {len(chain['flops'])} flops into {names}")
            return chain
        kind, name, inversions, repeaters = found[0]
        chain["inverters"] += inversions
        chain["repeaters"] += len(repeaters)
        if kind == "out":
            return chain
        if kind == "lockup":
            chain["lockups"].append(name)
            lockup_clock = design.clock_of(name)
            net = design.net(name, "Q")
            continue
        clock = design.clock_of(name)
        if previous_clock is not None and clock != previous_clock:
            chain["crossings"].append((len(chain["flops"]), previous_clock, clock, lockup_clock))
            if lockup_clock != previous_clock:
                chain["errors"].append(f"crossing from {previous_clock} to {clock} at {name} without a lockup "
                                       f"latch on {previous_clock}")
        if not chain["clocks"] or chain["clocks"][-1] != clock:
            chain["clocks"].append(clock)
        lockup_clock = None
        previous_clock = clock
        chain["flops"].append(name)
        net = design.net(name, "QN")
        if net is None:
            chain["errors"].append(f"{name} has no QN net")
            return chain
    chain["errors"].append("does not end")
    return chain


def check_scan_enable(design, flops, enable_port):
    wrong = []
    for instance in flops:
        source, inversions = design.source(design.net(instance, "SE"), False)
        if source != ("port", enable_port) or inversions % 2:
            wrong.append(instance)
    return wrong


# PARTITION PASS-THROUGH
# A partition's scan ports must reach the top's ports through repeaters alone.
def check_pass_through(design, instance_name, first_port, count):
    errors = []
    for index in range(count):
        top_in = f"scan_in[{first_port + index}]"
        pin_net = design.bus_net(instance_name, "scan_in", index)
        source, inversions = design.source(pin_net, False) if pin_net else (None, 0)
        if source != ("port", top_in) or inversions % 2:
            errors.append(f"{instance_name}/scan_in[{index}] is not driven by {top_in}")
        out_net = design.bus_net(instance_name, "scan_out", index)
        found = next_stage(design, out_net, f"scan_out[{first_port + index}]") if out_net else []
        if len(found) != 1 or found[0][0] != "out" or found[0][2] % 2:
            errors.append(f"{instance_name}/scan_out[{index}] does not reach scan_out[{first_port + index}]")
    return errors


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--cells", nargs="+", default=[], help="Verilog models that give the cells' pin directions")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("INSTANCE", "FIRST_PORT", "COUNT"),
                        help="a block whose scan ports must pass straight through to the top's ports")
    parser.add_argument("--hex", help="chain lengths and output parities for the scan shift bench")
    arguments = parser.parse_args()

    libraries = [read_verilog(path, False) for path in arguments.cells]
    netlist = read_verilog(arguments.netlist, True)
    if arguments.top not in netlist:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    design = Design(netlist[arguments.top], libraries + [netlist])

    chains = []
    for chain in range(arguments.chains):
        chains.append(trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]"))

    errors = []
    traced = set()
    for index, chain in enumerate(chains):
        for error in chain["errors"]:
            errors.append(f"chain {index}: {error}")
        traced.update(chain["flops"])
        if chain["flops"] and not chain["errors"]:
            last = chain["flops"][-1]
            if is_first_stage(design, last, design.clock_of(last)):
                errors.append(f"chain {index}: ends on the synchronizer first stage {last}")

    scan_flops = [name for name, (cell, _) in design.cells.items() if SCAN_FLOP.match(cell)]
    other_flops = [name for name, (cell, _) in design.cells.items() if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    left_out = [name for name in scan_flops if name not in traced]
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    enable_faults = check_scan_enable(design, scan_flops, arguments.scan_enable)
    if enable_faults:
        errors.append(f"{len(enable_faults)} scan flops whose SE is not {arguments.scan_enable}, first {enable_faults[0]}")
    for instance, first_port, count in arguments.partition:
        errors.extend(check_pass_through(design, instance, int(first_port), int(count)))

    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    deviations = [abs(length - mean) / mean * 100.0 if mean else 100.0 for length in lengths]
    worst = max(deviations)
    if worst > BALANCE_PERCENT:
        errors.append(f"chain balance: worst {worst:.2f}% from the mean, limit {BALANCE_PERCENT}%")

    print(f"CHAINS {arguments.top}: {len(scan_flops)} scan flops, {len(traced)} traced, "
          f"{len(other_flops)} flops left out of scan")
    print(f"{'chain':>5} {'in':>12} {'out':>13} {'flops':>6} {'from mean':>9} {'inverters':>9} {'parity':>6} "
          f"{'repeaters':>9}  clocks, lockup latches")
    for index, chain in enumerate(chains):
        parity = (lengths[index] + chain["inverters"]) % 2
        offset = (lengths[index] - mean) / mean * 100.0 if mean else 0.0
        clocks = " -> ".join(chain["clocks"])
        lockups = ", ".join(chain["lockups"]) if chain["lockups"] else "none"
        print(f"{index:>5} {chain['in']:>12} {chain['out']:>13} {lengths[index]:>6} {offset:>+8.2f}% "
              f"{chain['inverters']:>9} {parity:>6} {chain['repeaters']:>9}  {clocks}; lockup: {lockups}")
        for position, launch, capture, latch_clock in chain["crossings"]:
            print(f"      crossing after flop {position}: {launch} -> {capture}, lockup latch on {latch_clock}")
    print(f"CHAINS mean {mean:.1f}, min {min(lengths)}, max {max(lengths)}, worst {worst:.2f}% from the mean")
    if other_flops:
        units = {}
        for name in other_flops:
            unit = name.split(".")[0]
            units[unit] = units.get(unit, 0) + 1
        print("CHAINS flops left out of scan: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))

    if arguments.hex:
        with open(arguments.hex, "w") as output:
            for index, chain in enumerate(chains):
                parity = (lengths[index] + chain["inverters"]) % 2
                output.write(f"{lengths[index] * 2 + parity:08x} // chain {index}\n")

    for error in errors:
        print(f"CHAINS ERROR {error}")
    print("CHAINS FAIL" if errors else "CHAINS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
