#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("netlist")
parser.add_argument("--cells", nargs="+", required=True, help="standard-cell models (the _R views)")
parser.add_argument("--macros", nargs="*", default=[], help="macro models")
parser.add_argument("--top", default="ste")
parser.add_argument("--chains", type=int, default=17)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "bus_clk", "fab_clk"])
parser.add_argument("--work", default="build/scan")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# NETLIST
netlist = pathlib.Path(args.netlist).read_text()
top = re.search(rf"^module {args.top}\b.*?^endmodule", netlist, re.S | re.M)
if top is None:
    sys.exit(f"FAIL: no module {args.top} in {args.netlist}")
header = re.sub(r"^\s*function\b.*?^\s*endfunction\b", "", top.group(0), flags=re.S | re.M)
ports = re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", header, re.M)
scan_flops = len(re.findall(r"^\s*SDF\w+\s", netlist, re.M))
plain_flops = len(re.findall(r"^\s*(?:DFF|DHL)\w*\s", netlist, re.M))
lockup_latches = len(re.findall(r"^\s*DLL\w+\s", netlist, re.M))

# CELL MODELS
# The views have zero delay, so a buffered clock tree would race the shift in simulation.
# Every flop and latch output is given 10 ps, well inside the 10 ns shift cycle.
cells = "\n".join(pathlib.Path(name).read_text() for name in args.cells)
cells = re.sub(r"^(\s*buf) (\(QN?,)", r"\1 #(0.01) \2", cells, flags=re.M)
views = "".join(re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule\n", cells, re.S | re.M))
for vt in ("L", "SL"):
    cells += "\n`timescale 1ns/10ps\n" + views.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")

# Icarus cannot parse the path delays of the macro models, and the scan shift never uses them.
macros = "\n".join(
    re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", pathlib.Path(name).read_text(), flags=re.S | re.M)
    for name in args.macros
)
(work / "models.v").write_text(cells + "\n" + macros)

# TESTBENCH
connections = [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
for direction, name in ports:
    if name in args.clocks:
        connections.append(f".{name}(clk)")
    elif direction == "input" and name not in ("scan_en", "scan_in"):
        connections.append(f".{name}(noise)")

bench = f"""`timescale 1ns/1ps
module scan_tb;
    localparam CHAINS = {args.chains};
    localparam LIMIT = {scan_flops + 8};
    reg clk = 0;
    reg [CHAINS-1:0] scan_in = 0;
    reg [255:0] noise = 0;
    wire [CHAINS-1:0] scan_out;
    integer length [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg inverting [0:CHAINS-1];
    integer chain, cycle, found, longest;

    {args.top} dut ({", ".join(connections)});

    always #5 clk = ~clk;

    // Functional inputs, resets among them, change every cycle, so the D pins toggle while SI is shifted.
    always @(negedge clk)
        noise = {{8{{$random}}}};

    // a start bit, the chain number, then 0011 repeated
    function stimulus(input integer index, input integer t);
        if (t == 0) stimulus = 1;
        else if (t <= 5) stimulus = (index >> (t - 1)) & 1;
        else stimulus = ((t - 6) % 4) >= 2;
    endfunction

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            mismatches[chain] = 0;
        end
        found = 0;
        longest = 0;

        // Every flop starts unknown, so a chain output turns known when the start bit reaches it.
        // The shift goes on until the pattern has filled the longest chain twice.
        for (cycle = 0; (found < CHAINS && cycle < LIMIT) || cycle < 2 * longest + 6; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = stimulus(chain, cycle);
            @(posedge clk);
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
                    length[chain] = cycle + 1;
                    inverting[chain] = !scan_out[chain];
                    found = found + 1;
                    if (cycle + 1 > longest) longest = cycle + 1;
                end
                if (length[chain] > 0 && scan_out[chain] !== (stimulus(chain, cycle + 1 - length[chain]) ^ inverting[chain]))
                    mismatches[chain] = mismatches[chain] + 1;
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d length %0d inverting %0d mismatches %0d %s", chain, length[chain],
                     inverting[chain], mismatches[chain],
                     (length[chain] > 0 && mismatches[chain] == 0) ? "PASS" : "FAIL");
        end
        $finish;
    end
endmodule
"""
(work / "scan_tb.v").write_text(bench)

# RUN
compiled = work / "scan_tb.vvp"
build = subprocess.run(
    ["iverilog", "-g2012", "-o", str(compiled), str(work / "scan_tb.v"), str(work / "models.v"), args.netlist],
    capture_output=True, text=True,
)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    sys.exit("FAIL: the netlist did not compile")
run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
results = re.findall(r"^chain (\d+) length (\d+) .* (PASS|FAIL)$", run.stdout, re.M)
for line in run.stdout.splitlines():
    if line.startswith("chain"):
        print(line)

# VERDICT
failed = [chain for chain, _, verdict in results if verdict != "PASS"]
chained = sum(int(length) for _, length, _ in results)
print(f"scan flops {scan_flops}, in chains {chained}, other flops {plain_flops}, lock-up latches {lockup_latches}")
if len(results) != args.chains:
    sys.exit(f"FAIL: {len(results)} of {args.chains} chains reported")
if failed:
    sys.exit(f"FAIL: chains {' '.join(failed)}")
if chained != scan_flops or plain_flops:
    sys.exit("FAIL: not every flop is on a chain")
print("PASS")
