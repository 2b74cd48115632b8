#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_library, name_clashes, openroad, read_chains, run, verilog_name  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build", "flow", "{0}", "results", "asap7", "{0}", "base")
SEED = 11

# TOP TRACE
# The top's chains are followed in its database from each scan_in port. A walker counts as one element, entered on
# scan_in[k] and left on scan_out[k], and its length comes from the walker's own chain file. Each element line gives
# the inversions since the element before it.
TRACE = r"""
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc buffered_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inversions
    if {$current eq "NULL" || [dict exists $visited $current]} continue
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set driven [$inst getFirstOutput]
      set column_gate [expr {[regexp {^scan_(column|out)_gate_} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {([regexp {^(BUF|HB|INV)} $cell] || $column_gate) && $driven ne "NULL"} {
        lappend pending [list [$driven getNet] [expr {$inversions + [string match INV* $cell]}]]
      } else {
        lappend found [list pin $iterm $inversions]
      }
    }
  }
  return $found
}

# CHAINS
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { lappend inputs [$bterm getName] }
}
set handle [open $::env(SCAN_TRACE) w]
set seen {}
foreach input [lsort -dictionary $inputs] {
  set output [string map {scan_in scan_out} $input]
  puts $handle "chain $input $output"
  set net [[$block findBTerm $input] getNet]
  set flops 0
  set walkers 0
  set ending ""
  while {$ending eq ""} {
    set loads {}
    foreach load [buffered_loads $net] {
      lassign $load kind object inversions
      if {$kind eq "port"} {
        if {[string match scan_out* [$object getName]]} { lappend loads [list end [$object getName] $inversions] }
        continue
      }
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { lappend loads [list walker $inst $inversions $bit] }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $inst $inversions]
      } elseif {$pin eq "D" && [regexp {^DLL} [[$inst getMaster] getName]]} {
        lappend loads [list latch $inst $inversions]
      }
    }
    if {[llength $loads] != 1} {
      set where [expr {$net eq "NULL" ? "an open pin" : "net [plain [$net getName]]"}]
      fail "chain $input: [llength $loads] scan loads on $where after $flops flops and $walkers walkers"
      set ending broken
      break
    }
    lassign [lindex $loads 0] kind object inversions bit
    switch $kind {
      end {
        set ending $object
        puts $handle "end $inversions $object"
      }
      latch {
        puts $handle "latch $inversions [plain [$object getName]]"
        set net [[$object findITerm Q] getNet]
      }
      flop {
        set key [$object getName]
        if {[dict exists $seen $key]} {
          fail "chain $input meets [plain $key] twice"
          set ending broken
          break
        }
        dict set seen $key $input
        incr flops
        puts $handle "flop $inversions [plain $key]"
        set net [[$object findITerm QN] getNet]
      }
      walker {
        set key "[$object getName] $bit"
        if {[dict exists $seen $key]} {
          fail "chain $input enters [plain [$object getName]] on scan_in\[$bit\] twice"
          set ending broken
          break
        }
        dict set seen $key $input
        incr walkers
        puts $handle "walker $inversions [plain [$object getName]] $bit"
        set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
  if {$ending ne "broken" && $ending ne $output} {
    fail "chain $input ends at $ending, not $output"
  } elseif {$ending eq $output} {
    puts "ok   trace $input to $output: $flops flops of the top, $walkers walkers"
  }
}
close $handle

# FLOPS OFF THE CHAINS
set loose 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst findITerm SI] ne "NULL"} {
    if {![dict exists $seen [$inst getName]]} { incr loose }
  } elseif {[$master isSequential] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
if {$loose} { fail "$loose scan flops of the top are on no chain" }
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops of the top are no scan flops ([join [lrange $plain_flops 0 3] {, }])"
}

# SCAN ENABLE
# scan_en must reach every SE pin and every walker's scan_en through buffers, with an even number of inversions.
set enabled {}
foreach load [buffered_loads [[$block findBTerm scan_en] getNet]] {
  lassign $load kind object inversions
  if {$kind eq "pin" && $inversions % 2 == 0} { dict set enabled $object 1 }
}
set enable_pins 0
set missed {}
foreach inst [$block getInsts] {
  set pin [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SE"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} continue
  incr enable_pins
  if {![dict exists $enabled $iterm]} { lappend missed "[plain [$inst getName]]/$pin" }
}
if {[llength $missed]} {
  fail "scan_en does not reach [llength $missed] of $enable_pins enable pins ([join [lrange $missed 0 3] {, }])"
} else {
  puts "ok   scan_en reaches all $enable_pins SE and walker scan_en pins"
}

# WALKER PORTS
set handle [open $::env(SCAN_PORTS) w]
set master [[ord::get_db] findMaster rast_walker]
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { puts $handle "[$mterm getName] [$mterm getIoType]" }
  }
}
close $handle
puts "scan trace: [llength $inputs] chains; $failures failures"
exit [expr {$failures > 0}]
"""

# TOP PORTS IN THE BENCH
TOP_PORTS = (".clk(clk), .rst_n(1'b1), .tri_valid(1'b0), .tri_ready(), .tri_data(384'b0), .quad_valid(), "
             ".quad_ready(8'hff), .quad_data(), .idle(), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)")


def read_trace(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append({"input": fields[1], "output": fields[2], "elements": [], "complete": False})
            elif fields[0] == "end":
                chains[-1]["complete"] = True
                chains[-1]["tail"] = int(fields[1])
            else:
                chains[-1]["elements"].append((fields[0], int(fields[1]), fields[2:]))
    return chains


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def walker_id(name):
    match = re.match(r"walker\[(\d+)\]\.u_walker$", name)
    return int(match.group(1)) if match else None


def walker_model(ports, walker_chains):
    """A shift register for each walker chain, behind a lockup latch open while the clock is low."""
    widths = {}
    directions = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        widths[base] = max(widths.get(base, 0), bit + 1 if bit is not None else 0)
        directions[base] = "output" if direction == "OUTPUT" else "input"
    lines = [f"module rast_walker ({', '.join(sorted(widths))});"]
    for base in sorted(widths):
        width = f"[{widths[base] - 1}:0] " if widths[base] else ""
        lines.append(f"  {directions[base]} {width}{base};")
    lines.append(f"  reg [{len(walker_chains) - 1}:0] lockup;")
    for index, chain in enumerate(walker_chains):
        lines.append(f"  reg [0:{chain['length'] - 1}] chain_{index};")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    for index, chain in enumerate(walker_chains):
        length = chain["length"]
        bit = port_index(chain["input"])
        lines.append(f"    chain_{index} <= (scan_en === 1'b1) ? {{scan_in[{bit}], chain_{index}[0:{length - 2}]}} "
                     f": {{{length}{{1'bx}}}};")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append("    if (clk === 1'b0) begin")
    for index, chain in enumerate(walker_chains):
        lines.append(f"      lockup[{port_index(chain['output'])}] = chain_{index}[{chain['length'] - 1}] ^ "
                     f"1'b{chain['parity']};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  assign scan_out = lockup;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="the top's database, default the final one")
    parser.add_argument("--netlist", help="the top's netlist to simulate, default written from --odb")
    parser.add_argument("--walker-odb", help="the walker's database, for its chain lengths, default the final one")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and write the netlist only")
    parser.add_argument("--out", default=None)
    options = parser.parse_args()

    out = os.path.abspath(options.out or os.path.join(ROOT, "build", "checks", "scan", "huacho_rast_top"))
    os.makedirs(out, exist_ok=True)
    odb = os.path.abspath(options.odb or os.path.join(RESULTS.format("huacho_rast"), "6_final.odb"))
    walker_odb = os.path.abspath(options.walker_odb or os.path.join(RESULTS.format("rast_walker"), "6_final.odb"))
    inputs = [odb, walker_odb] + ([os.path.abspath(options.netlist)] if options.netlist else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL input {path} is missing")
        print("top scan shift: not simulated")
        return 1
    for stale in ("rast_walker.chains", "huacho_rast.trace", "rast_walker.ports"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # WALKER CHAINS
    walker_file = os.path.join(out, "rast_walker.chains")
    code = openroad(os.path.join(ROOT, "scripts", "scan_chains.tcl"), os.path.join(out, "walker_chains.log"), out,
                    SCAN_ODB=walker_odb, SCAN_CHAINS=walker_file)
    if code or not os.path.exists(walker_file):
        print("FAIL the walker's chains do not trace, see walker_chains.log")
        print("top scan shift: not simulated")
        return 1
    walker_chains = read_chains(walker_file)
    walker_by_pin = {port_index(chain["input"]): chain for chain in walker_chains}
    print(f"ok   walker chains from {walker_odb}: "
          + ", ".join(f"{chain['input']} {chain['length']} flops" for chain in walker_chains))

    # TOP CHAINS
    trace_script = os.path.join(out, "trace.tcl")
    with open(trace_script, "w") as handle:
        handle.write(TRACE)
    trace_file = os.path.join(out, "huacho_rast.trace")
    ports_file = os.path.join(out, "rast_walker.ports")
    env = dict(os.environ, SCAN_ODB=odb, SCAN_TRACE=trace_file, SCAN_PORTS=ports_file)
    trace = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", trace_script], cwd=out,
                           capture_output=True, text=True, env=env)
    with open(os.path.join(out, "trace.log"), "w") as handle:
        handle.write(trace.stdout + trace.stderr)
    failures = 0
    for line in trace.stdout.splitlines():
        if line.startswith(("ok ", "FAIL ")):
            print(line)
            failures += line.startswith("FAIL ")
    if trace.returncode and not failures:
        print("FAIL the top's chains could not be traced, see trace.log")
        failures += 1
    if not os.path.exists(trace_file) or not os.path.exists(ports_file):
        print("top scan shift: not simulated, the chains do not trace")
        return 1

    # CHAIN ORDER
    # Chains 0 to 3 climb the west column and 4 to 7 the east column, through walkers 8 * column + row from row 0 to
    # row 7 on the walker chain of the same number. Chains 8 and 9 hold the top's own flops.
    chains = []
    for chain in read_trace(trace_file):
        name = chain["input"]
        number = port_index(name)
        if not chain["complete"]:
            continue
        parity = 0
        places = []
        visited = []
        for kind, inversions, fields in chain["elements"]:
            parity += inversions
            if kind == "flop":
                parity += 1
                places.append(("flop", parity % 2, fields[0]))
            elif kind == "walker":
                instance, bit = fields[0], int(fields[1])
                visited.append((walker_id(instance), bit))
                inner = walker_by_pin.get(bit)
                if inner is None:
                    places = None
                    break
                places.append(("walker", parity % 2, f"{instance} {bit}", inner["length"]))
                parity += inner["parity"]
        parity += chain["tail"]
        if places is None:
            print(f"FAIL chain {name} enters a walker on a pin that has no walker chain")
            failures += 1
            continue
        rows = 8
        if number < 8:
            expected = [(8 * (number // 4) + row, number % 4) for row in range(rows)]
        else:
            expected = []
        top_flops = sum(1 for place in places if place[0] == "flop")
        if visited != expected:
            print(f"FAIL chain {name} runs through walkers {visited}, not {expected}")
            failures += 1
            continue
        if number < 8 and top_flops:
            print(f"FAIL chain {name} holds {top_flops} flops of the top beside its column")
            failures += 1
            continue
        if parity % 2:
            print(f"FAIL chain {name} inverts its data from port to port")
            failures += 1
            continue
        length = sum(place[3] if place[0] == "walker" else 1 for place in places)
        chains.append({"input": name, "output": chain["output"], "places": places, "length": length})

    netlist = os.path.abspath(options.netlist or os.path.join(out, "huacho_rast.v"))
    if not options.netlist:
        write_netlist = os.path.join(out, "write_netlist.tcl")
        with open(write_netlist, "w") as handle:
            handle.write("read_db $::env(SCAN_ODB)\nwrite_verilog $::env(SCAN_NETLIST)\n")
        if openroad(write_netlist, os.path.join(out, "netlist.log"), out, SCAN_ODB=odb, SCAN_NETLIST=netlist):
            print("FAIL the netlist could not be written")
            return 1
    if options.trace_only:
        print(f"top scan trace: {len(chains)} chains traced; {failures} failures")
        return 1 if failures else 0
    if not chains:
        print("top scan shift: not simulated, no chain traced")
        return 1

    # NAME CLASHES
    text, clashes = name_clashes(netlist)
    if clashes:
        failures += 1
        print(f"FAIL {os.path.basename(netlist)}: {len(clashes)} names are both a net and an instance "
              f"({' '.join(clashes[:4])}); simulated with the nets renamed")
        for name in clashes:
            text = re.sub(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$\[])(?!\s*\()", name + "_net", text)
        netlist = os.path.join(out, "renamed_" + os.path.basename(netlist))
        with open(netlist, "w") as handle:
            handle.write(text)
    cells = os.path.join(out, "cells.v")
    cell_library(cells)
    with open(ports_file) as handle:
        ports = [tuple(line.split()) for line in handle if line.strip()]
    model = os.path.join(out, "rast_walker_model.v")
    with open(model, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + walker_model(ports, walker_chains))

    # STIMULUS
    # As in the walker's shift: pattern A in, pattern B in while A comes out, then zeros while B comes out. B is A
    # with every second bit flipped, so two neighbouring flops that trade places differ in one of the snapshots.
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
    # A walker's register prints its first stage first, as it comes in the chain.
    peeks = []
    for chain in chains:
        for place in chain["places"]:
            if place[0] == "flop":
                peeks.append(f"      $fwrite(snapshot, \"%b\", dut.{verilog_name(place[2])}.QN);")
            else:
                instance, bit = place[2].split()
                peeks.append(f"      $fwrite(snapshot, \"%b\", dut.{verilog_name(instance)}.chain_"
                             f"{walker_chains.index(walker_by_pin[int(bit)])});")
    bench = f"""`timescale 1ns/10ps
module top_scan_shift;
  reg              clk = 1'b0;
  reg  [{width - 1}:0]    scan_in = '0;
  wire [{width - 1}:0]    scan_out;
  reg  [{width - 1}:0]    stimulus [0:{cycles - 1}];
  integer          cycle;
  integer          trace;
  integer          snapshot;

  huacho_rast dut ({TOP_PORTS});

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
    for stale in ("scan_out.txt", "snapshot.txt", "top_scan_shift.vvp"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    if run(["iverilog", "-g2005-sv", "-s", "top_scan_shift", "-o", "top_scan_shift.vvp", "bench.v", model, cells,
            netlist], os.path.join(out, "iverilog.log"), out) or \
            not os.path.exists(os.path.join(out, "top_scan_shift.vvp")):
        print("FAIL Icarus could not build the shift bench, see iverilog.log")
        print("top scan shift: not simulated")
        return 1
    code = run(["vvp", "-n", "top_scan_shift.vvp"], os.path.join(out, "vvp.log"), out)
    try:
        with open(os.path.join(out, "scan_out.txt")) as handle:
            observed = [line.strip() for line in handle if line.strip()]
        with open(os.path.join(out, "snapshot.txt")) as handle:
            snapshots = [line.strip() for line in handle if line.strip()]
    except OSError:
        observed, snapshots = [], []
    if code or len(observed) != cycles or len(snapshots) != 2:
        print(f"FAIL the shift simulation did not finish ({len(observed)} of {cycles} cycles), see vvp.log")
        print("top scan shift: not simulated")
        return 1

    # VERDICT
    # Each chain must return its stream unchanged after as many cycles as it has flops, every top flop must hold the
    # bit that its place predicts, and so must every stage of each walker's register.
    offset = 0
    for chain in chains:
        name, length, bit = chain["input"], chain["length"], width - 1 - port_index(chain["input"])
        stream = streams[name]
        wrong = [cycle for cycle in range(length, cycles) if observed[cycle][bit] != str(stream[cycle - length])]
        misplaced = {}
        for snap, taken in ((0, longest), (1, 2 * longest)):
            position = 0
            for place in chain["places"]:
                span = place[3] if place[0] == "walker" else 1
                for inner in range(span):
                    expected = str(stream[taken - 1 - position - inner] ^ place[1])
                    if snapshots[snap][offset + position + inner] != expected:
                        misplaced.setdefault(position + inner, place[2])
                position += span
        offset += length
        problems = []
        if wrong:
            first = wrong[0]
            problems.append(f"{len(wrong)} of {cycles - length} bits at {chain['output']} differ, first at cycle "
                            f"{first} ({observed[first][bit]} for {stream[first - length]})")
        if misplaced:
            position = min(misplaced)
            problems.append(f"{len(misplaced)} flops hold the wrong bit, first at place {position} "
                            f"({misplaced[position]})")
        if problems:
            failures += 1
            print(f"FAIL chain {name}, {length} flops: " + "; ".join(problems))
        else:
            print(f"ok   chain {name} to {chain['output']}: {length} flops, two patterns out intact after "
                  f"{length} cycles, every flop in its place")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"top scan shift: {len(chains)} chains of {lengths} flops, {cycles} cycles; {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
