"""Phases of the workload run and the duty of each SRAM port's enable in them, from an RTL simulation."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from power_monitor_log import MONITOR_DIR, read_monitor, window_record

BUFFER_MACRO = "fakeregfile_128x64"
BUFFER_PORTS = 32
TABLE_PORTS = 9


def simulate(template, top, sources, plusargs, log_path):
    command = (template.replace("{top}", top)
               .replace("{sources}", " ".join(shlex.quote(path) for path in sources))
               .replace("{plusargs}", plusargs))
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        code = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT, executable="/bin/bash")
    with open(log_path) as log:
        return code, log.read()


def port_group(path, port):
    """Buffer ports by bank and port; table SRAMs by their own name."""
    if port["macro"] != BUFFER_MACRO:
        return re.sub(r"\.u_macro/clk$", "", path)
    bank = "even" if ".u_even." in path else "odd"
    return f"buffer read, {bank} bank" if port["pin"] == "rclk" else f"buffer write, {bank} bank"


def check(run, code, text, gated=False):
    """Failures of a run, as text; none for a good run."""
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    if "BENCH PASS" not in text:
        failures.append("the bench did not pass")
    if run is None:
        return failures + ["the monitor printed nothing"]
    buffers = sum(1 for port in run["ports"].values() if port["macro"] == BUFFER_MACRO)
    tables = len(run["ports"]) - buffers
    if buffers != BUFFER_PORTS or tables != TABLE_PORTS:
        failures.append(f"{buffers} buffer and {tables} table SRAM ports counted, {BUFFER_PORTS} and {TABLE_PORTS} expected")
    if len(run["phases"]) != 5 or any(phase["start_ns"] < 0 for phase in run["phases"]):
        failures.append("a phase of the workload was never reached")
    cycles = sum(phase["cycles"] for phase in run["phases"])
    # A free-running buffer clock has an edge every core cycle, and a gated
    # one an edge in exactly the cycles whose access it performs, once reset
    # has set the enables (the first phase is the reset)
    for path, port in run["ports"].items():
        if port["macro"] != BUFFER_MACRO:
            continue
        if not gated and sum(port["phase_edges"]) != cycles:
            failures.append(f"{path}: {sum(port['phase_edges'])} clock edges in {cycles} core cycles")
            break
        if gated and sum(port["phase_edges"][1:]) != sum(port["phase_enabled"][1:]):
            failures.append(f"{path}: {sum(port['phase_edges'][1:])} clock edges for "
                            f"{sum(port['phase_enabled'][1:])} accesses after reset")
            break
    return failures


def tables(run):
    total_ns = run["end_ns"]
    lines = [f"{'phase':26s} {'start ns':>10s} {'end ns':>10s} {'length ns':>10s} {'share':>7s} {'cycles':>7s}"]
    for phase in run["phases"]:
        length = phase["end_ns"] - phase["start_ns"]
        lines.append(f"{phase['name']:26s} {phase['start_ns']:10.3f} {phase['end_ns']:10.3f} {length:10.3f} "
                     f"{100 * length / total_ns:6.2f}% {phase['cycles']:7d}")
    lines.append(f"{'whole run':26s} {0.0:10.3f} {total_ns:10.3f} {total_ns:10.3f} {100.0:6.2f}% "
                 f"{sum(phase['cycles'] for phase in run['phases']):7d}")

    groups = defaultdict(list)
    for path, port in sorted(run["ports"].items()):
        groups[port_group(path, port)].append(port)
    cycles = [phase["cycles"] for phase in run["phases"]]
    lines.append("")
    lines.append("Enable duty: enabled rising clock edges over core cycles, by phase")
    lines.append(f"{'port':34s} {'pins':>4s} " + " ".join(f"{name[:12]:>12s}" for name in
                 ["reset", "config", "DX2 frames", "mixed load", "after", "whole run"]))
    for name, ports in groups.items():
        same = all(port["phase_enabled"] == ports[0]["phase_enabled"] for port in ports)
        enabled = ports[0]["phase_enabled"]
        duty = [enabled[p] / cycles[p] if cycles[p] else 0.0 for p in range(len(cycles))]
        whole = sum(enabled) / sum(cycles)
        lines.append(f"{name:34s} {len(ports):4d} " + " ".join(f"{100 * value:11.2f}%" for value in duty + [whole])
                     + ("" if same else "  (columns differ, first shown)"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL and bench files")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top}, {sources} and {plusargs} standing for the bench, "
                             "its files and its plusargs")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.7092")
    parser.add_argument("--models", help="folder of the SRAM and cell models, by default the bench's models folder")
    parser.add_argument("--work", required=True, help="directory for the log and the results")
    parser.add_argument("--gated", action="store_true",
                        help="the buffer SRAM clocks are gated by their port enables")
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy of the log with one port and the pass line taken out, which must fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as source:
        design = json.load(source)
    bench = design["bench"]
    models_dir = args.models or os.path.join(os.path.dirname(bench["files"][-1]), "models")
    models = sorted(os.path.join(models_dir, name) for name in os.listdir(models_dir)
                    if name.endswith(".sv") and name not in {os.path.basename(path) for path in bench["files"]})
    monitor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", MONITOR_DIR, "power_monitor.sv")
    sources = design["files"] + bench["files"] + models + [os.path.normpath(monitor)]

    log_path = os.path.join(args.work, "rtl.log")
    code, text = simulate(args.simulate, bench["top"], sources, args.plusargs, log_path)
    run = read_monitor(text)
    failures = check(run, code, text, args.gated)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1

    print(f"Run {args.plusargs}: {run['end_ns']:.3f} ns, {run['frames_in']} frames in, {run['frames_out']} out "
          f"of the mixed load, log {log_path}")
    print(tables(run))
    run["generated_by"] = "scripts/power_duty.py"
    with open(os.path.join(args.work, "duty.json"), "w") as out:
        json.dump(run, out, indent=1)
    with open(os.path.join(args.work, "edges_whole_run.json"), "w") as out:
        json.dump(window_record(run, run["end_ns"], "scripts/power_duty.py"), out, indent=1)
    print("PASS  duty: every port counted in every phase, "
          + ("every buffer clock edge with its access" if args.gated else "every buffer clock every cycle"))

    if args.self_test:
        lines = text.splitlines()
        port_line = next(index for index, line in enumerate(lines) if line.startswith("POWER port"))
        broken = "\n".join(line for index, line in enumerate(lines)
                           if index != port_line and line != "BENCH PASS")
        caught = check(read_monitor(broken), 0, broken, args.gated)
        print(f"{'PASS' if len(caught) == 2 else 'FAIL'}  self-test: the cut log fails with: " + "; ".join(caught))
        if len(caught) != 2:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
