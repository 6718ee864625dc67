#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# PORT TABLE
# Every port of the level must match exactly one row, so that a new port cannot pass unchecked.
# {p} is a partition number at the top (empty at the partition), {g} a write or read group.
INPUTS = [
    # name, kind, value, reason
    ("clk_core", "clock", 666, ""),
    ("phy{p}_tsv_clk", "clock", 1000, ""),
    ("phy{p}_tsv_clk_w{g}", "clock", 1000, ""),
    ("phy{p}_rstrobe{g}", "clock", 1000, ""),
    ("scan_clk", "clock", 10000, ""),
    ("rst_core_n", "reset", "core", ""),
    ("phy{p}_rst_n", "reset", "phy", ""),
    ("scan_mode", "hold", 0, "functional mode"),
    ("scan_en", "hold", 0, "functional mode"),
    ("scan_in", "unknown", None, "read only while shifting"),
    ("pkt_in_valid", "hold", 0, "idle"),
    ("pkt_in_data", "unknown", None, "taken only with pkt_in_valid"),
    ("pkt_out_ready", "hold", 1, "idle host"),
    ("ctl{p}_wr_valid", "hold", 0, "idle"),
    ("ctl{p}_wr_data", "unknown", None, "taken only with ctl_wr_valid"),
    ("ctl{p}_rd_ready", "hold", 1, "idle controller"),
    ("bc_op", "hold", 0, "no command"),
    ("bc_arg", "unknown", None, "read only with a command on bc_op"),
    ("bc_w_valid", "hold", 0, "idle"),
    ("bc_w_data", "unknown", None, "taken only with bc_w_valid"),
    ("bc_e_valid", "hold", 0, "idle"),
    ("bc_e_data", "unknown", None, "taken only with bc_e_valid"),
    ("cfg_req_valid", "hold", 0, "idle"),
    ("cfg_req_write", "unknown", None, "part of a request, taken only with cfg_req_valid"),
    ("cfg_req_addr", "unknown", None, "part of a request, taken only with cfg_req_valid"),
    ("cfg_req_wdata", "unknown", None, "part of a request, taken only with cfg_req_valid"),
    ("rec_ready", "hold", 1, "idle eye writer"),
    ("phy{p}_rvalid{g}", "hold", 0, "idle"),
    ("phy{p}_rdata{g}", "unknown", None, "a beat only with phy_rvalid"),
    ("phy{p}_redge{g}", "unknown", None, "a beat only with phy_rvalid"),
    ("phy{p}_rseq{g}", "unknown", None, "a beat only with phy_rvalid"),
    ("phy{p}_rdie{g}", "unknown", None, "a beat only with phy_rvalid"),
]

OUTPUTS = [
    # name, checked, reason
    ("pkt_in_ready", True, "ready"),
    ("pkt_out_valid", True, "valid"),
    ("ctl{p}_wr_ready", True, "ready"),
    ("ctl{p}_rd_valid", True, "valid"),
    ("cfg_rsp_valid", True, "response valid"),
    ("rec_valid", True, "valid"),
    ("seq_ready", True, "handshake"),
    ("seq_abort", True, "abort"),
    ("core_phy_rst_n", True, "reset of the top's stream stages"),
    ("phy{p}_cmd_valid", True, "command valid"),
    ("phy{p}_wvalid{g}", True, "valid"),
    ("phy{p}_wclk{g}", True, "forwarded clock"),
    ("phy{p}_wdata{g}", True, "lanes are 0 from phy_rst_n until a beat"),
    ("pkt_out_data", False, "defined only with pkt_out_valid"),
    ("ctl{p}_rd_data", False, "defined only with ctl_rd_valid"),
    ("cfg_rsp_rdata", False, "defined only with cfg_rsp_valid"),
    ("rec_addr", False, "defined only with rec_valid"),
    ("rec_data", False, "defined only with rec_valid"),
    ("phy{p}_cmd_op", False, "defined only with phy_cmd_valid"),
    ("phy{p}_cmd_lane", False, "defined only with phy_cmd_valid"),
    ("phy{p}_cmd_code", False, "defined only with phy_cmd_valid"),
    ("scan_out", False, "a chain end, defined only in shift mode"),
]

# RESETS AND TIMING
# Each reset is held for 20 clocks of its own domain by default. The minimum is 16 clocks, and
# for rst_core_n also 12 ns, which takes 18 core clocks.
RESET_CLOCKS = 20
SETTLE_CYCLES = 8
IDLE_CYCLES = 600


def pattern_regex(pattern, level):
    partition = "[0-7]" if level == "top" else ""
    text = re.escape(pattern).replace(r"\{p\}", f"(?P<p>{partition})").replace(r"\{g\}", "(?P<g>[01])")
    return re.compile(text + "$")


def read_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL module {module} not found in {netlist}")
    header_end = text.index(";", start.end())
    body = text[header_end:]
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    declared = re.search(r"^module\s+\w+\s*\((.*?)\);", text[start.start():], re.S | re.M)
    header = {name.strip() for name in declared.group(1).split(",")} if declared else set()
    found = {name for _, name, _ in ports}
    if header and header != found:
        sys.exit(f"FAIL port declarations of {module} do not match its header: {sorted(header ^ found)[:5]}")
    if not ports:
        sys.exit(f"FAIL no ports read for {module} from {netlist}")
    return ports


def classify(ports, level):
    rows = {"input": INPUTS, "output": OUTPUTS}
    result = []
    unmatched = []
    for direction, name, width in ports:
        matches = []
        for row in rows.get(direction, []):
            found = pattern_regex(row[0], level).match(name)
            if found:
                matches.append((row, found.groupdict()))
        if len(matches) != 1:
            unmatched.append(f"{direction} {name} ({len(matches)} rows)")
            continue
        row, groups = matches[0]
        result.append((direction, name, width, row, groups))
    if unmatched:
        for line in unmatched:
            print(f"FAIL port not in the table: {line}")
        sys.exit(1)
    return result


def write_cells(platform, out):
    # The kit ships RVT models only. The LVT and SLVT masters behave alike, so each module is
    # repeated under their suffixes, without the primitives that the RVT files already define.
    files = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        sys.exit(f"FAIL expected 5 RVT model files under {platform}/verilog/stdcell, found {len(files)}")
    text = "".join(open(name).read() + "\n" for name in files)
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    with open(out, "w") as handle:
        handle.write(text)
        for suffix in ("L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", modules))


def clock_offset(name, groups):
    partition = int(groups.get("p") or 0)
    group = int(groups.get("g") or 0)
    if name.startswith("clk_core") or name == "scan_clk":
        return 0
    if "rstrobe" in name:
        return 211 + 97 * partition + 389 * group
    return 137 + 61 * partition


def write_bench(level, classified, out):
    module = f"tcal_{level}"
    lines = ["`timescale 1ps/1ps", "", "module xcheck_tb;", ""]
    connections = []
    clocks = []
    resets = []
    checked = []
    excluded = []
    readies = []
    unknown = []

    # SIGNALS
    for direction, name, width, row, groups in classified:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            kind, value = row[1], row[2]
            if kind == "clock":
                lines.append(f"  logic {name} = 1'b0;")
                clocks.append((name, value, clock_offset(name, groups)))
            elif kind == "reset":
                lines.append(f"  logic {name} = 1'b0;")
                resets.append((name, value, groups))
            elif kind == "hold":
                lines.append(f"  logic {vector}{name} = '{value};")
                if value == 1:
                    readies.append(name)
            else:
                lines.append(f"  logic {vector}{name} = 'x;")
                unknown.append((name, row[3]))
        else:
            lines.append(f"  wire {vector}{name};")
            if row[1]:
                checked.append((name, row[2]))
            else:
                excluded.append((name, row[2]))
        connections.append(f".{name}({name})")
    lines.append("")

    # READY INPUTS
    # +ready_low holds every ready input at 0, so that a flop that would unload itself keeps its X.
    lines.append("  initial if ($test$plusargs(\"ready_low\")) begin")
    for name in readies:
        lines.append(f"    {name} = 1'b0;")
    lines.append("  end")
    lines.append("")

    # CLOCKS
    for name, period, offset in clocks:
        lines.append(f"  initial begin #{offset}; forever #{period // 2} {name} = ~{name}; end")
    lines.append("")

    # DUT
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines.append("  );")
    lines.append("")

    # RESETS
    # Each reset is released a quarter period after a rising edge of its own clock. The lengths
    # can be raised by plusargs to change the order of release, never cut below the minimum.
    lines.append("  realtime released = 0;")
    lines.append(f"  int pending = {len(resets)};")
    for name, domain, groups in resets:
        partition = groups.get("p") or ""
        clock = "clk_core" if domain == "core" else f"phy{partition}_tsv_clk"
        quarter = 666 // 4 if domain == "core" else 1000 // 4
        minimum = 18 if domain == "core" else 16
        lines.append("  initial begin")
        lines.append(f"    static int clocks = {RESET_CLOCKS};")
        lines.append(f'    void\'($value$plusargs("{domain}_reset_clocks=%d", clocks));')
        lines.append(f'    if (clocks < {minimum}) $fatal(1, "{name} held for %0d clocks, below its minimum of {minimum}", clocks);')
        lines.append(f"    repeat (clocks) @(posedge {clock});")
        lines.append(f"    #{quarter} {name} = 1'b1;")
        lines.append(f"    if ($realtime > released) released = $realtime;")
        lines.append("    pending--;")
        lines.append("  end")
    lines.append("")

    # CHECK WINDOW
    lines.append("  logic window = 1'b0;")
    lines.append("  logic start = 1'b0;")
    lines.append("  initial #1 start = 1'b1;")
    lines.append("  initial begin")
    lines.append("    wait (pending == 0);")
    lines.append(f"    repeat ({SETTLE_CYCLES}) @(posedge clk_core);")
    lines.append("    window = 1'b1;")
    lines.append("  end")
    lines.append("")

    # MONITORS
    # A change of value is watched, not a sample, so an unknown between clock edges counts too.
    # The start strobe looks once at the values from time 0, which raise no change.
    count = len(checked)
    lines.append(f"  realtime first_bad [{count}];")
    lines.append(f"  realtime last_unknown [{count}];")
    lines.append(f"  realtime known_at [{count}];")
    lines.append(f"  bit ever_unknown [{count}];")
    for index, (name, reason) in enumerate(checked):
        lines.append(f"  always @({name} or window or start)")
        lines.append(f"    if ($isunknown({name})) begin")
        lines.append(f"      ever_unknown[{index}] = 1'b1;")
        lines.append(f"      last_unknown[{index}] = $realtime;")
        lines.append(f"      if (window && first_bad[{index}] == 0) first_bad[{index}] = $realtime;")
        lines.append(f"    end else if (ever_unknown[{index}] && known_at[{index}] < last_unknown[{index}]) begin")
        lines.append(f"      known_at[{index}] = $realtime;")
        lines.append("    end")
    lines.append("")

    # REPORT
    lines.append("  initial begin")
    lines.append("    int failures;")
    lines.append("    int started_unknown;")
    lines.append("    realtime opened;")
    lines.append("    for (int i = 0; i < $size(first_bad); i++) begin first_bad[i] = 0; last_unknown[i] = -1; known_at[i] = -1; end")
    for name, reason in unknown:
        lines.append(f'    $display("X INPUT {name}: {reason}");')
    for name, reason in excluded:
        lines.append(f'    $display("EXCLUDED {name}: {reason}");')
    lines.append("    wait (window);")
    lines.append("    opened = $realtime;")
    lines.append('    $display("resets released by %0.3f ns, check from %0.3f ns", released / 1000.0, opened / 1000.0);')
    lines.append(f"    repeat ({IDLE_CYCLES}) @(posedge clk_core);")
    lines.append("    failures = 0;")
    lines.append("    started_unknown = 0;")
    for index, (name, reason) in enumerate(checked):
        lines.append(f"    if (ever_unknown[{index}]) started_unknown++;")
        lines.append(f"    if (first_bad[{index}] != 0) begin")
        lines.append(f"      if ($isunknown({name}))")
        lines.append(f'        $display("FAIL {name} ({reason}) unknown from %0.3f ns to the end", first_bad[{index}] / 1000.0);')
        lines.append("      else")
        lines.append(f'        $display("FAIL {name} ({reason}) unknown at %0.3f ns, last at %0.3f ns", first_bad[{index}] / 1000.0, last_unknown[{index}] / 1000.0);')
        lines.append("      failures++;")
        lines.append("    end else if (ever_unknown[{0}])".format(index))
        lines.append(f'      $display("PASS {name} ({reason}) unknown until %0.3f ns, %0h at the end", known_at[{index}] / 1000.0, {name});')
        lines.append("    else")
        lines.append(f'      $display("PASS {name} ({reason}) never unknown, %0h at the end", {name});')
    lines.append("    if (started_unknown == 0) begin")
    lines.append('      $display("FAIL no checked output was ever unknown, so the run did not start from X");')
    lines.append("      failures++;")
    lines.append("    end")
    lines.append(f'    $display("checked %0d outputs over {IDLE_CYCLES} core cycles from %0.3f ns to %0.3f ns, {len(excluded)} excluded, %0d failing", {count}, opened / 1000.0, $realtime / 1000.0, failures);')
    lines.append("    if (failures != 0) $error(\"xcheck failed\");")
    lines.append('    else $display("xcheck passed");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return checked, excluded


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["part", "top"], required=True)
parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
parser.add_argument("--out", required=True, help="build folder of the run")
parser.add_argument("netlists", nargs="+", help="the level's netlist first, then what it instantiates")
args = parser.parse_args()

for name in args.netlists:
    if not os.path.isfile(name):
        sys.exit(f"FAIL {name} is missing")
os.makedirs(args.out, exist_ok=True)
ports = read_ports(args.netlists[0], f"tcal_{args.level}")
classified = classify(ports, args.level)
cells = os.path.join(args.out, "asap7_cells.v")
write_cells(args.platform, cells)
bench = os.path.join(args.out, "xcheck_tb.sv")
checked, excluded = write_bench(args.level, classified, bench)
with open(os.path.join(args.out, "files.f"), "w") as handle:
    handle.write("\n".join(os.path.abspath(name) for name in [cells, *args.netlists, bench]) + "\n")
print(f"tcal_{args.level}: {len(ports)} ports, {len(checked)} outputs checked, {len(excluded)} excluded")
