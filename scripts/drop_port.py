"""Writes a copy of a flat netlist in which the named output bus of the top module is an inner wire."""
import re
import sys

netlist, top, port = sys.argv[1:4]
text = open(netlist).read()
start = text.index("module " + top)
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = module[:header_end]
body = module[header_end:]
header = re.sub(r"\s*\\?" + re.escape(port) + r"\s*,", "", header, count=1)
header = re.sub(r",\s*\\?" + re.escape(port) + r"\s*(?=\))", "", header, count=1)
header = re.sub(r",\s*\\?" + re.escape(port) + r"\s*$", "", header, count=1)
body = re.sub(r"output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
sys.stdout.write(text[:start] + header + body + text[end:])
