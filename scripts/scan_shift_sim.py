#!/usr/bin/env python3
"""Scan chain flush of the CTM layout."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
RING_CHAIN = 7
EXTRA_CYCLES = 256
SRAM_MACROS = (
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
)

WRITE_NETLIST = r"""
read_db $::env(SCAN_ODB)
if {$::env(SCAN_DOCTOR) ne ""} { source $::env(SCAN_DOCTOR) }

# Stop on a port whose net has another name, which write_verilog would silently join to that name
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "port [$bterm getName] is on net [$net getName]; the netlist would not show it"
  }
}
write_verilog $::env(SCAN_NETLIST)
puts "netlist written"
"""

# Swap the first flip-flops of chains 2 and 3, and take the tenth flip-flop out of chain 5
DOCTOR = r"""
set block [ord::get_db_block]

proc next_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set follow NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} { set follow [[$inst findITerm X] getNet] }
    }
    if {$follow eq "NULL"} break
    set net $follow
  }
  error "doctor: no scan flip-flop behind [$net getName]"
}

# Swap on the flip-flops' side, since write_verilog names a port's net after the port
set first2 [[next_flop [[$block findBTerm {scan_in[2]}] getNet]] findITerm SCD]
set first3 [[next_flop [[$block findBTerm {scan_in[3]}] getNet]] findITerm SCD]
set net2 [$first2 getNet]
set net3 [$first3 getNet]
$first2 disconnect
$first3 disconnect
$first2 connect $net3
$first3 connect $net2
puts "doctor: first flip-flops of chains 2 and 3 swapped"

set net [[$block findBTerm {scan_in[5]}] getNet]
set flops {}
for {set index 0} {$index < 12} {incr index} {
  set flop [next_flop $net]
  lappend flops $flop
  set net [[$flop findITerm Q] getNet]
}
set input [[lindex $flops 10] findITerm SCD]
$input disconnect
$input connect [[[lindex $flops 8] findITerm Q] getNet]
puts "doctor: [[lindex $flops 9] getName] taken out of chain 5"
"""

TESTBENCH = r"""
`timescale 1ns/1ps
module ctm_scan_tb;
  localparam int CYCLES = %(cycles)d;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] pattern [CYCLES];
  wire [7:0] scan_out;
  wire trk_ready, cand_valid, ring_out_valid;
  wire [95:0] cand_data;
  wire [7:0] ring_out_data;

  // Hold the resets inactive, since test mode bypasses their synchronizers
  %(top)s dut (
    .clk(clk), .rst_n(1'b1), .cell_valid(1'b0), .cell_first(1'b0), .cell_sync(1'b0), .cell_data(128'd0),
    .trk_valid(1'b0), .trk_data(64'd0), .trk_ready(trk_ready), .cand_valid(cand_valid), .cand_data(cand_data),
    .cand_ready(1'b0), .ring_clk(ring_clk), .ring_rst_n(1'b1), .ring_in_valid(1'b0), .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #25 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  // Sample the outputs and drive the next bit mid-cycle, like a tester
  initial begin
    $readmemb("%(patterns)s", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("SCAN %%0d %%b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN done");
    $finish;
  end
endmodule
"""

SAMPLE_LINE = re.compile(r"SCAN (\d+) ([01xz]{8})$")
CHAIN_LINE = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+$")


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def run(command, timeout, log_path, env=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {timeout} s")
    log_path.write_text(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log {log_path}:\n{tail}")
    return result.stdout, time.monotonic() - started


def latest_database(build):
    # The finished database when there is one, else the latest stage saved; a failed stage's database for a
    # look (*_failed.odb) and the clock balance's intermediate database are never taken
    if (build / "final.odb").is_file():
        return build / "final.odb"
    stages = sorted((path for path in build.glob("[2-9]_*.odb") if re.fullmatch(r"\d_[a-z]+\.odb", path.name)),
                    key=lambda path: (int(path.name[0]), path.stat().st_mtime))
    if not stages:
        raise CheckError(f"no placed database in {build}; give --odb")
    return stages[-1]


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.split()[0] == "chain":
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}: cannot parse line: {line}")
        chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if chain in chains:
            raise CheckError(f"{path}: chain {chain} listed twice")
        chains[chain] = (clock, length)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for chain, (clock, length) in chains.items():
        expected = "ring_clk" if chain == RING_CHAIN else "clk"
        if clock != expected or length < 1:
            raise CheckError(f"{path}: chain {chain} has clock {clock} and length {length}, expected {expected}")
    return {chain: length for chain, (_, length) in chains.items()}


def sram_models(pdk, work):
    """Copy the kit's SRAM models, declaring the array ahead of its first use and without the access log."""
    models = []
    for macro in SRAM_MACROS:
        source = pdk / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{macro}.v"
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        text = source.read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not declaration or "parameter VERBOSE = 1" not in text:
            raise CheckError(f"{source} does not have the expected layout")
        text = text[:declaration.start()] + text[declaration.end():]
        text = text.replace("  reg  csb0_reg;", declaration.group(0) + "  reg  csb0_reg;", 1)
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        target = work / f"{macro}.v"
        target.write_text(text)
        models.append(target)
    return models


def compare(output, lengths, patterns):
    """Return the faults of each chain: scan_out[i] at cycle c must be scan_in[i] of cycle c - length."""
    samples = {}
    done = False
    for line in output.splitlines():
        if not line.strip() or line.startswith("VCD info") or "$finish called" in line:
            continue
        if match := SAMPLE_LINE.match(line):
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line == "SCAN done":
            done = True
        else:
            raise CheckError(f"unexpected simulator line: {line}")
    if not done or len(samples) != len(patterns):
        raise CheckError(f"simulation ended early: {len(samples)} of {len(patterns)} cycles sampled")

    faults = {}
    for chain, length in sorted(lengths.items()):
        wrong = []
        for cycle in range(length, len(patterns)):
            seen = samples[cycle][chain]
            expected = patterns[cycle - length][chain]
            if seen != expected:
                wrong.append((cycle, seen, expected))
        checked = len(patterns) - length
        if wrong:
            cycle, seen, expected = wrong[0]
            faults[chain] = (f"chain {chain}: {len(wrong)} of {checked} bits wrong, first at cycle {cycle} "
                             f"(saw {seen}, expected {expected})")
            # Name the delay that does fit, if one does, to tell a wrong length from a swap or a break
            out = "".join(samples[cycle][chain] for cycle in range(len(patterns)))
            for other in range(CHAINS):
                source = "".join(patterns[cycle][other] for cycle in range(len(patterns)))
                for delay in range(max(1, length - 64), length + 65):
                    tail = out[delay:]
                    if len(tail) > 64 and tail == source[:len(tail)]:
                        faults[chain] += f"; matches scan_in[{other}] delayed by {delay}"
                    inverse = source[:len(tail)].translate(str.maketrans("01", "10"))
                    if len(tail) > 64 and tail == inverse:
                        faults[chain] += f"; matches scan_in[{other}] inverted, delayed by {delay}"
        else:
            log(f"chain {chain}: length {length}, {checked} bits match")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, help="stitched database (default: final.odb, else the latest stage saved from 2_place on)")
    parser.add_argument("--build", default="build/ctm", type=Path)
    parser.add_argument("--design", default="design.json", type=Path, help="design description naming the top")
    parser.add_argument("--chains", type=Path, help="chain report (default: reports/scan_chains.txt beside the database)")
    parser.add_argument("--work", default="build/dft/scan_shift", type=Path)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--timeout", default=600, type=int, help="seconds for each tool run")
    parser.add_argument("--self-test", action="store_true",
                        help="doctor a copy (chains 2 and 3 swapped, one flop out of chain 5) and expect exactly those to fail")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not on PATH")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        pdk = Path(os.environ["PDK_ROOT"])
        cells = pdk / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        cell_models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
        for path in cell_models:
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        design = json.loads(args.design.read_text())
        top = design.get("top")
        if not isinstance(top, str) or not re.fullmatch(r"[A-Za-z_]\w*", top):
            raise CheckError(f"{args.design}: top {top!r} is not a module name")

        odb = args.odb or latest_database(args.build)
        if not odb.is_file():
            raise CheckError(f"{odb} is missing")
        chains_file = args.chains or odb.parent / "reports/scan_chains.txt"
        lengths = read_chains(chains_file)
        log(f"top {top} from {args.design}, database {odb}, chains from {chains_file}: "
            + ", ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))

        work = args.work / ("self_test" if args.self_test else "check")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Write the netlist, doctored for the self-test
        netlist = work / f"{top}.v"
        script = work / "write_netlist.tcl"
        script.write_text(WRITE_NETLIST)
        doctor = ""
        if args.self_test:
            doctor = work / "doctor.tcl"
            doctor.write_text(DOCTOR)
        env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist), SCAN_DOCTOR=str(doctor))
        output, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                              args.timeout, work / "write_netlist.log", env)
        if "netlist written" not in output or not netlist.is_file():
            raise CheckError(f"openroad wrote no netlist, log {work / 'write_netlist.log'}")
        for line in output.splitlines():
            if line.startswith("doctor:"):
                log(line)
        log(f"netlist written in {seconds:.1f} s")

        # Stop on a database whose top differs from the design description's
        if not re.search(rf"^\s*module\s+{re.escape(top)}\b", netlist.read_text(), re.M):
            raise CheckError(f"the netlist of {odb} has no module {top}")

        # Count the scan flip-flops, since a flop left out of every chain would not show in the flush. Spare
        # flip-flops stay out of the chains, so a spare in a chain makes the chains longer than the count.
        names = re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s+\\?(\S+)", netlist.read_text(), re.M)
        spares = sum(1 for name in names if name.startswith("spare_"))
        scan_flops = len(names) - spares
        count_fault = {}
        if scan_flops != sum(lengths.values()):
            count_fault["count"] = f"netlist holds {scan_flops} scan flip-flops besides {spares} spares, " \
                                   f"the chains {sum(lengths.values())}"
        else:
            log(f"{scan_flops} scan flip-flops besides {spares} spares, as many as the chains hold")

        # Draw an own random bit stream for each chain
        cycles = max(lengths.values()) + EXTRA_CYCLES
        generator = random.Random(args.seed)
        patterns = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
        pattern_file = work / "patterns.mem"
        pattern_file.write_text("".join(bits[::-1] + "\n" for bits in patterns))
        testbench = work / "ctm_scan_tb.sv"
        testbench.write_text(TESTBENCH % {"top": top, "cycles": cycles, "patterns": pattern_file.resolve()})

        # Give flip-flop outputs a 1 ns delay, so that a zero-delay clock tree cannot race the chain
        binary = work / "ctm_scan.vvp"
        sources = [*cell_models, *sram_models(pdk, work), netlist, testbench]
        _, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "ctm_scan_tb",
                          "-o", str(binary), *map(str, sources)], args.timeout, work / "compile.log")
        log(f"compiled in {seconds:.1f} s, shifting {cycles} cycles at 50 ns")
        output, seconds = run(["vvp", "-n", str(binary)], args.timeout, work / "simulate.log")
        log(f"simulated in {seconds:.1f} s")
        faults = count_fault | compare(output, lengths, patterns)
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        log(f"ERROR: {error}")
        return 2

    for message in faults.values():
        log(f"FAIL {message}")
    elapsed = time.monotonic() - started
    if args.self_test:
        expected = {2, 3, 5}
        if set(faults) == expected:
            log(f"self-test passed: the doctored chains {sorted(expected)} failed and the others passed ({elapsed:.0f} s)")
            return 0
        log(f"self-test FAILED: chains {sorted(faults)} failed, expected {sorted(expected)}")
        return 1
    log(f"{'FAILED' if faults else 'passed'}: {CHAINS - len(faults)} of {CHAINS} chains flush ({elapsed:.0f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
