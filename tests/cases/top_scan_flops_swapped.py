#!/usr/bin/env python3
import re
import sys

netlist, trace, target = sys.argv[1:4]
chain_name = "scan_in[8]"
place = 100

flops = []
current = None
with open(trace) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "chain":
            current = fields[1]
        elif fields and fields[0] == "flop" and current == chain_name:
            flops.append(fields[2])
if len(flops) < place + 3:
    sys.exit(f"{trace} has no chain {chain_name} of {place + 3} flops")
before, first, second, after = flops[place - 1:place + 3]

with open(netlist) as handle:
    text = handle.read()


def block(name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name)
    match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"instance {name} not found in {netlist}")
    return match


def scan_input(name):
    return re.search(r"\.SI\(([^)]*)\)", block(name).group(0)).group(1)


# The chain ran before, first, second, after. It now runs before, second, first, after, so its length and polarity stay
# the same and only the order of the two top flops changes.
into_first = scan_input(first)
into_second = scan_input(second)
into_after = scan_input(after)
for name, net in ((first, into_after), (second, into_first), (after, into_second)):
    match = block(name)
    rewired = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({net})", match.group(0))
    text = text[:match.start()] + rewired + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"chain 8: {second} now comes before {first}")
