import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: tie_pin.py NETLIST COPY INSTANCE PIN 0|1")
netlist, copy, instance, pin, value = sys.argv[1:6]

text = open(netlist).read()

# The instance name stands escaped or plain, followed by its connection list.
name = re.escape("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else re.escape(instance) + r"\b"
statement = re.search(r"\n\s*[A-Za-z0-9_]+\s+" + name + r"\s*\(.*?\);", text, re.S)
if statement is None:
    sys.exit(f"no instance {instance} in {netlist}")
connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
found = connection.search(statement.group(0))
if found is None:
    sys.exit(f"instance {instance} has no pin {pin}")

tied = connection.sub(f".{pin}(1'b{value})", statement.group(0), count=1)
open(copy, "w").write(text[:statement.start()] + tied + text[statement.end():])
print(f"{instance}/{pin}: {found.group(1).strip()} replaced by 1'b{value}")
