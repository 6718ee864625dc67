import argparse
import bisect
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


# LIBERTY READER
# Groups become (kind, arguments, attributes, children); only what the arcs need is kept.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(words):
    root = ("file", [], {}, [])
    stack = [root]
    position = 0
    count = len(words)
    while position < count:
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                fail(f"unbalanced brace at token {position}")
            stack.pop()
            position += 1
            continue
        if word in ";,":
            position += 1
            continue
        if position + 1 < count and words[position + 1] == ":":
            value = words[position + 2] if position + 2 < count else ""
            stack[-1][2][word] = value.strip('"')
            position += 3
            continue
        if position + 1 < count and words[position + 1] == "(":
            end = words.index(")", position + 2)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < count and words[position] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(word, arguments)
            continue
        fail(f"cannot parse '{word}' at token {position}")
    if len(stack) != 1:
        fail("file ends inside a group")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(arguments):
    try:
        return [float(item) for argument in arguments for item in argument.split(",") if item.strip()]
    except ValueError:
        fail(f"cannot read numbers {arguments}")


# TABLE LOOKUP
# Bilinear between the two nearest index points, and linear beyond the ends, as the timer does.
def bracket(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def lookup(table, templates, slew, load, where):
    template = templates.get(table[1][0] if table[1] else "")
    if template is None:
        fail(f"{where}: table template {table[1]} is not defined")
    axes = {}
    for number in ("1", "2"):
        variable = template.get("variable_" + number)
        index = table[2].get("index_" + number, template.get("index_" + number))
        if variable is not None:
            axes[variable] = numbers(index)
    values = [numbers([row]) for row in table[2].get("values", [])]
    if set(axes) != {"input_net_transition", "total_output_net_capacitance"} or not values:
        fail(f"{where}: table is not indexed by input transition and load")
    first = axes[template["variable_1"]]
    second = axes[template["variable_2"]]
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        fail(f"{where}: table size does not match its index")
    x = slew if template["variable_1"] == "input_net_transition" else load
    y = load if template["variable_1"] == "input_net_transition" else slew
    i0, i1, tx = bracket(first, x)
    j0, j1, ty = bracket(second, y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * ty
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * ty
    return low + (high - low) * tx


# ARCS FROM THE LAUNCH CLOCK
# The view holds a late and an early arc for each pin; the early ones carry an sdf_cond.
def arcs(pin, templates, slew, load, clock_port):
    found = {}
    name = pin[1][0]
    for timing in children(pin, "timing"):
        if timing[2].get("related_pin") != clock_port:
            continue
        kind = "early" if "sdf_cond" in timing[2] else "late"
        if kind in found:
            fail(f"{name}: two {kind} arcs from {clock_port}")
        delays = {}
        for edge in ("rise", "fall"):
            tables = children(timing, "cell_" + edge)
            if len(tables) != 1:
                fail(f"{name}: {kind} arc from {clock_port} has no cell_{edge} table")
            delays[edge] = lookup(tables[0], templates, slew, load, f"{name} {kind} cell_{edge}")
        found[kind] = (delays, timing[2].get("timing_type", ""))
    for kind in ("late", "early"):
        if kind not in found:
            fail(f"{name}: no {kind} arc from {clock_port}")
    return found


parser = argparse.ArgumentParser(description="Write windows at the top, foretold from the partition's Liberty view")
parser.add_argument("liberty")
parser.add_argument("--corner", required=True)
parser.add_argument("--slew", type=float, required=True, help="transition at the launch clock pins, ps")
parser.add_argument("--load", type=float, required=True, help="load on each write pin, fF")
parser.add_argument("--groups", type=int, default=2)
parser.add_argument("--lanes", type=int, default=64)
parser.add_argument("--window", type=float, default=30.0)
parser.add_argument("--uncertainty", type=float, default=1.0)
parser.add_argument("--derate", type=float, default=0.05)
parser.add_argument("--port-allowance", type=float, default=1.0,
                    help="derate of the top's port buffers on the two arcs, ps")
parser.add_argument("--worst", type=int, default=3)
arguments = parser.parse_args()

try:
    opener = gzip.open if arguments.liberty.endswith(".gz") else open
    with opener(arguments.liberty, "rt") as handle:
        text = handle.read()
except OSError as error:
    fail(f"{arguments.liberty}: {error.strerror}")

tree = parse(tokens(text))
libraries = children(tree, "library")
if len(libraries) != 1:
    fail(f"{arguments.liberty}: {len(libraries)} library groups")
library = libraries[0]
if library[2].get("time_unit") != "1ps" or "1,fF" not in ",".join(library[2].get("capacitive_load_unit", [])):
    fail(f"{arguments.liberty}: units are not ps and fF")
templates = {group[1][0]: group[2] for group in children(library, "lu_table_template")}
cells = children(library, "cell")
if len(cells) != 1:
    fail(f"{arguments.liberty}: {len(cells)} cells")

pins = {}
for group in children(cells[0], "pin"):
    pins[group[1][0]] = group
for bus in children(cells[0], "bus"):
    for group in children(bus, "pin"):
        pins[group[1][0]] = group

late, early = 1.0 + arguments.derate, 1.0 - arguments.derate
budget = arguments.window - arguments.uncertainty - arguments.port_allowance
rows = []
for group in range(arguments.groups):
    clock_name = f"phy_wclk{group}"
    clock_port = f"phy_tsv_clk_w{group}"
    if clock_name not in pins:
        fail(f"{clock_name} is not in the view")
    clock = arcs(pins[clock_name], templates, arguments.slew, arguments.load, clock_port)
    clock_late = clock["late"][0]["rise"]
    clock_early = clock["early"][0]["rise"]
    lanes = [f"phy_wdata{group}[{bit}]" for bit in range(arguments.lanes)] + [f"phy_wvalid{group}"]
    for lane in lanes:
        if lane not in pins:
            fail(f"{lane} is not in the view")
        data = arcs(pins[lane], templates, arguments.slew, arguments.load, clock_port)
        data_late = max(data["late"][0].values())
        data_early = min(data["early"][0].values())
        setup = budget + early * clock_early - late * data_late
        hold = budget + early * data_early - late * clock_late
        window = budget - arguments.derate * (data_late + clock_early)
        rows.append((group, lane, data_late, data_early, clock_late, clock_early, setup, hold, window))

# REPORT
print(f"Write windows at the top from {arguments.liberty}")
print(f"corner {arguments.corner}, {arguments.slew:.1f} ps at the launch clock pins, {arguments.load:.2f} fF a pin, "
      f"{100 * arguments.derate:.0f}% on each whole arc, {arguments.port_allowance:.1f} ps for the top's port buffers")
print(f"{'group':<6} {'lanes':>5} {'D_min':>7} {'D_max':>7} {'C_early':>8} {'C_late':>7} "
      f"{'setup':>7} {'hold':>7} {'window':>7}")
failed = False
for group in range(arguments.groups):
    mine = [row for row in rows if row[0] == group]
    setup = min(row[6] for row in mine)
    hold = min(row[7] for row in mine)
    window = min(row[8] for row in mine)
    failed = failed or setup < 0 or hold < 0
    print(f"write{group:<1} {len(mine):>5} {min(row[3] for row in mine):>7.1f} {max(row[2] for row in mine):>7.1f} "
          f"{mine[0][5]:>8.1f} {mine[0][4]:>7.1f} {setup:>7.1f} {hold:>7.1f} {window:>7.1f}")

print("")
print("worst lanes (D late and early, C early and late, raw; D-C; foretold top slack)")
print(f"{'lane':<16} {'D_late':>7} {'D_early':>8} {'C_early':>8} {'C_late':>7} {'D-C':>12} {'setup':>7} {'hold':>7}")
worst = sorted(rows, key=lambda row: min(row[6], row[7]))[:arguments.worst]
for row in worst:
    spread = f"{row[2] - row[5]:+.1f}/{row[3] - row[4]:+.1f}"
    print(f"{row[1]:<16} {row[2]:>7.1f} {row[3]:>8.1f} {row[5]:>8.1f} {row[4]:>7.1f} {spread:>12} {row[6]:>7.1f} {row[7]:>7.1f}")

setup = min(row[6] for row in rows)
hold = min(row[7] for row in rows)
verdict = "FAIL" if failed else "PASS"
print(f"{verdict} write windows at {arguments.corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps "
      f"over {len(rows)} lanes")
sys.exit(1 if failed else 0)
