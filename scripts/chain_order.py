import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_report import (BALANCE_PERCENT, FLOP, SCAN_FLOP, Design, check_pass_through, check_scan_enable,  # noqa: E402
                          next_stage, read_verilog)


# CHAIN WALK
# Each element keeps the parity of the inversions between scan_in and its own input, since every scan flop
# shifts through its inverting QN output.
def walk_chain(design, index, scan_in, scan_out):
    chain = {"index": index, "in": scan_in, "out": scan_out, "elements": [], "errors": [], "out_parity": 0}
    net = scan_in
    parity = 0
    previous_clock = None
    lockup_clock = None
    flops = 0
    for _ in range(1000000):
        found = next_stage(design, net, scan_out)
        if not found:
            chain["errors"].append(f"broken after {flops} flops: nothing reached from net {net}")
            return chain
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            chain["errors"].append(f"branches after {flops} flops into {names}")
            return chain
        kind, name, inversions, _ = found[0]
        parity = (parity + inversions) % 2
        if kind == "out":
            chain["out_parity"] = parity
            return chain
        clock = design.clock_of(name)
        if kind == "lockup":
            lockup_clock = clock
            chain["elements"].append(("lockup", name, design.cell(name), clock, parity))
            net = design.net(name, "Q")
            continue
        if previous_clock is not None and clock != previous_clock and lockup_clock != previous_clock:
            chain["errors"].append(f"crossing from {previous_clock} to {clock} at {name} without a lockup latch")
        previous_clock = clock
        lockup_clock = None
        flops += 1
        chain["elements"].append(("flop", name, design.cell(name), clock, parity))
        parity = (parity + 1) % 2
        net = design.net(name, "QN")
        if net is None:
            chain["errors"].append(f"{name} has no QN net")
            return chain
    chain["errors"].append("does not end")
    return chain


def flop_count(chain):
    return sum(1 for element in chain["elements"] if element[0] == "flop")


def trace_level(netlist_path, top, count, libraries):
    netlist = read_verilog(netlist_path, True)
    if top not in netlist:
        sys.exit(f"no module {top} in {netlist_path}")
    design = Design(netlist[top], libraries + [netlist])
    chains = [walk_chain(design, index, f"scan_in[{index}]", f"scan_out[{index}]") for index in range(count)]
    errors = [f"chain {chain['index']}: {error}" for chain in chains for error in chain["errors"]]
    traced = {element[1] for chain in chains for element in chain["elements"] if element[0] == "flop"}
    scan_flops = [name for name, (cell, _) in design.cells.items() if SCAN_FLOP.match(cell)]
    left_out = [name for name in scan_flops if name not in traced]
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    enable_faults = check_scan_enable(design, scan_flops, "scan_en")
    if enable_faults:
        errors.append(f"{len(enable_faults)} scan flops whose SE is not scan_en, first {enable_faults[0]}")
    unscanned = [name for name, (cell, _) in design.cells.items() if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    return design, chains, errors, unscanned


# ORDER FILE
def write_order(path, chains):
    with open(path, "w") as output:
        output.write("chain position kind name cell clock inversion\n")
        for chain in chains:
            prefix = chain.get("prefix", "")
            output.write(f"{chain['number']} 0 scan_in {chain['in']} - - 0\n")
            position = 0
            for kind, name, cell, clock, parity in chain["elements"]:
                if kind == "flop":
                    position += 1
                    output.write(f"{chain['number']} {position} flop {prefix}{name} {cell} {clock} {parity}\n")
                else:
                    output.write(f"{chain['number']} {position} lockup {prefix}{name} {cell} {clock} {parity}\n")
            output.write(f"{chain['number']} {position + 1} scan_out {chain['out']} - - {chain['out_parity']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", default=[], help="Verilog models that give the cells' pin directions")
    parser.add_argument("--partition-netlist", help="netlist of the hardened partition, for the chains that pass into it")
    parser.add_argument("--partition-module", default="join_partition")
    parser.add_argument("--partition-chains", type=int, default=16)
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("INSTANCE", "FIRST_PORT", "COUNT"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    libraries = [read_verilog(path, False) for path in arguments.cells]
    design, chains, errors, unscanned = trace_level(arguments.netlist, arguments.top, arguments.chains, libraries)
    for chain in chains:
        chain["number"] = chain["index"]

    # Chains through the partitions are traced once in the partition and repeated for every copy.
    if arguments.partition:
        if not arguments.partition_netlist:
            sys.exit("--partition needs --partition-netlist")
        _, inner, inner_errors, _ = trace_level(arguments.partition_netlist, arguments.partition_module,
                                                arguments.partition_chains, libraries)
        errors.extend(f"{arguments.partition_module} {error}" for error in inner_errors)
        for instance, first_port, count in arguments.partition:
            first_port = int(first_port)
            errors.extend(check_pass_through(design, instance, first_port, int(count)))
            for local in inner[:int(count)]:
                chain = dict(local)
                chain["number"] = first_port + local["index"]
                chain["in"] = f"scan_in[{first_port + local['index']}]"
                chain["out"] = f"scan_out[{first_port + local['index']}]"
                chain["prefix"] = f"{instance}/"
                chain["local"] = f"{instance} chain {local['index']}"
                chains.append(chain)

    # Balance holds within each level's own chains.
    groups = {}
    for chain in chains:
        groups.setdefault(chain.get("prefix", "") != "", []).append(flop_count(chain))
    for inside, lengths in groups.items():
        mean = sum(lengths) / len(lengths)
        worst = max(abs(length - mean) / mean * 100.0 for length in lengths) if mean else 100.0
        if worst > BALANCE_PERCENT:
            scope = arguments.partition_module if inside else arguments.top
            errors.append(f"chain balance in {scope}: worst {worst:.2f}% from the mean, limit {BALANCE_PERCENT}%")

    print(f"CHAIN ORDER {arguments.top}: {len(chains)} chains, {sum(flop_count(chain) for chain in chains)} flops, "
          f"{len(unscanned)} flops of {arguments.top} left out of scan")
    for chain in chains:
        clocks = []
        for element in chain["elements"]:
            if element[0] == "flop" and (not clocks or clocks[-1] != element[3]):
                clocks.append(element[3])
        where = chain.get("local", arguments.top)
        places = []
        flops = 0
        for element in chain["elements"]:
            if element[0] == "flop":
                flops += 1
            else:
                places.append(f"{element[1]} after flop {flops}")
        print(f"CHAIN {chain['number']:>2} {chain['in']:>12} {chain['out']:>13} {flop_count(chain):>5} flops  "
              f"{' -> '.join(clocks) or '-':<12} inversion {chain['out_parity']}  {where}; "
              f"lockup: {', '.join(places) if places else 'none'}")
    for error in errors:
        print(f"CHAIN ORDER ERROR {error}")
    if errors:
        print("CHAIN ORDER FAIL")
        return 1
    write_order(arguments.output, chains)
    print("CHAIN ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
