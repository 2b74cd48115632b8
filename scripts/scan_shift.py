#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build", "flow", "{0}", "results", "asap7", "{0}", "base")
SEED = 7

# CELL MODELS
# The platform ships behavioural models of the RVT cells only. The LVT and SLVT cells have the same function, so the
# simulation copy renames each model once for each threshold voltage. Flops and latches get a 20 ps clock-to-output
# delay in that copy, because the clock buffers have none and a zero-delay chain would race its own clock. Timing
# checks and path delays, all zero, are dropped with each check's delayed signal tied to its pin, which took a
# quarter off the walker's run.
MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
PHYSICAL_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def cell_library(path):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    modules = []
    primitives = {}
    for name in MODEL_FILES:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module .*?^endmodule", text, re.S | re.M)
    if len(modules) < 150 or not primitives:
        raise RuntimeError(f"cell models not found in {folder}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for vt in ("L", "R", "SL"):
            for module in modules:
                module = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module)
                module = re.sub(r"^\t// Timing.*?(?=^endmodule)", "", module, flags=re.S | re.M)
                pins = re.match(r"module \w+ \(([^)]*)\)", module).group(1).replace(" ", "").split(",")
                ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins
                               if re.search(rf"\bdelayed_{pin}\b", module))
                module = module.replace("\t// Function\n", "\t// Function\n" + ties, 1)
                if module.startswith(("module SDF", "module DFF", "module DLL", "module DHL")):
                    module = re.sub(r"^\tbuf \((QN?), ", r"\tbuf #0.02 (\1, ", module, flags=re.M)
                handle.write("`celldefine\n" + module + "\n`endcelldefine\n")
            for cell in PHYSICAL_CELLS:
                handle.write(f"module {cell}_ASAP7_75t_{vt};\nendmodule\n")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"input": fields[1], "output": fields[2], "length": int(fields[3]),
                               "parity": int(fields[4]), "flops": []})
            else:
                chains[-1]["flops"].append((int(fields[0]), fields[1:]))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise RuntimeError(f"chain {chain['input']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def name_clashes(path):
    """Names declared both as a net and as an instance, which no Verilog reader accepts."""
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(", text, re.M))
    return text, sorted(nets & instances)


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def run(command, log, cwd, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode


def openroad(script, log, cwd, **variables):
    env = dict(os.environ)
    env.update(variables)
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], log, cwd, env)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rast_walker", "huacho_rast"], default="rast_walker")
    parser.add_argument("--odb", help="database of the level, default the final one")
    parser.add_argument("--netlist", help="netlist to simulate, default written from --odb")
    parser.add_argument("--walker-odb", help="the walker's database, for the top")
    parser.add_argument("--walker-netlist", help="the walker's netlist, for the top")
    parser.add_argument("--out", default=None)
    options = parser.parse_args()

    level = options.level
    out = os.path.abspath(options.out or os.path.join(ROOT, "build", "checks", "scan", level))
    os.makedirs(out, exist_ok=True)
    odb = os.path.abspath(options.odb or os.path.join(RESULTS.format(level), "6_final.odb"))
    walker_odb = os.path.abspath(options.walker_odb or os.path.join(RESULTS.format("rast_walker"), "6_final.odb"))
    inputs = [odb] + ([walker_odb] if level == "huacho_rast" else [])
    inputs += [os.path.abspath(path) for path in (options.netlist, options.walker_netlist) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL input {path} is missing")
        print("scan shift: not simulated")
        return 1

    # CHAIN ORDER AND NETLISTS
    # The chain order comes from the database. The netlist under test is written from the same database unless
    # another one is given, so a netlist that disagrees with its database shows up as a reordered chain.
    write_netlist = os.path.join(out, "write_netlist.tcl")
    with open(write_netlist, "w") as handle:
        handle.write("read_db $::env(SCAN_ODB)\nwrite_verilog $::env(SCAN_NETLIST)\n")
    walker_chains = ""
    netlists = []
    if level == "huacho_rast":
        walker_chains = os.path.join(out, "rast_walker.chains")
        code = openroad(os.path.join(ROOT, "scripts", "scan_chains.tcl"), os.path.join(out, "walker_chains.log"), out,
                        SCAN_ODB=walker_odb, SCAN_CHAINS=walker_chains)
        if code:
            print(f"FAIL the walker's chains do not trace, see walker_chains.log")
            return 1
        walker_netlist = os.path.abspath(options.walker_netlist or os.path.join(out, "rast_walker.v"))
        if not options.walker_netlist and openroad(write_netlist, os.path.join(out, "walker_netlist.log"), out,
                                                   SCAN_ODB=walker_odb, SCAN_NETLIST=walker_netlist):
            print("FAIL the walker's netlist could not be written")
            return 1
        netlists.append(walker_netlist)
    chain_file = os.path.join(out, f"{level}.chains")
    if os.path.exists(chain_file):
        os.remove(chain_file)
    trace = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                            os.path.join(ROOT, "scripts", "scan_chains.tcl")], cwd=out, capture_output=True,
                           text=True, env=dict(os.environ, SCAN_ODB=odb, SCAN_CHAINS=chain_file,
                                               SCAN_WALKER_CHAINS=walker_chains))
    with open(os.path.join(out, "chains.log"), "w") as handle:
        handle.write(trace.stdout + trace.stderr)
    for line in trace.stdout.splitlines():
        if line.startswith(("ok ", "FAIL ")):
            print(line)
    if trace.returncode or not os.path.exists(chain_file):
        print("scan shift: not simulated, the chains do not trace")
        return 1
    chains = read_chains(chain_file)
    netlist = os.path.abspath(options.netlist or os.path.join(out, f"{level}.v"))
    if not options.netlist and openroad(write_netlist, os.path.join(out, "netlist.log"), out,
                                        SCAN_ODB=odb, SCAN_NETLIST=netlist):
        print("FAIL the netlist could not be written")
        return 1
    netlists.append(netlist)

    # NAME CLASHES
    # A net that shares its name with an instance makes the netlist unreadable. That is a failure of the netlist, and
    # the shift is still simulated on a copy with the net renamed, so the chains are judged too.
    failures = 0
    for index, path in enumerate(netlists):
        text, clashes = name_clashes(path)
        if not clashes:
            continue
        failures += 1
        print(f"FAIL {os.path.basename(path)}: {len(clashes)} names are both a net and an instance "
              f"({' '.join(clashes[:4])}); simulated with the nets renamed")
        for name in clashes:
            text = re.sub(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$\[])(?!\s*\()", name + "_net", text)
        netlists[index] = os.path.join(out, "renamed_" + os.path.basename(path))
        with open(netlists[index], "w") as handle:
            handle.write(text)
    cells = os.path.join(out, "cells.v")
    cell_library(cells)

    # STIMULUS
    # Three passes of the longest chain's length: pattern A in, pattern B in while A comes out, then zeros while B
    # comes out. B is A with every second bit flipped, so two neighbouring flops that trade places differ in one of
    # the two snapshots taken after each pass.
    width = max(port_index(chain["input"]) for chain in chains) + 1
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + 2
    generator = random.Random(SEED)
    streams = {}
    for chain in chains:
        length = chain["length"]
        pattern_a = [generator.randint(0, 1) for _ in range(length)]
        pattern_b = [bit ^ (position % 2) for position, bit in enumerate(pattern_a)]
        padding = longest - length
        stream = [0] * cycles
        for position in range(length):
            stream[padding + position] = pattern_a[position]
            stream[longest + padding + position] = pattern_b[position]
        streams[chain["input"]] = stream
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain in chains:
                bits[width - 1 - port_index(chain["input"])] = str(streams[chain["input"]][cycle])
            handle.write("".join(bits) + "\n")

    # BENCH
    peeks = []
    for chain in chains:
        for _, path in chain["flops"]:
            peeks.append(f"      $fwrite(snapshot, \"%b\", dut.{'.'.join(verilog_name(name) for name in path)}.QN);")
    if level == "rast_walker":
        ports = (".clk(clk), .rst_n(1'b1), .walker_id(4'd0), .bcast_in_valid(1'b0), .bcast_in_dest(8'b0), "
                 ".bcast_in_data(343'b0), .bcast_out_valid(), .bcast_out_dest(), .bcast_out_data(), .quad_valid(), "
                 ".quad_ready(1'b1), .quad_data(), .credit(), .idle(), .scan_en(1'b1), .scan_in(scan_in), "
                 ".scan_out(scan_out)")
    else:
        ports = (".clk(clk), .rst_n(1'b1), .tri_valid(1'b0), .tri_ready(), .tri_data(384'b0), .quad_valid(), "
                 ".quad_ready(8'hff), .quad_data(), .idle(), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)")
    bench = f"""`timescale 1ns/10ps
module scan_shift;
  reg              clk = 1'b0;
  reg  [{width - 1}:0]    scan_in = '0;
  wire [{width - 1}:0]    scan_out;
  reg  [{width - 1}:0]    stimulus [0:{cycles - 1}];
  integer          cycle;
  integer          trace;
  integer          snapshot;

  {level} dut ({ports});

  // One shift cycle of 10 ns: inputs change 1 ns after the falling edge, outputs are read 1 ns before the rising edge.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("scan_out.txt", "w");
    snapshot = $fopen("snapshot.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = stimulus[cycle];
      #3 $fdisplay(trace, "%b", scan_out);
      if (cycle == {longest} || cycle == {2 * longest}) begin
        peek;
        $fwrite(snapshot, "\\n");
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $fclose(snapshot);
    $display("shift done, %0d cycles", {cycles});
    $finish;
  end

  task peek;
    begin
{chr(10).join(peeks)}
    end
  endtask
endmodule
"""
    with open(os.path.join(out, "bench.v"), "w") as handle:
        handle.write(bench)
    for stale in ("scan_out.txt", "snapshot.txt", "scan_shift.vvp"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    if run(["iverilog", "-g2005-sv", "-s", "scan_shift", "-o", "scan_shift.vvp", "bench.v", cells] + netlists,
           os.path.join(out, "iverilog.log"), out) or not os.path.exists(os.path.join(out, "scan_shift.vvp")):
        print("FAIL Icarus could not build the shift bench, see iverilog.log")
        print("scan shift: not simulated")
        return 1
    code = run(["vvp", "-n", "scan_shift.vvp"], os.path.join(out, "vvp.log"), out)
    try:
        with open(os.path.join(out, "scan_out.txt")) as handle:
            observed = [line.strip() for line in handle if line.strip()]
        with open(os.path.join(out, "snapshot.txt")) as handle:
            snapshots = [line.strip() for line in handle if line.strip()]
    except OSError:
        observed, snapshots = [], []
    if code or len(observed) != cycles or len(snapshots) != 2:
        print(f"FAIL the shift simulation did not finish ({len(observed)} of {cycles} cycles), see vvp.log")
        print("scan shift: not simulated")
        return 1

    # VERDICT
    # Each chain must return its stream unchanged after as many cycles as it has flops, and each flop must hold the
    # bit that its place in the database's chain order predicts.
    offset = 0
    for chain in chains:
        name, length, bit = chain["input"], chain["length"], width - 1 - port_index(chain["input"])
        stream = streams[name]
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle][bit] != str(stream[cycle - length])]
        misplaced = {}
        for snap, taken in ((0, longest), (1, 2 * longest)):
            for position, (parity, path) in enumerate(chain["flops"]):
                expected = str(stream[taken - 1 - position] ^ parity)
                if snapshots[snap][offset + position] != expected:
                    misplaced.setdefault(position, path)
        offset += length
        problems = []
        if wrong:
            first = wrong[0]
            problems.append(f"{len(wrong)} of {cycles - length} bits at {chain['output']} differ, first at cycle "
                            f"{first} ({observed[first][bit]} for {stream[first - length]})")
        if misplaced:
            position = min(misplaced)
            path = misplaced[position]
            problems.append(f"{len(misplaced)} flops hold the wrong bit, first at place {position} "
                            f"({' '.join(path)})")
        if problems:
            failures += 1
            print(f"FAIL chain {name}, {length} flops: " + "; ".join(problems))
        else:
            print(f"ok   chain {name} to {chain['output']}: {length} flops, two patterns out intact after "
                  f"{length} cycles, every flop in its place")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"scan shift: {len(chains)} chains of {lengths} flops, {cycles} cycles; {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
