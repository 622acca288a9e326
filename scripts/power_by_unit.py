"""Sign-off's per-instance power grouped by unit and cell kind, and the register banks clocked in every
cycle with the rate at which their outputs change on the workload."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("activity", help="activity/activity.tcl of the same run")
parser.add_argument("--clock-hz", type=float, default=115e6)
parser.add_argument("--banks", type=int, default=30, help="free-running banks to list")
arguments = parser.parse_args()

# ACTIVITY
rates = {}
for line in open(arguments.activity):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        rates[name] = float(match.group(2))
edges_per_second = 2 * arguments.clock_hz

# INSTANCES
kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
total = 0.0
rows = open(arguments.instances).read().splitlines()
if rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    raise SystemExit(f"unexpected header in {arguments.instances}: {rows[0]}")
for row in rows[1:]:
    name, cell, internal, switching, leakage, power = row.split("\t")
    internal, switching, leakage, power = map(float, (internal, switching, leakage, power))
    total += power
    if cell.startswith("RM_IHPSG13"):
        kind = "macro"
    elif re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        kind = "register"
    elif cell.startswith("sg13g2_slgcp"):
        kind = "clock gate"
    elif re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        kind = "fill, tie, antenna"
    else:
        kind = "buffer, inverter, logic"
    entry = kinds[kind]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    if kind != "register":
        continue

    # Registers by unit, split by whether their clock runs in every cycle
    unit = name.split(".")[0] if "." in name else "(top)"
    clock_rate = rates.get(name + ".CLK")
    if clock_rate is None:
        raise SystemExit(f"no clock activity for {name}")
    free = clock_rate >= 0.9 * edges_per_second and "apb" not in unit
    unit_entry = units[unit]
    if free:
        unit_entry[0] += 1
        unit_entry[1] += power
    else:
        unit_entry[2] += 1
        unit_entry[3] += power
    if free:
        bank = re.sub(r"(\[\d+\])*_reg(\[\d+\])*$", "", name)
        changes = rates.get(name + ".Q", 0.0) / edges_per_second * 2
        bank_entry = banks[bank]
        bank_entry[0] += 1
        bank_entry[1] += power
        bank_entry[2] = max(bank_entry[2], changes)
        bank_entry[3] += changes

# REPORT
print(f"total {1e3 * total:.3f} mW")
print("by cell kind: count, internal, switching, leakage (mW)")
for kind, (count, internal, switching, leakage) in sorted(kinds.items()):
    print(f"  {kind:26s} {count:7d} {1e3 * internal:8.3f} {1e3 * switching:8.3f} {1e3 * leakage:8.4f}")
print("registers by unit: clocked in every cycle (count, mW), gated or on apb_clk (count, mW)")
for unit, (free, free_power, gated, gated_power) in sorted(units.items(), key=lambda item: -item[1][1] - item[1][3]):
    print(f"  {unit:26s} {free:5d} {1e3 * free_power:7.3f}   {gated:5d} {1e3 * gated_power:7.3f}")
print("banks clocked in every cycle: flops, mW, output changes per cycle (busiest bit, sum over bits)")
for bank, (count, power, busiest, summed) in sorted(banks.items(), key=lambda item: -item[1][1])[: arguments.banks]:
    print(f"  {bank:44s} {count:4d} {1e3 * power:7.3f} {busiest:8.4f} {summed:8.4f}")
