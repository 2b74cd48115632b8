#!/usr/bin/env python3
import re
import sys

netlist, chains, target = sys.argv[1:4]
place = 100

with open(chains) as handle:
    lines = handle.read().splitlines()
flops = [line.split(" ", 1)[1] for line in lines[1:place + 4]]
if not lines[0].startswith("chain scan_in[0]") or len(flops) < place + 3:
    sys.exit(f"{chains} does not start with a chain of {place + 3} flops")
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
# the same and only the order of the two flops changes.
into_first = scan_input(first)
into_second = scan_input(second)
into_after = scan_input(after)
for name, net in ((first, into_after), (second, into_first), (after, into_second)):
    match = block(name)
    rewired = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(0))
    text = text[:match.start()] + rewired + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"chain 0: {second} now comes before {first}")
