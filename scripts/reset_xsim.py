#!/usr/bin/env python3
"""Reset X check of the CTM block in Icarus."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SRAM_MACROS = (
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
)

TESTBENCH = r"""
`timescale 1ns/1ps
module ctm_reset_tb;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 50;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] cell_data = '0;
  logic [63:0] trk_data = '0;
  logic [7:0] ring_in_data = '0;
  logic [7:0] scan_in = '0;
  logic cell_valid = 1'b0, cell_first = 1'b0, cell_sync = 1'b0, trk_valid = 1'b0, cand_ready = 1'b0;
  logic ring_in_valid = 1'b0, scan_en = 1'b0, test_mode = 1'b0;
  wire trk_ready, cand_valid, ring_out_valid;
  wire [95:0] cand_data;
  wire [7:0] ring_out_data, scan_out;

  DUT_MODULE dut (
    .clk(clk), .rst_n(rst_n), .cell_valid(cell_valid), .cell_first(cell_first), .cell_sync(cell_sync),
    .cell_data(cell_data), .trk_valid(trk_valid), .trk_data(trk_data), .trk_ready(trk_ready),
    .cand_valid(cand_valid), .cand_data(cand_data), .cand_ready(cand_ready), .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .scan_en(scan_en),
    .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.25 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  // Release each reset between edges of its own clock
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("XSIM release rst_n %0t", $time);
  end
  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("XSIM release ring_rst_n %0t", $time);
  end

  // Sample the outputs mid-cycle of their own clock
  int core_cycle = 0;
  always @(negedge clk) begin
    core_cycle++;
    begin
      $display("XSIM core %0d %b %b %b %b", core_cycle, trk_ready, cand_valid, scan_out, cand_data);
    end
  end

  int ring_cycle = 0;
  always @(negedge ring_clk) begin
    ring_cycle++;
    begin
      $display("XSIM ring %0d %b %b %b", ring_cycle, ring_out_valid, ring_out_data, scan_out);
    end
    if (ring_cycle == RING_RESET_CYCLES + RUN_CYCLES + 1) begin
      $display("XSIM done %0t", $time);
      $finish;
    end
  end
endmodule
"""

CORE_LINE = re.compile(r"XSIM core (\d+) ([01xz]) ([01xz]) ([01xz]{8}) ([01xz]{96})$")
RING_LINE = re.compile(r"XSIM ring (\d+) ([01xz]) ([01xz]{8}) ([01xz]{8})$")
RELEASE_LINE = re.compile(r"XSIM release (\w+) (\d+)$")
DONE_LINE = re.compile(r"XSIM done \d+$")
CHECK_FROM = 4


class CheckError(Exception):
    pass


def log(message):
    print(f"reset_xsim: {message}", flush=True)


def run(command, timeout, log_path):
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {timeout} s")
    log_path.write_text(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{' '.join(command[:3])} ... exited with {result.returncode}, log {log_path}:\n{tail}")
    return result.stdout, time.monotonic() - started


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


def struct_fields(text, type_name):
    match = re.search(r"typedef struct packed \{(.*?)\}\s*%s\s*;" % type_name, text, re.S)
    if not match:
        raise CheckError(f"no packed struct {type_name} to resolve an assignment pattern")
    return re.findall(r"(\w+)\s*;", match.group(1))


def unroll(text, variable):
    loop = re.compile(r"for \(int %s = 0; %s < (\d+); %s\+\+\) begin\b" % ((variable,) * 3))
    keyword = re.compile(r"\b(begin|end)\b")
    while match := loop.search(text):
        depth = 1
        position = match.end()
        while depth:
            found = keyword.search(text, position)
            if not found:
                raise CheckError(f"unbalanced loop over {variable}")
            depth += 1 if found.group(1) == "begin" else -1
            position = found.end()
        body = text[match.end():found.start()]
        name = re.compile(rf"\b{variable}\b")
        copies = ["begin" + name.sub(str(index), body) + "end" for index in range(int(match.group(1)))]
        text = text[:match.start()] + " ".join(copies) + text[position:]
    return text


def prepare_rtl(files, work):
    """Copy the RTL and rewrite the two constructs Icarus 13 rejects, noting each rewrite."""
    target = work / "rtl"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in files:
        text = source.read_text()

        # Write keyed struct patterns as concatenations, which is exact when every field is named in order
        def positional(match):
            type_name, name, body = match.groups()
            items = [item.split(":", 1) for item in body.split(",")]
            keys = [key.strip() for key, _ in items]
            if keys != struct_fields(text, type_name):
                raise CheckError(f"{source}: pattern of {name} does not name every field of {type_name} in order")
            log(f"{source.name}: pattern of {name} written as a concatenation")
            return f"localparam {type_name} {name} = {{{', '.join(value.strip() for _, value in items)}}};"
        text = re.sub(r"localparam (\w+) (\w+) = '\{([^}]*:[^}]*)\};", positional, text)

        # Pack the unpacked struct arrays whose members are selected, and unroll the lane loops over them
        arrays = [name for type_name, name in re.findall(r"^\s*(\w+_t)\s+(\w+)\s*\[[^]:]+\];", text, re.M)
                  if re.search(rf"\b{name}\[[^]]+\]\.", text)]
        if arrays:
            text = re.sub(r"^(\s*)(\w+_t)(\s+)(\w+)\s*\[([^]:]+)\];",
                          lambda m: f"{m[1]}{m[2]} [({m[5]})-1:0]{m[3]}{m[4]};" if m[4] in arrays else m[0],
                          text, flags=re.M)
            variables = set(re.findall(r"\b(?:%s)\[(\w+)\]\." % "|".join(arrays), text)) - set("0123456789")
            for variable in sorted(variables):
                text = unroll(text, variable)
            log(f"{source.name}: {', '.join(arrays)} packed, loops over {', '.join(sorted(variables))} unrolled")
        copy = target / source.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def check_log(label, output):
    """Check every sample from the fourth cycle of each clock, when both synchronizers hold their reset."""
    faults = []
    samples = {"core": 0, "ring": 0}
    data_x = {"idle": 0, "valid": 0}
    known = {}
    seen = {"trk_ready": set(), "cand_valid": set(), "ring_out_valid": set(), "scan_out": set()}
    release = {}
    ready_rise = None
    done = False

    def sample(clock, cycle, name, value):
        if re.search("[xz]", value):
            known.pop(name, None)
            if cycle >= CHECK_FROM:
                faults.append(f"{label}: {name} = {value} at {clock} cycle {cycle}")
        else:
            known.setdefault(name, cycle)
        if cycle >= CHECK_FROM:
            seen[name].add(value)

    for line in output.splitlines():
        if not line.strip() or line.startswith("VCD info") or "$finish called" in line:
            continue
        if match := CORE_LINE.match(line):
            cycle, trk_ready, cand_valid, scan_out, data = match.groups()
            cycle = int(cycle)
            samples["core"] += 1
            sample("clk", cycle, "trk_ready", trk_ready)
            sample("clk", cycle, "cand_valid", cand_valid)
            sample("clk", cycle, "scan_out", scan_out)
            if trk_ready == "1" and ready_rise is None:
                ready_rise = cycle
            x_bits = len(re.findall("[xz]", data))
            if x_bits and cycle >= CHECK_FROM:
                data_x["valid" if cand_valid == "1" else "idle"] += 1
                if cand_valid != "0":
                    faults.append(f"{label}: cand_data has {x_bits} X/Z bits with cand_valid {cand_valid} (cycle {cycle})")
        elif match := RING_LINE.match(line):
            cycle, valid, data, scan_out = match.groups()
            cycle = int(cycle)
            samples["ring"] += 1
            sample("ring_clk", cycle, "ring_out_valid", valid)
            sample("ring_clk", cycle, "scan_out", scan_out)
            if valid != "0" and re.search("[xz]", data) and cycle >= CHECK_FROM:
                faults.append(f"{label}: ring_out_data = {data} with ring_out_valid {valid} (ring cycle {cycle})")
            last_ring_data = data
        elif match := RELEASE_LINE.match(line):
            release[match.group(1)] = int(match.group(2))
        elif DONE_LINE.match(line):
            done = True
        else:
            raise CheckError(f"{label}: unexpected simulator line: {line}")
    if not done or samples["core"] < CHECK_FROM or samples["ring"] < CHECK_FROM or len(release) != 2:
        raise CheckError(f"{label}: simulation ended early ({samples['core']} clk, {samples['ring']} ring_clk samples)")

    log(f"{label}: rst_n released at {release['rst_n'] / 1000:.1f} ns, ring_rst_n at {release['ring_rst_n'] / 1000:.1f} ns, "
        f"{samples['core']} clk and {samples['ring']} ring_clk cycles sampled")
    log(f"{label}: known from cycle " + ", ".join(f"{name} {known.get(name, 'never')}" for name in seen)
        + f"; trk_ready first 1 at clk cycle {ready_rise or 'never'}")
    log(f"{label}: values from cycle {CHECK_FROM} on: "
        + ", ".join(f"{name} {'/'.join(sorted(states))}" for name, states in seen.items()))
    log(f"{label}: cand_data has X in {data_x['idle']} samples with cand_valid 0 and {data_x['valid']} with it 1, "
        f"ring_out_data ends at {last_ring_data}")
    return faults


def check_top(top, sources, label):
    pattern = re.compile(rf"^\s*module\s+{re.escape(top)}\b", re.M)
    if not any(pattern.search(path.read_text()) for path in sources):
        raise CheckError(f"{label} has no module {top}")


def simulate(label, sources, top_files, work, timeout):
    binary = work / f"{label}.vvp"
    log(f"{label}: compiling {len(sources)} files")
    _, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "ctm_reset_tb", "-o", str(binary),
                      *map(str, sources), *map(str, top_files)], timeout, work / f"{label}_compile.log")
    log(f"{label}: compiled in {seconds:.1f} s, simulating")
    output, seconds = run(["vvp", "-n", str(binary)], timeout, work / f"{label}_sim.log")
    log(f"{label}: simulated in {seconds:.1f} s")
    return check_log(label, output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--rtl-dir", type=Path, help="read the RTL files from this folder instead")
    parser.add_argument("--netlist", default="build/ctm/synth.v", type=Path)
    parser.add_argument("--no-netlist", action="store_true", help="simulate the RTL only")
    parser.add_argument("--work", default="build/dft/reset_xsim", type=Path)
    parser.add_argument("--timeout", default=600, type=int, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not on PATH")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        pdk = Path(os.environ["PDK_ROOT"])
        cells = pdk / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        cell_models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
        design = json.loads(args.design.read_text())
        top = design.get("top")
        if not isinstance(top, str) or not re.fullmatch(r"[A-Za-z_]\w*", top):
            raise CheckError(f"{args.design}: top {top!r} is not a module name")
        files = [Path(name) for name in design["files"]]
        if args.rtl_dir:
            files = [args.rtl_dir / path.name for path in files]
        for path in files + cell_models + ([] if args.no_netlist else [args.netlist]):
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        # Stop early on a top that the sources lack, rather than on the simulator's own error
        check_top(top, files, f"the RTL of {args.design}")
        if not args.no_netlist:
            check_top(top, [args.netlist], str(args.netlist))
        log(f"top {top} from {args.design}")

        if args.work.exists():
            shutil.rmtree(args.work)
        args.work.mkdir(parents=True)
        testbench = args.work / "ctm_reset_tb.sv"
        testbench.write_text(TESTBENCH.replace("DUT_MODULE", top))
        models = sram_models(pdk, args.work) + cell_models

        faults = simulate("rtl", prepare_rtl(files, args.work), models + [testbench], args.work, args.timeout)
        if not args.no_netlist:
            faults += simulate("netlist", [args.netlist], models + [testbench], args.work, args.timeout)
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        log(f"ERROR: {error}")
        return 2

    # Show the first fault of each output and how often it came
    groups = {}
    for fault in faults:
        groups.setdefault(fault.split(" = ")[0].split(" has ")[0], []).append(fault)
    for group in groups.values():
        log(f"FAIL {group[0]}" + (f" and in {len(group) - 1} later samples" if len(group) > 1 else ""))
    log(f"{'FAILED' if faults else 'passed'} in {time.monotonic() - started:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
