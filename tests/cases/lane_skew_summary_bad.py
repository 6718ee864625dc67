import os
import sys

HEADER = "level,corner,group,lane,late_ps,early_ps,late_judged_ps,early_judged_ps,result,note"
WRITE_LANES = [f"wdata{{g}}[{i}]" for i in range(64)] + ["wvalid{g}"]
READ_LANES = [f"{bus}{{g}}[{i}]" for bus, width in (("rdata", 64), ("redge", 64), ("rseq", 4), ("rdie", 3))
              for i in range(width)] + ["rvalid{g}"]


def rows(corner, over=None):
    lines = [HEADER]
    for p in range(8):
        for direction, names in (("write", WRITE_LANES), ("read", READ_LANES)):
            for g in (0, 1):
                group = f"phy{p}.{direction}{g}"
                for index, name in enumerate(names):
                    lane = f"phy{p}_" + name.format(g=g)
                    judged = (index * 7 % 23 - 11) * 0.9
                    result = "PASS"
                    if lane == over:
                        judged, result = 41.5, "FAIL"
                    lines.append(f"top,{corner},{group},{lane},{judged + 100:.2f},{judged + 60:.2f},"
                                 f"{judged:.2f},{judged - 1:.2f},{result},")
    return lines


folder = sys.argv[1]

# INPUT FAULTS
# A cut row at line 3 of SS, partition 3's read group 1 left out of SS, one lane of
# partition 5's write group 0 left out of FF, and a row of FF from a run without the top's wires.
os.makedirs(folder, exist_ok=True)
slow = rows("slow")
slow.insert(2, "top,slow,phy0.write0")
slow = [line for line in slow if ",phy3.read1," not in line]
fast = [line for line in rows("fast") if ",phy5_wdata0[17]," not in line]
fast[9] += "top parasitics not read"
for corner, lines in (("slow", slow), ("fast", fast)):
    with open(os.path.join(folder, f"lane_skew_top_{corner}.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

# LANE OUT OF BUDGET
budget = os.path.join(folder, "budget")
os.makedirs(budget, exist_ok=True)
for corner, over in (("slow", None), ("fast", "phy6_rdata0[9]")):
    with open(os.path.join(budget, f"lane_skew_top_{corner}.csv"), "w") as handle:
        handle.write("\n".join(rows(corner, over)) + "\n")
