"""Power of slider_decap by class, from a table of instance power and the SRAM clock edges."""

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CellModels, Netlist, drivers_and_loads, is_register  # noqa: E402

BUFFER_MACRO = "fakeregfile_128x64"
TABLE_MACROS = ("fakeram_256x64", "fakeram_256x128")
CLOCK_PORTS = ("clk", "ahb_hclk", "scan_clk")

CLASSES = [
    ("buffer_clock_pins", "buffer SRAMs, rclk and wclk pins"),
    ("buffer_other_pins", "buffer SRAMs, other pins and outputs"),
    ("table_srams", "table SRAMs (9)"),
    ("fixed_sram", "fixed SRAM power"),
    ("clock_tree", "clock tree (buffers, inverters, clock gates)"),
    ("registers", "registers"),
    ("logic", "logic"),
    ("hold_cells", "hold cells"),
    ("spares", "spare cells"),
    ("leakage", "leakage, every instance"),
]


def clock_pin_energy(liberty_path):
    """Energy per rising and per falling edge (J) of each clock pin of a Liberty cell."""
    with open(liberty_path) as source:
        text = source.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"?1(\w+)\"?", text)
    if not unit or unit.group(2).lower() != "pf" or not voltage or voltage.group(1) != "V":
        raise ValueError(f"{liberty_path}: energy unit is not pF times V")
    joules = float(unit.group(1)) * 1e-12
    energies = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        edge = {}
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", body)
            values = [float(value) for value in table.group(1).split(",")]
            edge[kind] = sum(values) / len(values) * joules
        energies[match.group(1)] = (edge["rise_power"], edge["fall_power"])
    return energies


def read_instances(path):
    rows = []
    with open(path) as source:
        for row in csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"):
            rows.append((row["instance"].replace("\\", ""), row["cell"], float(row["internal_w"]),
                         float(row["switching_w"]), float(row["leakage_w"])))
    return rows


def clock_tree_cells(netlist_path, kit_models, project_models):
    """Cells between the clock ports and the clock pins of registers and macros, clock gates included."""
    netlist = Netlist(netlist_path)
    models = CellModels(kit_models, project_models)
    missing = models.write(netlist.masters(), os.devnull)
    if missing:
        raise ValueError(f"no cell model for {', '.join(missing)}")
    _, loads = drivers_and_loads(netlist, models)
    found = set()
    queue = [netlist.net(port) for port in CLOCK_PORTS if port in netlist.ports]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = netlist.instances[instance][0]
            if is_register(models, master) or master in models.macros:
                continue
            # A clock gate passes the clock from CLK only, never from its enable
            if master.startswith("ICG") and pin != "CLK":
                continue
            found.add(instance)
            queue.extend(netlist.pin_net(instance, output) for output in models.outputs(master)
                         if netlist.pin_net(instance, output))
    registers = {name for name, (master, _) in netlist.instances.items() if is_register(models, master)}
    return found, registers


def classify(name, cell, clock_tree, registers):
    if cell.startswith(BUFFER_MACRO):
        return "buffer"
    if cell.startswith(TABLE_MACROS):
        return "table_srams"
    if name.startswith("spare_"):
        return "spares"
    if name in clock_tree:
        return "clock_tree"
    if name in registers:
        return "registers"
    if cell.startswith("HB") or "hold" in name:
        return "hold_cells"
    return "logic"


def port_counts(edges_path):
    """Rising edges in the measured window at each SRAM clock pin, with the window's length."""
    with open(edges_path) as source:
        data = json.load(source)
    return data["window_ns"], data["ports"]


def breakdown(rows, clock_tree, registers, ports, window_ns, energies, fixed_mw, srams):
    """Class totals in mW. Macro dynamic power is split by the clock pins' Liberty energy."""
    totals = defaultdict(float)
    count = defaultdict(int)
    for name, cell, internal, switching, leakage in rows:
        group = classify(name, cell, clock_tree, registers)
        totals[group] += (internal + switching) * 1e3
        totals["leakage"] += leakage * 1e3
        count[group] += 1
    clock_mw = {"buffer": 0.0, "table_srams": 0.0}
    for path, port in ports.items():
        rise, fall = energies[port["macro"]][port["pin"]]
        group = "buffer" if port["macro"] == BUFFER_MACRO else "table_srams"
        clock_mw[group] += (rise + fall) * port["edges"] / (window_ns * 1e-9) * 1e3
    totals["buffer_clock_pins"] = clock_mw["buffer"]
    totals["buffer_other_pins"] = totals.pop("buffer", 0.0) - clock_mw["buffer"]
    totals["table_clock_pins"] = clock_mw["table_srams"]
    totals["fixed_sram"] = fixed_mw * srams
    count["buffer_clock_pins"] = sum(1 for port in ports.values() if port["macro"] == BUFFER_MACRO)
    count["table_clock_pins"] = sum(1 for port in ports.values() if port["macro"] != BUFFER_MACRO)
    count["fixed_sram"] = srams
    return totals, count


def format_table(totals, count, reference_mw=None):
    total = sum(totals[key] for key, _ in CLASSES)
    lines = [f"{'class':46s} {'mW':>9s} {'share':>7s}"]
    for key, label in CLASSES:
        lines.append(f"{label:46s} {totals[key]:9.3f} {100 * totals[key] / total:6.1f}%")
        if key == "table_srams":
            lines.append(f"{'  of which clock pins':46s} {totals['table_clock_pins']:9.3f}")
    lines.append(f"{'total':46s} {total:9.3f}")
    if reference_mw is not None:
        lines.append(f"{'reference':46s} {reference_mw:9.3f} {100 * (total - reference_mw) / reference_mw:+6.2f}%")
    return total, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="tab-separated power of each instance, in W")
    parser.add_argument("--netlist", required=True, help="gate netlist of the same layout")
    parser.add_argument("--edges", required=True, help="SRAM clock edges of the window, from power_duty.py or power_window.py")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--models", required=True, help="folder of the project's SRAM and clock gate models")
    parser.add_argument("--fixed-mw", type=float, default=1.5, help="power added for each SRAM")
    parser.add_argument("--reference-mw", type=float, help="total that the sum must reproduce")
    parser.add_argument("--tolerance", type=float, default=0.1, help="allowed difference from the reference, in percent")
    parser.add_argument("--json", help="write the class totals here")
    parser.add_argument("--self-test", action="store_true",
                        help="also run the sum check on the table without its clock tree rows, which must fail")
    args = parser.parse_args()

    project_models = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    clock_tree, registers = clock_tree_cells(args.netlist, args.kit_models, project_models)
    rows = read_instances(args.instances)
    window_ns, ports = port_counts(args.edges)
    energies = {macro: clock_pin_energy(os.path.join(args.liberty_dir, macro + ".lib"))
                for macro in (BUFFER_MACRO,) + TABLE_MACROS}
    srams = sum(1 for _, cell, *_ in rows if cell.startswith((BUFFER_MACRO,) + TABLE_MACROS))
    print(f"{len(rows)} instances, {len(clock_tree)} clock tree cells, {len(registers)} registers, "
          f"{srams} SRAMs, window {window_ns:.3f} ns")
    for macro, pins in sorted(energies.items()):
        print(f"Liberty {macro}: " + ", ".join(f"{pin} {rise * 1e12:.3f} pJ rising, {fall * 1e12:.3f} pJ falling"
                                              for pin, (rise, fall) in sorted(pins.items())))

    totals, count = breakdown(rows, clock_tree, registers, ports, window_ns, energies, args.fixed_mw, srams)
    total, table = format_table(totals, count, args.reference_mw)
    print(table)
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"generated_by": "scripts/power_breakdown.py", "window_ns": window_ns, "total_mw": total,
                       "classes_mw": dict(totals), "instances": dict(count)}, out, indent=2)

    failed = False
    if args.reference_mw is not None:
        difference = 100 * abs(total - args.reference_mw) / args.reference_mw
        failed = difference > args.tolerance
        print(f"{'FAIL' if failed else 'PASS'}  sum {total:.3f} mW against {args.reference_mw:.3f} mW, "
              f"{difference:.3f}% apart, {args.tolerance}% allowed")
        if totals["buffer_other_pins"] < 0 or totals["table_srams"] < totals["table_clock_pins"]:
            print("FAIL  a macro's clock pins take more than the macro's own power")
            failed = True

    if args.self_test and args.reference_mw is not None:
        cut = [row for row in rows if row[0] not in clock_tree]
        cut_totals, cut_count = breakdown(cut, clock_tree, registers, ports, window_ns, energies, args.fixed_mw, srams)
        cut_total = sum(cut_totals[key] for key, _ in CLASSES)
        caught = 100 * abs(cut_total - args.reference_mw) / args.reference_mw > args.tolerance
        print(f"{'PASS' if caught else 'FAIL'}  self-test: without the clock tree the sum is {cut_total:.3f} mW, "
              f"which the check {'rejects' if caught else 'accepts'}")
        failed |= not caught
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
