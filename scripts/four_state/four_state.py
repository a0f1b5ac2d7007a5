#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]
MODELS = ["scripts/netlist_sim/asap7_sequential.v"] + MACRO_MODELS
REGISTER_CELLS = r"(DFF|SDF|DLL|DHL)\w*"
check_name = "check-four-state"


def log(text):
    print(f"four_state: {text}", flush=True)


def finish(passed, started):
    print(f"four_state: {time.time() - started:.0f} s in all", flush=True)
    print(f"{check_name}: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


def write_netlist(database, work, started):
    if not os.path.isfile(database):
        log(f"no database at {database}")
        finish(False, started)
    netlist = os.path.join(work, "netlist.v")
    log(f"writing the netlist of {database}")
    with open(os.path.join(work, "netlist.log"), "w") as output:
        code = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit",
                               "scripts/netlist_sim/write_netlist.tcl"], stdout=output, stderr=subprocess.STDOUT,
                              env=dict(os.environ, DATABASE=database, NETLIST=netlist)).returncode
    if code != 0:
        log(f"writing the netlist of {database} failed, see {work}/netlist.log")
        finish(False, started)
    return netlist


def registers_of(netlist):
    """Instance names of the flip-flops and latches, as written in the netlist."""
    names = []
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*" + REGISTER_CELLS + r"\s+(\\\S+ |[A-Za-z_]\w*)\s*\(", line)
            if match:
                names.append(match.group(2))
    return names


def write_clock_monitors(path, registers):
    """A module that records the first rising edge on each register's CLK pin."""
    with open(path, "w") as monitors:
        monitors.write("// Clock monitors of the netlist's registers\n\n")
        monitors.write("module four_state_clocks;\n\n")
        monitors.write(f"  bit clocked [{len(registers)}];\n\n")

        # Wait for a 0 and then a 1, since a gate with an unknown enable
        # gives its clock a rise to X that is no edge
        monitors.write("  // First rising edge of each clock pin\n")
        for index, name in enumerate(registers):
            pin = f"four_state_tb.dut.{name}.CLK"
            monitors.write(f"  initial begin wait ({pin} === 1'b0); wait ({pin} === 1'b1); "
                           f"clocked[{index}] = 1'b1; end\n")

        monitors.write("\n  // Report the registers never clocked\n")
        monitors.write("  final begin\n")
        monitors.write("    int count;\n")
        monitors.write("    count = 0;\n")
        monitors.write(f"    for (int index = 0; index < {len(registers)}; index++)\n")
        monitors.write("      if (clocked[index]) count++;\n")
        monitors.write("      else $display(\"UNCLOCKED %0d\", index);\n")
        monitors.write(f"    $display(\"CLOCKED %0d of {len(registers)}\", count);\n")
        monitors.write("  end\n\n")
        monitors.write("endmodule\n")


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="No control output is X or Z after both resets")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to check")
    parser.add_argument("--database", help="a database whose netlist is checked in place of the RTL")
    parser.add_argument("--netlist", help="a netlist to check in place of the RTL")
    parser.add_argument("--patch", help="a patch to apply to a copy of the RTL, for a negative test")
    parser.add_argument("--plusargs", default="", help="settings of the testbench, for a negative test")
    parser.add_argument("--case", help="file of further options, for a negative test")
    arguments = parser.parse_args()
    if arguments.case:
        with open(arguments.case) as case:
            extra = [word for line in case if not line.startswith("#") for word in shlex.split(line)]
        log(f"case {arguments.case}: {' '.join(extra)}")
        arguments = parser.parse_args(sys.argv[1:] + extra)
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    plusargs = shlex.split(arguments.plusargs)
    tops = ["four_state_tb"]

    # Netlist with cell models and clock monitors
    if arguments.database or arguments.netlist:
        global check_name
        check_name = "check-four-state-netlist"
        if arguments.netlist:
            netlist = arguments.netlist
            if not os.path.isfile(netlist):
                log(f"no netlist at {netlist}")
                finish(False, started)
        else:
            netlist = write_netlist(arguments.database, work, started)
        log(f"netlist {netlist}")

        # Spare flip-flops (spare_*) have their clock tied, so they are left out by name
        registers = registers_of(netlist)
        watched = [name for name in registers if not name.lstrip("\\").startswith("spare_")]
        log(f"{len(watched)} flip-flops and latches watched for a rising clock edge, "
            f"{len(registers) - len(watched)} spare flip-flops skipped by name")
        if not watched:
            log(f"no flip-flop or latch found in {netlist}")
            finish(False, started)
        monitors = os.path.join(work, "four_state_clocks.sv")
        write_clock_monitors(monitors, watched)
        cells = os.path.join(work, "cells.v")
        subprocess.run(["sh", "scripts/netlist_sim/cell_models.sh", cells], check=True)
        sources = [cells] + MACRO_MODELS + [netlist, monitors]
        tops.append("four_state_clocks")

        # Leave scan_out unchecked, because in the netlist it carries the
        # last register of each chain, and a data register has no reset
        plusargs = plusargs + ["+scan_out_free"]
        log("compiling the netlist with Icarus Verilog")

    # RTL as written, or a patched copy
    else:
        watched = []
        rtl = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
        if not rtl:
            log(f"no RTL in {arguments.rtl}")
            finish(False, started)
        if arguments.patch:
            copy = os.path.join(work, "patched")
            shutil.rmtree(copy, ignore_errors=True)
            os.makedirs(copy)
            shutil.copytree(arguments.rtl, os.path.join(copy, "rtl"))
            with open(arguments.patch) as patch:
                code = subprocess.run(["patch", "-d", copy, "-p1"], stdin=patch).returncode
            if code != 0:
                log(f"{arguments.patch} does not apply to the RTL")
                finish(False, started)
            rtl = sorted(glob.glob(os.path.join(copy, "rtl", "*.sv")))
            log(f"patched copy of the RTL in {copy}")
        sources = MODELS + rtl
        log(f"compiling {len(rtl)} RTL files with Icarus Verilog")

    # Compile with Icarus Verilog
    image = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as output:
        code = subprocess.run(["iverilog", "-g2012", "-o", image] + [word for top in tops for word in ("-s", top)]
                              + sources + ["scripts/four_state/four_state_tb.sv"], stdout=output,
                              stderr=subprocess.STDOUT).returncode
    if code != 0:
        log(f"compilation failed, see {compile_log}")
        finish(False, started)

    # Simulate from the all-X start
    result = None
    clocked = None
    unclocked = []
    with open(os.path.join(work, "simulation.log"), "w") as output:
        process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("four_state:"):
                print(line, end="", flush=True)
            if line.startswith("FOUR STATE"):
                result = line.split()[2]
            if line.startswith("UNCLOCKED"):
                unclocked.append(watched[int(line.split()[1])].lstrip("\\").rstrip())
            if line.startswith("CLOCKED"):
                clocked = int(line.split()[1])
        process.wait()
    passed = process.returncode == 0 and result == "PASS"

    # Every watched register must have seen its clock rise
    if watched:
        if clocked is None:
            log("the clock monitors gave no result")
            passed = False
        else:
            log(f"{clocked} of {len(watched)} flip-flops and latches clocked")
            if unclocked:
                log(f"{len(unclocked)} never clocked, which leaves them at X: {', '.join(unclocked[:5])}")
                passed = False
    finish(passed, started)


if __name__ == "__main__":
    main()
