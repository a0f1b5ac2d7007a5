#!/usr/bin/env python3
# Idle power ratio check

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys
import time

BENCH_FILES = [
    "model/ks_model_pkg.sv",
    "tb/ks_model_selftest_pkg.sv",
    "tb/ks_ports.sv",
    "tb/ks_bench_pkg.sv",
    "tb/ks_tests_pkg.sv",
    "tb/yumberry_ks_tb.sv",
]
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]
RUNS = ["workload", "idle", "idle_started"]
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4"]


def log(text):
    print(f"power: {text}", flush=True)


def finish(passed, started):
    print(f"power: {time.time() - started:.0f} s in all", flush=True)
    print(f"check-idle-power: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


def run(command, log_path, env=None, echo=False):
    """Run a tool with its output in a log, optionally echoed; return its output."""
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env)
        lines = []
        for line in process.stdout:
            log_file.write(line)
            lines.append(line)
            if echo and not line.startswith("- "):
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, "".join(lines)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def final_values(path, end):
    """Value of the ports after each time step of a port log, up to the window's end."""
    values = {}
    with open(path) as log_file:
        for line in log_file:
            fields = line.split()
            if len(fields) == 3 and int(fields[1]) <= end:
                values[int(fields[1])] = fields[2]
    return values


def compare_outputs(recorded_path, replayed_path, end):
    recorded = final_values(recorded_path, end)
    replayed = final_values(replayed_path, end)
    stamps = sorted(set(recorded) | set(replayed))
    current = {"recorded": recorded.get(0), "replayed": replayed.get(0)}
    mismatches = []
    for stamp in stamps:
        if stamp in recorded:
            current["recorded"] = recorded[stamp]
        if stamp in replayed:
            current["replayed"] = replayed[stamp]
        if stamp > 0 and current["recorded"] != current["replayed"]:
            mismatches.append(stamp)
    return len(stamps), mismatches


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load")
    parser.add_argument("--database", default="build/yumberry_ks/7_dplace.odb")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--window-ns", type=int, default=3000)
    parser.add_argument("--settle-ns", type=int, default=500)
    parser.add_argument("--key-beats", type=int, default=500)
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--workload-run", default="workload", choices=RUNS)
    parser.add_argument("--case", help="file of further options, for a negative test")
    arguments = parser.parse_args()
    if arguments.case:
        with open(arguments.case) as case:
            extra = [word for line in case if not line.startswith("#") for word in shlex.split(line)]
        log(f"case {arguments.case}: {' '.join(extra)}")
        arguments = parser.parse_args(sys.argv[1:] + extra)

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(arguments.database):
        log(f"no database at {arguments.database}")
        finish(False, started)
    if arguments.spef and not os.path.isfile(arguments.spef):
        log(f"no parasitics at {arguments.spef}")
        finish(False, started)

    # Take a copy of the database, so that the netlist and the power analysis see the same one
    snapshot = os.path.join(work, "design.odb")
    stamp_path = os.path.join(work, "design.sha256")
    settings = f"{checksum(arguments.database)} {arguments.window_ns} {arguments.settle_ns} {arguments.key_beats} " \
               f"{arguments.period_ns}"
    fresh = os.path.isfile(stamp_path) and open(stamp_path).read() == settings and all(
        os.path.isfile(os.path.join(work, f"{name}.vcd")) for name in RUNS)
    if fresh:
        log(f"recordings in {work} are of this database and these windows, so the simulation is skipped")
    else:
        if os.path.isfile(stamp_path):
            os.remove(stamp_path)
        shutil.copyfile(arguments.database, snapshot)
        log(f"copied {arguments.database} to {snapshot}")

        # Write the netlist and its cell models
        netlist = os.path.join(work, "netlist.v")
        code, _ = run(["openroad", "-no_splash", "-threads", "4", "-exit", "scripts/netlist_sim/write_netlist.tcl"],
                      os.path.join(work, "netlist.log"), env=dict(os.environ, DATABASE=snapshot, NETLIST=netlist))
        if code != 0:
            log("writing the netlist failed, see netlist.log")
            finish(False, started)
        log(f"wrote {netlist}")
        cells = os.path.join(work, "cells.v")
        subprocess.run(["sh", "scripts/netlist_sim/cell_models.sh", cells], check=True)

        # Build the recording top around the bench, and the replay with tracing. The bench itself
        # cannot be traced, because Verilator 5.046 stops with an internal error (V3Localize) on its
        # tasks once --trace is given.
        sources = [cells] + MACRO_MODELS + [netlist]
        builds = [
            ("record", ["--top-module", "idle_power_top", "--timescale", "1ns/1ps", "-Itb", "-Iscripts/idle_power"]
             + sources + BENCH_FILES + ["scripts/idle_power/idle_power_top.sv"]),
            ("replay", ["--trace", "--trace-underscore", "--top-module", "idle_power_replay", "-Iscripts/idle_power"]
             + sources + ["scripts/idle_power/idle_power_replay.v"]),
        ]
        for name, options in builds:
            log(f"building the {name} model with Verilator")
            begun = time.time()
            directory = os.path.join(work, name)
            shutil.rmtree(directory, ignore_errors=True)
            code, _ = run(VERILATOR + ["-Mdir", directory] + options, os.path.join(work, f"{name}_build.log"))
            if code != 0:
                log(f"the {name} build failed, see {name}_build.log")
                finish(False, started)
            log(f"built the {name} model in {time.time() - begun:.0f} s")

        # Record each run of the bench and replay its window into the netlist
        for name in RUNS:
            prefix = os.path.join(work, name)
            log(f"recording +test={name} on the netlist")
            code, output = run([os.path.join(work, "record", "Vidle_power_top"), f"+test={name}",
                                f"+period_ns={arguments.period_ns}", f"+inputs={prefix}.inputs",
                                f"+outputs={prefix}.outputs", f"+window_ns={arguments.window_ns}",
                                f"+settle_ns={arguments.settle_ns}", f"+key_beats={arguments.key_beats}"],
                               f"{prefix}_record.log", echo=True)
            window = [line.split()[2:4] for line in output.splitlines() if line.startswith("POWER WINDOW")]
            if code != 0 or not window:
                log(f"the {name} run gave no window, see {prefix}_record.log")
                finish(False, started)
            start, end = (int(value) for value in window[0])

            log(f"replaying {name} and recording its activity from {start} ps to {end} ps")
            code, _ = run([os.path.join(work, "replay", "Vidle_power_replay"), f"+stimulus={prefix}.inputs",
                           f"+outputs={prefix}.replayed", f"+window_start={start}", f"+window_end={end}",
                           f"+vcd={prefix}.vcd"], f"{prefix}_replay.log", echo=True)
            if code != 0 or not os.path.isfile(f"{prefix}.vcd"):
                log(f"the {name} replay failed, see {prefix}_replay.log")
                finish(False, started)
            steps, mismatches = compare_outputs(f"{prefix}.outputs", f"{prefix}.replayed", end)
            if mismatches:
                log(f"{name}: the replayed outputs differ from the run at {len(mismatches)} of {steps} time steps, "
                    f"first at {mismatches[0]} ps")
                finish(False, started)
            log(f"{name}: replayed outputs equal the run at all {steps} time steps")
            log(f"{name}: {os.path.getsize(prefix + '.vcd') / 1e6:.1f} MB of activity")
        with open(stamp_path, "w") as stamp_file:
            stamp_file.write(settings)

    # Standard-cell power of each window at the slow corner
    vcd = {name: os.path.join(work, f"{name}.vcd") for name in RUNS}
    if arguments.workload_run != "workload":
        log(f"measuring full load on the {arguments.workload_run} window")
    environment = dict(os.environ, BUILD=work, THREADS="4", DATABASE=snapshot, SPEF=arguments.spef,
                       LIMIT=str(arguments.limit), WORKLOAD_VCD=vcd[arguments.workload_run],
                       IDLE_VCD=vcd["idle"], IDLE_STARTED_VCD=vcd["idle_started"])
    log("measuring power in OpenROAD")
    code, output = run(["openroad", "-no_splash", "-exit", "scripts/idle_power/idle_power.tcl"],
                       os.path.join(work, "power.log"), env=environment)
    for line in output.splitlines():
        if line.startswith("power:"):
            print(line, flush=True)
    finish(code == 0 and "power: PASS" in output, started)


if __name__ == "__main__":
    main()
