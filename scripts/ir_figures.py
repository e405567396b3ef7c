"""States the static IR drop of both rails at both levels, at the sustained workload's power and at 1.25
times it, from the reports of the last whole sign-off run of each level.

Sign-off measures the drop at the power of the sustained join workload (two tuples a cycle, run on the final
netlist). Static drop is linear in current, so the drop at 1.25 times that power is 1.25 times the measured
one. The requirements allow 3% per rail at 1.25 times; the plan gives the partition 1.0% of it and the top
2.0%. The top's run reads each partition as one block fed at its supply pins, so the two drops add: each
level is held against its share, and their sum against the 3%. At 1x each level is held against its limit. Any missing report,
figure or rail, or a workload below its rate (two tuples a cycle into the engine,
half a tuple a cycle into each partition), fails.

Usage: python3 scripts/ir_figures.py LEVEL=REPORT.json[,LIMITS.toml] ...
"""
import json
import re
import sys
import tomllib

SHARE_AT_125 = {"join_partition": 1.0, "join_engine": 2.0}
WHOLE_AT_125 = 3.0
# The workload's rate at each level: two tuples a cycle into the engine, half a tuple a cycle into each of
# its four partitions.
RATE = {"join_engine": ("bench_tuples_per_cycle", 2.0), "join_partition": ("bench_part_tuples_per_cycle", 0.5)}
SCALE = 1.25
RAILS = ("VDD", "VSS")

failed = False
scaled_drops = {}
print("%-16s %-5s %9s %9s %7s %9s %7s %s" % ("level", "rail", "power mW", "drop 1x", "limit", "drop 1.25x", "bar", "verdict"))
for argument in sys.argv[1:]:
    level, files = argument.split("=", 1)
    report_path, limits_path = files.split(",")
    try:
        report = json.load(open(report_path))
        limit = tomllib.load(open(limits_path, "rb"))["limits"]["ir_drop_pct"]
        figures = report["figures"]
        power = figures["power_mw"]
        rate_figure, rate_needed = RATE[level]
        rate = figures[rate_figure]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        print("%-16s FAIL: report or figure missing (%s)" % (level, error))
        failed = True
        continue
    if rate < rate_needed:
        print("%-16s FAIL: the workload ran at %.3f tuples a cycle, below %.1f" % (level, rate, rate_needed))
        failed = True
    for rail in RAILS:
        item = items.get("drop/" + rail)
        match = re.match(r"\s*([0-9.]+) %", item["text"]) if item else None
        if not match:
            print("%-16s %-5s FAIL: no drop figure for the rail" % (level, rail))
            failed = True
            continue
        drop = float(match.group(1))
        scaled = drop * SCALE
        scaled_drops[(level, rail)] = scaled
        bar = SHARE_AT_125[level]
        ok = drop <= limit and scaled <= bar
        failed |= not ok
        print("%-16s %-5s %9.1f %8.3f%% %6.1f%% %9.3f%% %6.1f%% %s" % (level, rail, power, drop, limit, scaled, bar, "pass" if ok else "FAIL"))
levels = sorted({level for level, _ in scaled_drops})
if len(levels) > 1:
    for rail in RAILS:
        if not all((level, rail) in scaled_drops for level in levels):
            continue
        whole = sum(scaled_drops[(level, rail)] for level in levels)
        ok = whole <= WHOLE_AT_125
        failed |= not ok
        print("%-16s %-5s %9s %9s %7s %9.3f%% %6.1f%% %s" % ("both levels", rail, "", "", "", whole, WHOLE_AT_125, "pass" if ok else "FAIL"))
print("IR FIGURES %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
