#!/usr/bin/env python3
"""Supply current in each core cycle around the start of traffic, from one gate-level run of a routed netlist."""

import argparse
import csv
import glob
import json
import os
import re
import shlex
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CellModels, Netlist  # noqa: E402
from power_breakdown import BUFFER_MACRO, clock_pin_energy  # noqa: E402
from power_monitor_log import MONITOR_DIR, read_monitor  # noqa: E402
from power_saif import SCALE_PS, count_toggles, read_header, write_saif  # noqa: E402
from power_window import MACROS, PLATFORM, pin_records, run  # noqa: E402

GENERATOR = "scripts/current_step.py"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TRAFFIC_PHASE = 2
SPANS = (1, 4, 8)
CHARGE_CYCLES = (1, 2, 4, 8)


def stop(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def layout_match(netlist, table_path):
    """Netlist instances that sign-off's table lacks or holds under another master, its own extra logic, its decap."""
    table = {}
    with open(table_path) as source:
        for row in csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"):
            table[row["instance"].replace("\\", "")] = row["cell"]
    differ = [name for name, (master, _) in netlist.instances.items() if table.get(name) != master]
    extra = [name for name, cell in table.items() if name not in netlist.instances and not PHYSICAL.match(cell)]
    decap = sum(1 for cell in table.values() if cell.startswith("DECAP"))
    return differ, extra, decap


def quiet_capacitance(path, corner="TT"):
    table = {}
    with open(path) as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            if row["corner"] == corner:
                table[row["master"]] = float(row["c_quiet_ff_1ghz"])
    return table


def def_decap(def_path):
    counts = Counter()
    inside = False
    cell = re.compile(r"^\s*-\s+\S+\s+(DECAP\w+)\s")
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = cell.match(line)
                if match:
                    counts[match.group(1)] += 1
    return counts


def decap_report(path):
    """Placed decap of the routing stage's report, own and shared, with its cell count and the quiet cells."""
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "all" and len(fields) == 8:
                need, quiet, _, placed, shared, cells, area = (float(value) for value in fields[1:])
                return {"need_pf": need, "quiet_pf": quiet, "placed_pf": placed + shared,
                        "cells": int(cells), "area_um2": area}
    return None


def unannotated_with_loads(netlist, path):
    """Counts of drivers without parasitics and with only part of them, and those of both whose net has a load."""
    with open(path) as source:
        text = source.read()
    found = re.search(r"Found (\d+) unannotated drivers", text)
    partly = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not found or not partly:
        return None, None, []
    port_bits = {bit for port in netlist.ports for bit in netlist.port_bits(port)}
    loaded = []
    for line in text.splitlines():
        name = line.strip().replace("\\", "")
        if not name or name.startswith("Found"):
            continue
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            own = (instance, pin)
            net = netlist.pin_net(instance, pin) if instance in netlist.instances else None
        else:
            own = None
            net = netlist.net(name)
        if net is None:
            continue
        if any(member != own for member in netlist.pins.get(net, [])) or (own and net in port_bits):
            loaded.append(name)
    return int(found.group(1)), int(partly.group(1)), loaded


def rising_edges(vcd_path, scope, port):
    """Times of the port's rising edges in the VCD, in its own unit, and that unit in ns."""
    with open(vcd_path) as source:
        header = read_header(source)
        timescale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
        unit_ns = int(timescale.group(1)) * SCALE_PS[timescale.group(2)] / 1e3 if timescale else 1.0
        code = None
        path = []
        for token in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end|"
                                 r"\$var\s+\w+\s+1\s+(\S+)\s+(\S+)\s+\$end", header):
            if token.group(1):
                path.append(token.group(1))
            elif token.group(0).startswith("$upscope"):
                path.pop()
            elif "/".join(path) == scope and token.group(3) == port:
                code = token.group(2)
        if code is None:
            return [], unit_ns
        edges = []
        now = 0.0
        value = None
        for line in source:
            if line.startswith("#"):
                now = float(line[1:])
            elif line[:1] in "01xzXZ" and line[1:].strip() == code:
                if line[0] == "1" and value == "0":
                    edges.append(now)
                value = line[0]
    return edges, unit_ns


def tool_run(template, environment, log):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "current_step.tcl")
    command = " ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items()) + " " + \
        template.replace("{script}", script).replace("{log}", log)
    return run(command, log + ".out")


def cycle_reports(text):
    """Pins annotated and the power groups (internal, switching, leakage, total in W) of each cycle's report."""
    number = r"([-+\d.eE]+)"
    reports = {}
    for block in re.split(r"^STEP cycle ", text, flags=re.M)[1:]:
        cycle = re.match(r"cycle_([-+]\d+|window)", block)
        annotated = re.search(r"Annotated (\d+) pin activities", block)
        groups = {}
        for name in GROUPS:
            row = re.search(r"^" + name + r"\s+" + r"\s+".join([number] * 4), block, re.M)
            if row:
                groups[name] = [float(value) for value in row.groups()]
        if cycle:
            name = cycle.group(1)
            reports[name if name == "window" else int(name)] = (int(annotated.group(1)) if annotated else None, groups)
    return reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed gate netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the typical corner")
    parser.add_argument("--instances", required=True, help="sign-off's instance power table of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for its decap cells")
    parser.add_argument("--decap-report", required=True, help="the routing stage's decap report")
    parser.add_argument("--capacitance", required=True, help="quiet capacitance by cell master (csv)")
    parser.add_argument("--design", required=True, help="design description with the bench files")
    parser.add_argument("--models", required=True, help="folder of the SRAM and clock gate models")
    parser.add_argument("--duty", required=True, help="phases of the run, from power_duty.py")
    parser.add_argument("--before", type=int, default=16, help="idle cycles before the first traffic beat")
    parser.add_argument("--after", type=int, default=40, help="cycles from the first traffic beat on")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.625")
    parser.add_argument("--core-period-ns", type=float, default=0.625)
    parser.add_argument("--fabric-period-ns", type=float, default=4.0)
    parser.add_argument("--supply", type=float, default=0.70, help="nominal supply, V")
    parser.add_argument("--droop", type=float, default=0.07, help="droop allowed within a cycle, as a fraction of the supply")
    parser.add_argument("--fixed-mw", type=float, default=1.5, help="power added for each SRAM, constant")
    parser.add_argument("--max-unannotated", type=float, default=0.1,
                        help="percent of the loaded nets that may lack parasitics")
    parser.add_argument("--simulate", required=True,
                        help="gate-level simulator command, with {top}, {sources} and {plusargs}")
    parser.add_argument("--route", required=True,
                        help="command that runs an OpenROAD Tcl script, with {script} and {log}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    inputs = {"netlist": args.netlist, "parasitics": args.spef, "sign-off instance table": args.instances,
              "DEF": args.def_file, "decap report": args.decap_report, "cell capacitance": args.capacitance,
              "design description": args.design, "models": args.models, "phases": args.duty}
    print(f"# generated by {GENERATOR} from {args.netlist} and {args.spef}", flush=True)
    missing = [f"{label} {path or '(none)'}" for label, path in inputs.items() if not path or not os.path.exists(path)]
    if missing:
        stop("missing inputs: " + ", ".join(missing))
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    failed = False

    # Window around the first traffic beat
    with open(args.duty) as source:
        duty = json.load(source)
    phases = duty.get("phases", [])
    period = args.core_period_ns
    if len(phases) <= TRAFFIC_PHASE or phases[TRAFFIC_PHASE]["start_ns"] < 0 or args.before < 1 or args.after < 8:
        stop(f"empty window: no traffic phase in {args.duty}, or fewer than 1 idle and 8 traffic cycles asked")
    traffic_ns = phases[TRAFFIC_PHASE]["start_ns"]
    first_beat_ns = traffic_ns - period / 2
    from_ns = first_beat_ns - args.before * period - period / 4
    to_ns = first_beat_ns + args.after * period + period / 4
    if from_ns <= phases[TRAFFIC_PHASE - 1]["start_ns"] or to_ns >= duty["end_ns"]:
        stop(f"empty window: {from_ns:.3f} to {to_ns:.3f} ns does not lie between the start of configuration "
             f"and the end of the run")
    print(f"Traffic starts at {traffic_ns:.3f} ns, window {from_ns:.3f} to {to_ns:.3f} ns", flush=True)

    # Parasitics, checked before the long run
    netlist = Netlist(args.netlist)
    liberty = sorted(path for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for flavour in ("RVT", "LVT", "SLVT")
                     for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
    liberty += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    lef = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lef += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lef += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    with open(args.design) as source:
        bench = json.load(source)["bench"]
    scope = f"{bench['top']}/dut"
    unannotated_path = os.path.join(work, "unannotated.txt")
    environment = {"STEP_LEF": " ".join(lef), "STEP_LIBERTY": " ".join(liberty),
                   "STEP_NETLIST": os.path.abspath(args.netlist), "STEP_TOP": "slider_decap",
                   "STEP_SPEF": os.path.abspath(args.spef), "STEP_UNANNOTATED": unannotated_path,
                   "STEP_SAIF_LIST": "", "STEP_SCOPE": scope, "STEP_CORE_PERIOD_NS": str(period),
                   "STEP_FABRIC_PERIOD_NS": str(args.fabric_period_ns)}
    if os.path.exists(unannotated_path):
        os.remove(unannotated_path)
    code, seconds, text = tool_run(args.route, environment, os.path.join(work, "parasitics.log"))
    unannotated, partial, loaded = (None, None, []) if code or not os.path.exists(unannotated_path) else \
        unannotated_with_loads(netlist, unannotated_path)
    if unannotated is None:
        stop(f"parasitics: the layout tool exited with {code} or gave no annotation count, log {work}/parasitics.log")
    driven = len(netlist.pins)
    share = 100 * len(loaded) / driven
    ok = share <= args.max_unannotated
    print(f"{'PASS' if ok else 'FAIL'}  parasitics: {unannotated} drivers unannotated and {partial} in part, "
          f"{len(loaded)} of them with loads, {share:.2f}% of {driven} nets, {args.max_unannotated}% allowed "
          f"({seconds:.0f} s)", flush=True)
    if not ok:
        stop(f"unannotated nets with loads above {args.max_unannotated}%, first {loaded[:5]}")

    # Layout, sign-off table and decap belong together
    differ, extra, table_decap = layout_match(netlist, args.instances)
    if differ or extra:
        stop(f"the sign-off instance table is of another layout: {len(differ)} netlist instances missing or "
             f"of another master (first {differ[:3]}), {len(extra)} logic instances not in the netlist")
    print(f"PASS  layout: the {len(netlist.instances)} netlist instances stand in sign-off's table with their masters")
    capacitance = quiet_capacitance(args.capacitance)
    counts = def_decap(args.def_file)
    unknown = sorted(master for master in counts if master not in capacitance)
    report = decap_report(args.decap_report)
    if unknown or report is None or not counts:
        stop(f"decap: {len(counts)} decap masters in the DEF, no capacitance for {unknown}, "
             f"report {'read' if report else 'without its total line'}")
    def_pf = sum(count * capacitance[master] for master, count in counts.items()) / 1e3
    def_cells = sum(counts.values())
    agree = def_cells == report["cells"] == table_decap and abs(def_pf - report["placed_pf"]) <= 0.005 * def_pf
    print(f"{'PASS' if agree else 'FAIL'}  decap: DEF {def_cells} cells {def_pf:.3f} pF, routing report "
          f"{report['cells']} cells {report['placed_pf']:.3f} pF, sign-off table {table_decap} cells")
    if not agree:
        stop("the DEF, the decap report and the sign-off table disagree on the decap")

    # Gate-level run, dumped over the window only
    project_models = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    models = CellModels(os.path.join(PLATFORM, "verilog", "stdcell"), project_models)
    cells = os.path.join(work, "cells.v")
    absent = models.write(netlist.masters(), cells)
    if absent:
        stop(f"no cell model for {', '.join(absent)}")
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", MONITOR_DIR)
    monitor = [os.path.normpath(os.path.join(here, name)) for name in ("power_monitor.sv", "power_window.sv")]
    model_names = {os.path.basename(path) for path in project_models}
    bench_files = [path for path in bench["files"] if os.path.basename(path) not in model_names]
    sources = bench_files + [args.netlist, cells] + project_models + monitor
    vcd = os.path.join(work, "window.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    plusargs = f"{args.plusargs} +power_vcd={vcd} +power_from_ns={from_ns:.3f} +power_to_ns={to_ns:.3f}"
    command = (args.simulate.replace("{top}", bench["top"])
               .replace("{sources}", " ".join(shlex.quote(path) for path in sources))
               .replace("{plusargs}", plusargs))
    code, seconds, text = run(command, os.path.join(work, "gates.log"))
    monitored = read_monitor(text)
    if code != 0 or monitored is None or not re.search(r"^POWER window to_ns", text, re.M) or not os.path.exists(vcd):
        stop(f"gate-level run: exit {code}, log {work}/gates.log")
    gate_traffic_ns = monitored["phases"][TRAFFIC_PHASE]["start_ns"] if len(monitored["phases"]) > TRAFFIC_PHASE else -1
    if abs(gate_traffic_ns - traffic_ns) > 0.001:
        stop(f"the gate-level run starts traffic at {gate_traffic_ns:.3f} ns, the phases at {traffic_ns:.3f} ns")
    print(f"PASS  gate-level run: {seconds:.0f} s, traffic at {gate_traffic_ns:.3f} ns as in the phases", flush=True)

    # Cycles between rising edges of the core clock
    start = time.time()
    edges, unit_ns = rising_edges(vcd, scope, "clk")
    cycle_zero = max((index for index, edge in enumerate(edges) if edge * unit_ns < traffic_ns), default=None)
    cycles = []
    if cycle_zero is not None:
        for index in range(len(edges) - 1):
            number = index - cycle_zero
            if -args.before <= number < args.after:
                cycles.append((number, edges[index], edges[index + 1]))
    lengths = [(end - begin) * unit_ns for _, begin, end in cycles]
    if len(cycles) != args.before + args.after or any(abs(length - period) > 0.002 for length in lengths):
        stop(f"empty window: {len(cycles)} whole core cycles in the dump, {args.before + args.after} expected, "
             f"lengths {min(lengths, default=0):.3f} to {max(lengths, default=0):.3f} ns")
    print(f"Cycle 0, in which the first beat is taken, starts at {cycles[args.before][1] * unit_ns:.3f} ns")

    # Activity of each cycle, and of the whole window as a check on the split
    energies = {macro: clock_pin_energy(os.path.join(PLATFORM, "lib", "NLDM", macro + ".lib")) for macro in MACROS}
    clock_pins = [(name, master, pin, netlist.pin_net(name, pin)) for name, (master, _) in netlist.instances.items()
                  if master in energies for pin in energies[master]]
    srams = sum(1 for master, _ in netlist.instances.values() if master in MACROS)
    saif_dir = os.path.join(work, "cycles")
    os.makedirs(saif_dir, exist_ok=True)
    saifs = []
    activity = {}
    # The bounds sit half a dump unit before each rising edge, because the
    # toggle count takes only changes after its start, and a zero-delay edge's
    # changes belong to the cycle that it opens
    half_unit = 0.5 * unit_ns
    for number, begin, end in cycles:
        records, _ = count_toggles(vcd, scope, begin * unit_ns - half_unit, end * unit_ns - half_unit)
        ports, instances, written = pin_records(netlist, records)
        path = os.path.join(saif_dir, f"cycle_{number:+04d}.saif")
        write_saif(path, scope, end - begin, unit_ns, ports, instances, GENERATOR)
        saifs.append(path)
        by_net = {}
        for name, record in records.items():
            by_net.setdefault(netlist.net(name), record)
        sram_energy = 0.0
        sram_edges = Counter()
        for _, master, pin, net in clock_pins:
            record = by_net.get(net)
            toggles = record[5] if record else 0
            rise, fall = energies[master][pin]
            sram_energy += toggles / 2 * (rise + fall)
            sram_edges["buffer" if master == BUFFER_MACRO else "table"] += toggles // 2
        activity[number] = {"pins": written + len(ports), "toggles": sum(record[5] for record in records.values()),
                            "sram_clock_j": sram_energy, "buffer_edges": sram_edges["buffer"],
                            "table_edges": sram_edges["table"]}
    window_begin, window_end = cycles[0][1], cycles[-1][2]
    records, _ = count_toggles(vcd, scope, window_begin * unit_ns - half_unit, window_end * unit_ns - half_unit)
    ports, instances, _ = pin_records(netlist, records)
    path = os.path.join(saif_dir, "cycle_window.saif")
    write_saif(path, scope, window_end - window_begin, unit_ns, ports, instances, GENERATOR)
    saifs.append(path)
    window_toggles = sum(record[5] for record in records.values())
    split_toggles = sum(activity[number]["toggles"] for number, _, _ in cycles)
    saif_list = os.path.join(work, "saifs.txt")
    with open(saif_list, "w") as out:
        out.write("\n".join(saifs) + "\n")
    ok = split_toggles == window_toggles
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  activity: {split_toggles} toggles in the {len(cycles)} cycles, "
          f"{window_toggles} in the whole window, {len(clock_pins)} SRAM clock pins ({time.time() - start:.0f} s)",
          flush=True)

    # Power of each cycle
    environment["STEP_SAIF_LIST"] = saif_list
    code, seconds, text = tool_run(args.route, environment, os.path.join(work, "power.log"))
    reports = cycle_reports(text)
    numbers = [number for number, _, _ in cycles]
    if code != 0 or "STEP done" not in text or sorted(reports, key=str) != sorted(numbers + ["window"], key=str):
        stop(f"power run: exit {code}, {len(reports)} of {len(cycles)} cycle reports, log {work}/power.log")
    least = min(annotated or 0 for annotated, _ in reports.values())
    pins = max(activity[number]["pins"] for number, _, _ in cycles)
    ok = least >= 0.99 * pins and all("Total" in groups and "Macro" in groups for _, groups in reports.values())
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  activity: at least {least} of {pins} pins took the recorded activity in "
          f"every cycle, 99% needed ({seconds:.0f} s)")
    if ok:
        for path in saifs:
            os.remove(path)

    # Current by cycle
    volts = args.supply
    rows = []
    for (number, begin, end), length in zip(cycles, lengths):
        _, groups = reports[number]
        seconds_long = length * 1e-9
        total = groups["Total"][3]
        sram_clock = activity[number]["sram_clock_j"] / seconds_long
        macro_dynamic = groups["Macro"][0] + groups["Macro"][1]
        cells_dynamic = sum(groups[name][0] + groups[name][1] for name in ("Sequential", "Combinational", "Clock"))
        if sram_clock > groups["Macro"][0] * 1.001 + 1e-9:
            failed = True
            print(f"FAIL  cycle {number}: SRAM clock pins {sram_clock * 1e3:.3f} mW over the macros' "
                  f"{groups['Macro'][0] * 1e3:.3f} mW")
        rows.append({"cycle": number, "start_ns": begin * unit_ns, "length_ns": length,
                     "total_ma": total / volts * 1e3, "cells_ma": cells_dynamic / volts * 1e3,
                     "sram_clock_ma": sram_clock / volts * 1e3,
                     "sram_other_ma": (macro_dynamic - sram_clock) / volts * 1e3,
                     "leakage_ma": groups["Total"][2] / volts * 1e3,
                     "buffer_edges": activity[number]["buffer_edges"], "table_edges": activity[number]["table_edges"],
                     "toggles": activity[number]["toggles"]})
    window_ma = reports["window"][1]["Total"][3] / volts * 1e3
    mean_ma = sum(row["total_ma"] * row["length_ns"] for row in rows) / sum(lengths)
    ok = abs(mean_ma - window_ma) <= 0.005 * window_ma
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  power: the cycles' mean {mean_ma:.3f} mA against {window_ma:.3f} mA from "
          f"the whole window's activity, 0.5% allowed")
    idle = [row for row in rows if row["cycle"] < 0]
    idle_ma = sum(row["total_ma"] for row in idle) / len(idle)
    for row in rows:
        row["above_idle_ma"] = row["total_ma"] - idle_ma
    if not any(row["buffer_edges"] for row in rows if row["cycle"] >= 0):
        failed = True
        print("FAIL  empty window: no buffer SRAM clock edge after the first beat")

    allowance_ma = args.fixed_mw * srams / volts
    idle_spread = max(row["total_ma"] for row in idle) - min(row["total_ma"] for row in idle)
    print(f"Idle: {idle_ma:.2f} mA mean over cycles {-args.before} to -1 (spread {idle_spread:.2f} mA), "
          f"{idle_ma + allowance_ma:.2f} mA with the SRAM allowance of {args.fixed_mw * srams:.1f} mW, "
          f"at {volts:.2f} V, which every cycle carries alike")
    columns = ["cycle", "start_ns", "total_ma", "above_idle_ma", "cells_ma", "sram_clock_ma", "sram_other_ma",
               "leakage_ma", "buffer_edges", "table_edges"]
    print(f"{'cycle':>5s} {'start ns':>10s} {'total mA':>9s} {'over idle':>9s} {'cells':>8s} {'SRAM clk':>8s} "
          f"{'SRAM rest':>9s} {'leakage':>8s} {'buffer':>6s} {'table':>5s}")
    for row in rows:
        print(f"{row['cycle']:5d} {row['start_ns']:10.3f} {row['total_ma']:9.2f} {row['above_idle_ma']:+9.2f} "
              f"{row['cells_ma']:8.2f} {row['sram_clock_ma']:8.2f} {row['sram_other_ma']:9.2f} "
              f"{row['leakage_ma']:8.2f} {row['buffer_edges']:6d} {row['table_edges']:5d}")
    with open(os.path.join(work, "cycles.tsv"), "w") as out:
        out.write(f"# generated by {GENERATOR}: supply current of each core cycle, mA at {volts:.2f} V, TT\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(str(row[key]) if isinstance(row[key], int) else f"{row[key]:.4f}" for key in columns) + "\n")

    # Step and its charge
    currents = [row["total_ma"] for row in rows]
    steps = {}
    for span in SPANS:
        rise, index, later = max((currents[later] - currents[index], index, later) for index in range(len(currents))
                                 for later in range(index + 1, min(index + span, len(currents) - 1) + 1))
        mean, first = max((sum(currents[index:index + span]) / span, index) for index in range(len(currents) - span + 1))
        steps[span] = {"rise_ma": rise, "from_cycle": rows[index]["cycle"], "to_cycle": rows[later]["cycle"],
                       "mean_over_idle_ma": mean - idle_ma, "mean_from_cycle": rows[first]["cycle"]}
        print(f"Step within {span} cycle{'s' if span > 1 else ''}: {rise:+.2f} mA, cycle {rows[index]['cycle']} "
              f"to {rows[later]['cycle']}; largest {span}-cycle mean {mean - idle_ma:+.2f} mA over idle, "
              f"from cycle {rows[first]['cycle']}")
    traffic = [row for row in rows if row["cycle"] >= 0]
    swing_v = args.droop * volts
    decap_pc = def_pf * swing_v
    quiet_pc = (def_pf + report["quiet_pf"]) * swing_v
    print(f"Decap: {def_cells} cells, {def_pf:.2f} pF at TT, {decap_pc:.3f} pC within {100 * args.droop:.0f}% "
          f"of {volts:.2f} V ({1e3 * swing_v:.0f} mV); with the routing stage's {report['quiet_pf']:.2f} pF of "
          f"quiet cells, {quiet_pc:.3f} pC")
    print(f"The decap alone carries the largest one-cycle rise ({steps[1]['rise_ma']:.2f} mA) for "
          f"{decap_pc / steps[1]['rise_ma'] * 1e3:.0f} ps")
    charges = {}
    print(f"{'cycles':>6s} {'charge pC':>10s} {'mean mA':>8s} {'over decap':>10s} {'decap holds':>11s} "
          f"{'with quiet cells':>16s}")
    for count in CHARGE_CYCLES:
        charge = sum(row["above_idle_ma"] * row["length_ns"] for row in traffic[:count])
        charges[count] = charge
        held = [100 * part / charge if charge > 0 else float("inf") for part in (decap_pc, quiet_pc)]
        print(f"{count:6d} {charge:10.2f} {charge / sum(row['length_ns'] for row in traffic[:count]):8.2f} "
              f"{charge / decap_pc:10.1f} {held[0]:10.1f}% {held[1]:15.1f}%")
    with open(os.path.join(work, "current_step.json"), "w") as out:
        json.dump({"generated_by": GENERATOR, "netlist": args.netlist, "spef": args.spef,
                   "traffic_ns": traffic_ns, "supply_v": volts, "idle_ma": idle_ma, "allowance_ma": allowance_ma,
                   "steps": steps, "charge_pc": charges, "decap_pf": def_pf, "decap_cells": def_cells,
                   "decap_pc": decap_pc, "quiet_pf": report["quiet_pf"], "cycles": rows}, out, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
