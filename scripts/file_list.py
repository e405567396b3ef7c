import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
