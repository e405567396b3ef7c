import json
import sys

# With --synthesis, prints the design file's entries that synthesis reads, so that a change to the bench list
# or the documents does not redo the layout.
SYNTHESIS_KEYS = ("top", "files", "inc", "clocks", "reset", "more_resets", "macros", "platform")

if sys.argv[1] == "--synthesis":
    design = json.load(open(sys.argv[2]))
    print(json.dumps({key: design[key] for key in SYNTHESIS_KEYS if key in design}, sort_keys=True))
else:
    design = json.load(open(sys.argv[1]))
    for name in design["files"]:
        print(name)
