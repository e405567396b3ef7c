import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import chain_report

parser = argparse.ArgumentParser(description="Moves a synchronizer's first stage to the end of a scan chain in a "
                                             "copy of a flat netlist.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--flop", required=True, help="the synchronizer's first stage")
parser.add_argument("--cells", nargs="+", default=[])
arguments = parser.parse_args()

libraries = [chain_report.read_verilog(path, False) for path in arguments.cells]
netlist = chain_report.read_verilog(arguments.netlist, True)
design = chain_report.Design(netlist[arguments.top], libraries + [netlist])
scan_in = f"scan_in[{arguments.chain}]"
scan_out = f"scan_out[{arguments.chain}]"
chain = chain_report.trace_chain(design, scan_in, scan_out)
if chain["errors"] or not chain["flops"]:
    sys.exit(f"chain {arguments.chain} does not trace cleanly before the edit")
if arguments.flop not in design.cells:
    sys.exit(f"no instance {arguments.flop}")


# Netlist text for a name: escaped where it is not a plain identifier, with a bus index kept outside.
def escaped(name):
    bit = re.match(r"(.*)(\[\d+\])$", name)
    base, index = (bit.group(1), bit.group(2)) if bit else (name, "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", base):
        return base + index
    return "\\" + base + " " + index


def reconnect(text, instance, pin, net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", instance):
        name = re.escape(instance) + r"\b"
    else:
        name = re.escape("\\" + instance + " ")
    statement = re.search(r"\n\s*[A-Za-z0-9_]+\s+" + name + r"\s*\(.*?\);", text, re.S)
    if statement is None:
        sys.exit(f"no instance {instance}")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    # The net name may start with an escape, so it is inserted as plain text, not as a template.
    replacement = f".{pin}({escaped(net)})"
    edited, count = connection.subn(lambda match: replacement, statement.group(0), count=1)
    if count != 1:
        sys.exit(f"instance {instance} has no pin {pin}")
    return text[:statement.start()] + edited + text[statement.end():]


# The flop leaves its own chain, which closes over the gap, and goes between the chain's last flop and
# scan_out.
old_input = design.net(arguments.flop, "SI")
old_output = design.net(arguments.flop, "QN")
successor = [item for item in chain_report.next_stage(design, old_output, None) if item[0] in ("flop", "lockup", "out")]
if len(successor) != 1 or successor[0][0] == "out":
    sys.exit(f"{arguments.flop} has no single successor in a chain")
_, successor_name, _, successor_repeaters = successor[0]
last_output = design.net(chain["flops"][-1], "QN")
ending = chain_report.next_stage(design, last_output, scan_out)
if len(ending) != 1 or ending[0][0] != "out":
    sys.exit(f"chain {arguments.chain} has no single path to {scan_out}")
_, _, _, ending_repeaters = ending[0]
if not ending_repeaters:
    sys.exit(f"chain {arguments.chain} reaches {scan_out} without a repeater to reconnect")

text = open(arguments.netlist).read()
if successor_repeaters:
    text = reconnect(text, successor_repeaters[0], "A", old_input)
else:
    text = reconnect(text, successor_name, "SI" if successor[0][0] == "flop" else "D", old_input)
text = reconnect(text, arguments.flop, "SI", last_output)
text = reconnect(text, ending_repeaters[0], "A", old_output)
open(arguments.copy, "w").write(text)
print(f"{arguments.flop} moved to the end of chain {arguments.chain}")
