#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
FLOPS = ("SDF", "DFF")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--port", required=True, help="output port whose flop loses its reset")
parser.add_argument("--reset", required=True, help="instance name of the reset synchronizer, e.g. u_rst_core_core")
args = parser.parse_args()

text = open(args.netlist).read()
instances = {}
drivers = {}
loads = collections.defaultdict(list)
for found in re.finditer(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", text, re.S | re.M):
    master, name, body = found.groups()
    if master in ("input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins, found.start(3), found.end(3))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def back_through_buffers(net):
    """Follows a net back through buffers and inverters; returns the source and the inversion count."""
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master = instances[name][0]
        if master.startswith("BUF"):
            net = instances[name][1]["A"]
        elif master.startswith("INV"):
            net = instances[name][1]["A"]
            inversions += 1
        else:
            return name, pin, inversions
    return None, net, inversions


# FLOP BEHIND THE PORT
name, pin, _ = back_through_buffers(args.port)
if name is None or not instances[name][0].startswith(FLOPS):
    sys.exit(f"FAIL no flop drives {args.port} through buffers (found {name})")
flop = name
print(f"flop behind {args.port}: {instances[flop][0]} {flop}")

# RESET PIN IN THE D CONE
# The gate must drive the flop's D alone, through single-load nets, so that only this flop loses
# its reset. The synchronizer's QN is 0 once the reset is released, so the pin is tied to the
# parity of the inverters between them.
reset_flop = re.compile(r"\\?" + re.escape(args.reset) + r"\.rst_out_n\b")
start = instances[flop][1]["D"]
queue = collections.deque([(start, 0, True)])
seen = set()
candidates = []
while queue:
    net, depth, exclusive = queue.popleft()
    if net in seen or net not in drivers or depth > 8:
        continue
    seen.add(net)
    gate = drivers[net][0]
    master, pins, _, _ = instances[gate]
    if master.startswith(FLOPS):
        continue
    exclusive = exclusive and len(loads[net]) == 1
    for pin_name, input_net in pins.items():
        if pin_name in OUTPUT_PINS:
            continue
        source, source_pin, inversions = back_through_buffers(input_net)
        if source and reset_flop.match(source) and source_pin == "QN":
            candidates.append((gate, pin_name, input_net, inversions % 2, exclusive))
        else:
            queue.append((input_net, depth + 1, exclusive))

if not candidates:
    sys.exit(f"FAIL no pin of the D cone of {flop} is driven by {args.reset}")
exact = [candidate for candidate in candidates if candidate[4]]
if not exact:
    sys.exit(f"FAIL every pin of {args.reset} in the D cone of {flop} also reaches other flops, so no edit is exact")
gate, pin_name, net, value, _ = exact[0]

# EDIT
master, pins, body_start, body_end = instances[gate]
body = text[body_start:body_end]
edited = re.sub(rf"\.{pin_name}\({re.escape(net)}\)", f".{pin_name}(1'b{value})", body, count=1)
if edited == body:
    sys.exit(f"FAIL pin {pin_name} of {gate} not found in its connections")
with open(args.out, "w") as handle:
    handle.write(text[:body_start] + edited + text[body_end:])
print(f"tied {master} {gate}.{pin_name} (was {net}, from {args.reset}) to 1'b{value}")
