#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# CONTROL SIGNALS
# Each entry is a name for the report, an expression in the bench and the edge, counted from the first edge that
# samples rst_n low (a) or the last (b), after which the signal must be known. The outputs that reset forces low must
# be known from edge a at the top and a + 1 at the walker. Everything else must be known from edge b + 6, after which
# the top takes its first packet.
WALKER_SIGNALS = [
    ("bcast_out_valid", "bcast_out_valid", "a + 1"),
    ("quad_valid", "quad_valid", "a + 1"),
    ("credit", "credit", "a + 1"),
    ("idle", "idle", "a + 1"),
    ("scan_out", "scan_out", "a + 1"),
]


def top_signals(walkers=16, ports=8, rows=8):
    signals = [
        ("tri_ready", "tri_ready", "a"),
        ("quad_valid", "quad_valid", "a"),
        ("idle", "idle", "a"),
        ("scan_out", "scan_out", "a"),
    ]
    for port in range(ports):
        for lane in range(2):
            low = 144 * port + 72 * lane
            signals.append((f"port {port} lane {lane} mask", f"|quad_data[{low + 31}:{low}]", "b + 6"))
    for walker in range(walkers):
        for pin in ("quad_valid_pin", "quad_ready_pin", "credit_pin", "idle_pin"):
            signals.append((f"walker {walker} {pin}", f"dut.\\walker[{walker}].{pin} ", "b + 6"))
        if walker % rows != rows - 1:
            signals.append((f"walker {walker} bcast_out_valid", f"dut.chain_valid[{walker}]", "b + 6"))
    for vector in ("return_valid", "grant", "spine_credit", "spine_idle", "credit", "walker_idle"):
        signals.append((vector, f"dut.{vector}", "b + 6"))
    return signals


def bench(level, signals):
    if level == "rast_walker":
        ports = """
  logic [3:0]   walker_id;
  logic         bcast_out_valid;
  logic [7:0]   bcast_out_dest;
  logic [342:0] bcast_out_data;
  logic         quad_valid;
  logic [71:0]  quad_data;
  logic         credit;
  logic         idle;
  logic [3:0]   scan_out;

  rast_walker dut (
    .clk(clk), .rst_n(rst_n), .walker_id(walker_id),
    .bcast_in_valid(1'b0), .bcast_in_dest(8'b0), .bcast_in_data(343'b0),
    .bcast_out_valid(bcast_out_valid), .bcast_out_dest(bcast_out_dest), .bcast_out_data(bcast_out_data),
    .quad_valid(quad_valid), .quad_ready(1'b1), .quad_data(quad_data),
    .credit(credit), .idle(idle), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("walker_id=%d", walker_id)) walker_id = 4'd0;
  end
"""
    else:
        ports = """
  logic          tri_ready;
  logic [7:0]    quad_valid;
  logic [1151:0] quad_data;
  logic          idle;
  logic [9:0]    scan_out;

  huacho_rast dut (
    .clk(clk), .rst_n(rst_n),
    .tri_valid(1'b0), .tri_ready(tri_ready), .tri_data(384'b0),
    .quad_valid(quad_valid), .quad_ready(8'hff), .quad_data(quad_data),
    .idle(idle), .scan_en(1'b0), .scan_in(10'b0), .scan_out(scan_out)
  );
"""
    count = len(signals)
    lines = []
    for index, (name, expression, start) in enumerate(signals):
        lines.append(f"    if (edges >= {start} && first_unknown[{index}] < 0 && $isunknown({expression})) "
                     f"first_unknown[{index}] = edges - ({start});")
    checks = "\n".join(lines)
    names = "\n".join(f'    names[{index}] = "{name}";' for index, (name, _, _) in enumerate(signals))
    starts = "\n".join(f'    starts[{index}] = "{start}";' for index, (_, _, start) in enumerate(signals))
    return f"""`timescale 1ns/1ps
module reset_xcheck;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   edges = 0;
  int   a;
  int   b;
  int   reset_cycles;
  int   first_unknown [{count}];
  string names [{count}];
  string starts [{count}];
{ports}
  always #0.5 clk = ~clk;

  always @(posedge clk) edges <= edges + 1;

  // SAMPLE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (a > 0) begin
{checks}
    end
  end

  initial begin
{names}
{starts}
    for (int k = 0; k < {count}; k++) first_unknown[k] = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 1;
    a = 0;
    b = 1 << 30;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    a = edges + 1;
    b = a + reset_cycles - 1;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (70) @(negedge clk);
    for (int k = 0; k < {count}; k++) begin
      if (first_unknown[k] < 0)
        $display("ok   %0s known from edge %0s to b + 70", names[k], starts[k]);
      else
        $display("FAIL %0s is unknown %0d edges after edge %0s", names[k], first_unknown[k], starts[k]);
    end
    $display("checked %0d signals over %0d edges", {count}, edges - a);
    $finish;
  end
endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset"))
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name")
    parser.add_argument("--levels", default="rast_walker,huacho_rast")
    parser.add_argument("--reset-cycles", default="1,16")
    options = parser.parse_args()

    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    replacements = {os.path.basename(path): os.path.abspath(path) for path in options.replace}
    for path in replacements.values():
        if not os.path.isfile(path):
            print(f"FAIL input {path} is missing")
            return 1
    used = set()
    failures = 0
    checked = 0

    def sources(design):
        with open(os.path.join(ROOT, "designs", f"{design}.json")) as handle:
            files = json.load(handle)["files"]
        paths = []
        for name in files:
            base = os.path.basename(name)
            if base in replacements:
                used.add(base)
                paths.append(replacements[base])
            else:
                paths.append(os.path.join(ROOT, name))
        return paths

    # ELABORATION
    # Icarus cannot elaborate the whole-array assignments of the RTL, so Yosys's slang front end elaborates it as
    # synthesis does, and the process-level netlist is simulated with no optimisation. The walker is written once and
    # instantiated by the top, because Icarus takes half an hour over the flat top.
    walker_netlist = os.path.join(options.out, "rast_walker_rtl.v")
    top_netlist = os.path.join(options.out, "huacho_rast_rtl.v")
    steps = {
        "rast_walker": (sources("rast_walker"), "", walker_netlist),
        "huacho_rast": (sources("huacho_rast"), "--blackboxed-module rast_walker", top_netlist),
    }
    unused = set(replacements) - used
    if unused:
        print(f"FAIL replacement {' '.join(sorted(unused))} matches no RTL file")
        return 1
    levels = options.levels.split(",")
    needed = {"rast_walker"} | set(levels)
    for design in ("rast_walker", "huacho_rast"):
        if design not in needed:
            continue
        files, extra, netlist = steps[design]
        script = os.path.join(options.out, f"{design}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_slang {' '.join(files)} --top {design} {extra}\n")
            handle.write(f"hierarchy -top {design}\nproc\nopt_clean\nwrite_verilog -noattr {netlist}\n")
        if os.path.exists(netlist):
            os.remove(netlist)
        code = run(["yosys", "-m", "slang", "-q", "-s", script], os.path.join(options.out, f"{design}_yosys.log"),
                   options.out)
        if code or not os.path.exists(netlist):
            print(f"FAIL {design}: elaboration failed, see {design}_yosys.log")
            return 1

    # SIMULATION
    for design in levels:
        signals = WALKER_SIGNALS if design == "rast_walker" else top_signals()
        bench_file = os.path.join(options.out, f"{design}_bench.sv")
        with open(bench_file, "w") as handle:
            handle.write(bench(design, signals))
        image = os.path.join(options.out, f"{design}.vvp")
        netlists = [walker_netlist] + ([top_netlist] if design == "huacho_rast" else [])
        if os.path.exists(image):
            os.remove(image)
        code = run(["iverilog", "-g2012", "-s", "reset_xcheck", "-o", image, bench_file] + netlists,
                   os.path.join(options.out, f"{design}_iverilog.log"), options.out)
        if code or not os.path.exists(image):
            print(f"FAIL {design}: Icarus could not build the bench, see {design}_iverilog.log")
            return 1
        for cycles in options.reset_cycles.split(","):
            label = f"{design}, reset of {cycles} cycle{'' if cycles == '1' else 's'}"
            log = os.path.join(options.out, f"{design}_reset{cycles}.log")
            code = run(["vvp", "-n", image, f"+reset_cycles={cycles}"], log, options.out)
            with open(log) as handle:
                text = handle.read()
            verdicts = re.findall(r"^(ok  |FAIL) (.*)$", text, re.M)
            summary = re.search(r"^checked (\d+) signals", text, re.M)
            if code or not summary or len(verdicts) != len(signals):
                print(f"FAIL {label}: the simulation did not finish, see {log}")
                failures += 1
                continue
            for verdict, detail in verdicts:
                if verdict == "FAIL":
                    failures += 1
                    print(f"FAIL {label}: {detail}")
            passed = sum(1 for verdict, _ in verdicts if verdict != "FAIL")
            checked += len(verdicts)
            verdict = "ok  " if passed == len(verdicts) else "FAIL"
            print(f"{verdict} {label}: {passed} of {len(verdicts)} control signals known")

    print(f"reset check: {checked} signal runs, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
