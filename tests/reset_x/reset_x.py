#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Four-state reset simulation: no control output may stay unknown.")
parser.add_argument("sources", nargs="+", help="the design as Verilog (converted RTL or a netlist)")
parser.add_argument("--cells", nargs="*", default=[], help="standard-cell models (the _R views)")
parser.add_argument("--macros", nargs="*", default=[], help="macro models")
parser.add_argument("--top", default="ste")
parser.add_argument("--work", default="build/reset_x")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# Clock ports with their half periods in ns, and the reset of each.
clocks = {"core_clk": ("0.444", "core_rst_n"), "bus_clk": ("0.5", "bus_rst_n"), "fab_clk": ("1.0", "fab_rst_n")}
controls = ["tile_tready", "res_tvalid", "res_tlast", "bf_out_valid", "ahb_hreadyout", "ahb_hresp"]
minimum_reset_cycles = 16
checked_cycles = 200

# TOP PORTS
design = "\n".join(pathlib.Path(name).read_text() for name in args.sources)
top = re.search(rf"^module {args.top}\b.*?^endmodule", design, re.S | re.M)
if top is None:
    sys.exit(f"FAIL: no module {args.top} in the sources")
header = re.sub(r"^\s*function\b.*?^\s*endfunction\b", "", top.group(0), flags=re.S | re.M)
ports = re.findall(r"^\s*(input|output)\s*(?:(?:wire|logic)\s*)?(?:\[[^\]]*\])?\s*(\w+)\s*[;,]", header, re.M)
names = [name for _, name in ports]
missing = [name for name in controls + list(clocks) if name not in names]
if missing:
    sys.exit(f"FAIL: ports not found: {' '.join(missing)}")

# MODELS
# The views have zero delay, so a gated clock would race its own data in simulation.
# Every flop and latch output is given 10 ps.
cells = "\n".join(pathlib.Path(name).read_text() for name in args.cells)
cells = re.sub(r"^(\s*buf) (\(QN?,)", r"\1 #(0.01) \2", cells, flags=re.M)
views = "".join(re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule\n", cells, re.S | re.M))
for vt in ("L", "SL"):
    cells += "\n`timescale 1ns/10ps\n" + views.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")

# Icarus cannot parse the path delays of the macro models.
macros = "\n".join(
    re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", pathlib.Path(name).read_text(), flags=re.S | re.M)
    for name in args.macros
)
(work / "models.v").write_text(cells + "\n" + macros)

# TESTBENCH
# ahb_hready is held high, as a default slave drives it in reset. Looped back from
# hreadyout, an unknown start would hold itself unknown in a four-state simulation.
resets = [reset for _, reset in clocks.values()]
connections = []
for direction, name in ports:
    if name in clocks or name in resets or direction == "output" and name in controls:
        connections.append(f".{name}({name})")
    elif name in ("ahb_hready", "res_tready"):
        connections.append(f".{name}(1'b1)")
    elif direction == "input":
        connections.append(f".{name}('0)")

clock_lines = "\n".join(
    f"    reg {clock} = 0;\n    reg {reset} = 0;\n    always #{half} {clock} = ~{clock};"
    for clock, (half, reset) in clocks.items()
)
releases = "\n".join(
    f"            begin repeat ({minimum_reset_cycles}) @(posedge {clock}); #0.1 {reset} = 1; end"
    for clock, (_, reset) in clocks.items()
)
checks = "\n".join(
    f"""            if ($isunknown({name})) begin
                if (unknown == 0) $display("unknown {name} at cycle %0d", cycle);
                unknown = unknown + 1;
            end"""
    for name in controls
)
finals = "\n".join(f'        $display("{name} %b", {name});' for name in controls)

bench = f"""`timescale 1ns/1ps
module reset_x_tb;
{clock_lines}
    wire {", ".join(controls)};
    integer cycle, unknown;

    {args.top} dut ({", ".join(connections)});

    initial begin
        unknown = 0;
        fork
{releases}
        join
        for (cycle = 0; cycle < {checked_cycles}; cycle = cycle + 1) begin
            @(negedge fab_clk);
{checks}
        end
{finals}
        $display("unknown samples %0d", unknown);
        $finish;
    end
endmodule
"""
(work / "reset_x_tb.v").write_text(bench)

# RUN
compiled = work / "reset_x_tb.vvp"
build = subprocess.run(
    ["iverilog", "-g2012", "-o", str(compiled), str(work / "reset_x_tb.v"), str(work / "models.v"), *args.sources],
    capture_output=True, text=True,
)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    sys.exit("FAIL: the design did not compile")
run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
for line in run.stdout.splitlines():
    if "$finish" not in line:
        print(line)

# VERDICT
count = re.search(r"^unknown samples (\d+)$", run.stdout, re.M)
if count is None:
    sys.exit("FAIL: the simulation did not finish")
if int(count.group(1)) != 0:
    sys.exit("FAIL: a control output is unknown after reset")
print("PASS")
