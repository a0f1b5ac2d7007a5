#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]


def log(text):
    print(f"scan: {text}", flush=True)


def finish(passed, started):
    print(f"scan: {time.time() - started:.0f} s in all", flush=True)
    print(f"check-scan-shift: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


def read_chains(path):
    """Register names of each chain in shift order, lockup latches left out."""
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 2:
                name = fields[1].replace("\\[", "[").replace("\\]", "]")
                chains.setdefault(int(fields[0]), []).append(name)
    return chains


def instance_names(netlist):
    names = set()
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s+\w+\s+\\?(\S+)\s+\(", line)
            if match:
                names.add(match.group(1))
    return names


def scan_flip_flops(netlist):
    """Instance names of the netlist's scan flip-flops (SDFH cells)."""
    names = []
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*SDFH\w*\s+\\?(\S+)\s+\(", line)
            if match:
                names.append(match.group(1))
    return names


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of a netlist")
    parser.add_argument("--database", default="build/yumberry_ks/7_dplace.odb")
    parser.add_argument("--netlist", help="a netlist to use in place of the database's")
    parser.add_argument("--chains", default="build/yumberry_ks/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=32)
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Netlist from the database unless one is given
    if arguments.netlist:
        netlist = arguments.netlist
        if not os.path.isfile(netlist):
            log(f"no netlist at {netlist}")
            finish(False, started)
    else:
        if not os.path.isfile(arguments.database):
            log(f"no database at {arguments.database}")
            finish(False, started)
        netlist = os.path.join(work, "netlist.v")
        with open(os.path.join(work, "netlist.log"), "w") as output:
            code = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit",
                                   "scripts/netlist_sim/write_netlist.tcl"], stdout=output, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, DATABASE=arguments.database, NETLIST=netlist)).returncode
        if code != 0:
            log(f"writing the netlist of {arguments.database} failed, see {work}/netlist.log")
            finish(False, started)
    log(f"netlist {netlist}")

    # Chain lengths from the flow's listing
    if not os.path.isfile(arguments.chains):
        log(f"no chain listing at {arguments.chains}")
        finish(False, started)
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(CHAINS)):
        log(f"{arguments.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        finish(False, started)
    names = instance_names(netlist)
    missing = [name for chain in chains.values() for name in chain if name not in names]
    if missing:
        log(f"{len(missing)} registers of {arguments.chains} are not in the netlist (first {missing[0]}), "
            f"so the listing is of another run of the flow")
        finish(False, started)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    log(f"{sum(lengths)} registers in {CHAINS} chains of {min(lengths)} to {max(lengths)}, from {arguments.chains}")

    # Every scan flip-flop but the spares must be in a chain. Spare
    # flip-flops (spare_*) have their clock tied and are skipped by name.
    flip_flops = scan_flip_flops(netlist)
    spares = [name for name in flip_flops if name.startswith("spare_")]
    listed = {name for chain in chains.values() for name in chain}
    unchained = [name for name in flip_flops if not name.startswith("spare_") and name not in listed]
    log(f"{len(flip_flops)} scan flip-flops in the netlist, {len(spares)} spare flip-flops skipped by name")
    if not flip_flops:
        log(f"no scan flip-flop found in {netlist}")
        finish(False, started)
    if unchained:
        log(f"{len(unchained)} scan flip-flops are not in the chains: {', '.join(unchained[:5])}")
        finish(False, started)

    # Every register passes QN to the next SI, so a chain inverts once for each register
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+inversion{chain}={lengths[chain] % 2}" for chain in range(CHAINS)]
    plusargs += [f"+margin={arguments.margin}"]

    # Compile and shift
    cells = os.path.join(work, "cells.v")
    subprocess.run(["sh", "scripts/netlist_sim/cell_models.sh", cells], check=True)
    image = os.path.join(work, "scan_shift.vvp")
    log("compiling with Icarus Verilog")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as output:
        code = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", cells] + MACRO_MODELS
                              + [netlist, "scripts/scan_shift/scan_shift_tb.v"], stdout=output,
                              stderr=subprocess.STDOUT).returncode
    if code != 0:
        log(f"compilation failed, see {compile_log}")
        finish(False, started)
    log("shifting with scan_en at 1 and both clock ports on one 10 ns clock")
    result = None
    with open(os.path.join(work, "simulation.log"), "w") as output:
        process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan:"):
                print(line, end="", flush=True)
            if line.startswith("SCAN SHIFT"):
                result = line.split()[2]
        process.wait()
    finish(process.returncode == 0 and result == "PASS", started)


if __name__ == "__main__":
    main()
