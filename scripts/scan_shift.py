#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the gate netlist and hold it to the recorded chains."""

import argparse
import os
import re
import sys

from gate_netlist import (BUFFERS, INVERTERS, CellModels, Netlist, Results, clock_domain, drivers_and_loads,
                          first_lines, simulate)

HEADER_BITS = 16
BENCH = "scan_shift_tb"
SPARE = re.compile(r"^spare_c\d+_")


def read_chains(path):
    chains = {}
    with open(path) as text:
        current = None
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"domain": words[2], "length": int(words[3]), "scan_in": words[4],
                                   "scan_out": words[5], "out_inverted": int(words[7]), "flops": [], "inverted": [],
                                   "sync_first": []}
            else:
                chain = chains[current]
                chain["flops"].append(words[1].replace("\\", ""))
                chain["inverted"].append(int(words[2]))
                if "sync_first" in words[3:]:
                    chain["sync_first"].append(words[1].replace("\\", ""))
    return chains


def pattern(chain, length):
    """A one-hot header that marks the chain, then 0011 repeated over the chain's length."""
    header = [1 if bit == chain else 0 for bit in range(HEADER_BITS)]
    return header + [(bit // 2) % 2 for bit in range(length)]


# Netlist tracing

def trace_chains(netlist, models, chains):
    """Follow scan_in through buffers, inverters and scan flops to the next scan_in or scan_out."""
    drivers, loads = drivers_and_loads(netlist, models)
    port_of = {netlist.net(bit): bit for bit in netlist.port_bits("scan_out")}

    def next_stop(net):
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_of:
                stops.append((port_of[net], parity))
            for instance, pin in loads[net]:
                master = netlist.instances[instance][0]
                if pin == "SI":
                    stops.append((instance, parity))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    output = netlist.pin_net(instance, "Y")
                    if output:
                        queue.append((output, parity ^ bool(INVERTERS.match(master))))
        return stops

    traced = {}
    for index, chain in chains.items():
        flops, inverted, problems = [], [], []
        stops = next_stop(netlist.net(chain["scan_in"]))
        parity = 0
        while True:
            if len(stops) != 1:
                where = flops[-1] if flops else chain["scan_in"]
                problems.append(f"{where} reaches {len(stops)} scan inputs or outputs")
                break
            stop, hops = stops[0]
            parity ^= hops
            if stop in netlist.port_bits("scan_out"):
                if stop != chain["scan_out"]:
                    problems.append(f"ends on {stop}")
                break
            if stop in flops or len(flops) > 2 * chain["length"] + HEADER_BITS:
                problems.append(f"loops back to {stop}")
                break
            flops.append(stop)
            inverted.append(parity)
            parity ^= 1
            stops = next_stop(netlist.pin_net(stop, "QN"))
        traced[index] = {"flops": flops, "inverted": inverted, "out_inverted": parity, "problems": problems}
    return traced, drivers, loads


def crossing_source(netlist, models, drivers, domain, flop, logic_too):
    """A register of the other domain that feeds D through buffers only, or through any logic if asked."""
    own = domain.get(flop)
    queue = [netlist.pin_net(flop, "D")]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen or net not in drivers:
            continue
        seen.add(net)
        instance, _ = drivers[net]
        master = netlist.instances[instance][0]
        if instance in domain:
            if domain[instance] != own:
                return instance
            continue
        if master in models.macros:
            continue
        if BUFFERS.match(master) or INVERTERS.match(master):
            queue.append(netlist.pin_net(instance, "A"))
        elif logic_too:
            queue.extend(netlist.pin_net(instance, pin) for pin in models.directions[master]
                         if models.directions[master][pin] == "input")
    return None


def check_structure(results, netlist, models, chains, label):
    traced, drivers, loads = trace_chains(netlist, models, chains)
    domain = {flop: "core" for flop in clock_domain(netlist, models, loads, "clk")}
    domain.update({flop: "fabric" for flop in clock_domain(netlist, models, loads, "ahb_hclk")})
    scan_flops = {name for name, (master, _) in netlist.instances.items() if "SI" in models.directions.get(master, {})}
    # Spare flops stand off the chains, with SI tied, until a fix in metal
    # stitches one in, which then counts as a chain flop
    on_chains = [flop for chain in traced.values() for flop in chain["flops"]]
    spares = {name for name in scan_flops if SPARE.match(name)} - set(on_chains)
    scan_flops -= spares
    every = set(on_chains) == scan_flops and len(on_chains) == len(scan_flops)
    results.report(f"{label} scan flops on chains", every,
                   f"{len(scan_flops)} scan flops in the netlist, {len(on_chains)} on the traced chains, "
                   f"{len(scan_flops - set(on_chains))} off them, {len(spares)} spare flops apart")

    for index, chain in sorted(chains.items()):
        found = traced[index]
        problems = list(found["problems"])
        if len(found["flops"]) != chain["length"] or len(chain["flops"]) != chain["length"]:
            problems.append(f"length {len(found['flops'])} in the netlist, {chain['length']} recorded "
                            f"with {len(chain['flops'])} listed")
        moved = next((position for position, (a, b) in enumerate(zip(found["flops"], chain["flops"])) if a != b), None)
        if moved is not None:
            problems.append(f"position {moved} holds {found['flops'][moved]}, recorded {chain['flops'][moved]}")
        recorded = chain["inverted"][:len(found["inverted"])]
        if found["inverted"] != recorded or found["out_inverted"] != chain["out_inverted"]:
            problems.append(f"inversions differ from the record (scan_out inverted {found['out_inverted']}, "
                            f"recorded {chain['out_inverted']})")
        strays = [flop for flop in found["flops"] if domain.get(flop) != chain["domain"]]
        if strays:
            problems.append(f"{len(strays)} flops outside the {chain['domain']} domain, first {strays[0]} "
                            f"({domain.get(strays[0], 'no domain')})")
        last = found["flops"][-1] if found["flops"] else None
        first_stage = last and crossing_source(netlist, models, drivers, domain, last, False)
        if first_stage or last in chain["sync_first"]:
            source = first_stage or "the other domain"
            problems.append(f"ends on the synchronizer first stage {last}, fed from {source}")
        results.report(f"{label} chain {index} structure", not problems, "; ".join(problems) if problems else
                       f"{chain['domain']}, {len(found['flops'])} flops as recorded, scan_out inverted "
                       f"{found['out_inverted']}, ends on {last}")
        captured = last and not first_stage and crossing_source(netlist, models, drivers, domain, last, True)
        if captured:
            results.note(f"{label} chain {index}: its last flop {last} captures {captured} "
                         "of the other domain through logic")
    return traced


# Simulation

def write_bench(path, netlist, cycles, stimulus_path):
    inputs = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "ahb_hresetn": 1}
    lines = [f"// Generated by scripts/scan_shift.py: shift bench for {os.path.basename(netlist.path)}",
             "`timescale 1ns/1ps", f"module {BENCH};", "", "  // Shift mode, other inputs quiet"]
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            lines.append(f"  logic{width} {name} = '{inputs.get(name, 0)};")
        else:
            lines.append(f"  wire{width} {name};")
    lines.append(f"  logic [15:0] stimulus [0:{cycles - 1}];")
    lines.append("")
    lines.append("  slider_decap dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in netlist.ports))
    lines.append("  );")
    lines.append(f"""
  initial begin
    $readmemb("{stimulus_path}", stimulus);
    #5;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #5 $display("shift %0d %b", cycle, scan_out);
      scan_clk = 1;
      #5 scan_clk = 0;
    end
    #5 $display("shift %0d %b", {cycles}, scan_out);
    $finish;
  end

endmodule""")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_shift(results, netlist, chains, work, models_file, project_models, template, label):
    cycles = max(2 * chain["length"] + HEADER_BITS for chain in chains.values()) + 4
    patterns = {index: pattern(index, chain["length"]) for index, chain in chains.items()}
    stimulus = os.path.join(work, f"{label}.stimulus.mem")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            bits = [patterns[index][cycle] if index in patterns and cycle < len(patterns[index]) else 0
                    for index in range(15, -1, -1)]
            out.write("".join(str(bit) for bit in bits) + "\n")
    bench = os.path.join(work, f"{label}.{BENCH}.sv")
    write_bench(bench, netlist, cycles, os.path.abspath(stimulus))
    log = os.path.join(work, f"{label}.sim.log")
    code, seconds, output = simulate(template, BENCH, [bench, netlist.path, models_file] + project_models, log)
    print(f"Simulation of {label}: {seconds:.0f} s, log {log}", flush=True)

    samples = {}
    for match in re.finditer(r"^shift (\d+) ([01xzXZ]{16})\s*$", output, re.M):
        samples[int(match.group(1))] = match.group(2).lower()
    if code != 0 or len(samples) != cycles + 1:
        results.report(f"{label} simulation", False, f"exit {code}, {len(samples)} of {cycles + 1} samples\n"
                       + first_lines(output))
        return

    for index, chain in sorted(chains.items()):
        length = chain["length"]
        column = 15 - index
        stream = [samples[cycle][column] for cycle in range(cycles + 1)]
        known = next((cycle for cycle, value in enumerate(stream) if value in "01"), None)
        expected = [str(bit ^ chain["out_inverted"]) for bit in patterns[index]]
        delivered = stream[length:length + len(expected)]
        wrong = [offset for offset, (a, b) in enumerate(zip(delivered, expected)) if a != b]
        ok = known == length and not wrong and len(delivered) == len(expected)
        detail = (f"{len(expected)} bits out after {length} shifts, first known after {known}"
                  + (f", first wrong bit {wrong[0]} of {len(expected)} ({len(wrong)} wrong)" if wrong else ""))
        results.report(f"{label} shift chain {index}", ok, detail)


# Deliberate fault

def swap_links(source, target, flops):
    """Copy the netlist with the scan inputs of two flops of one chain exchanged."""
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    with open(source) as text:
        content = text.read()
    spans = {}
    for flop in (first, second):
        escaped = re.escape("\\" + flop) + r"\s+\("
        instance = re.search(escaped, content) or re.search(r"(?<![\w\\])" + re.escape(flop) + r"\s*\(", content)
        if not instance:
            sys.exit(f"FAIL  self-test: no instance {flop} in {source}")
        end = content.index(";", instance.end())
        si = re.compile(r"\.SI\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)").search(content, instance.end(), end)
        spans[flop] = (si.start(1), si.end(1), si.group(1))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans.values())
    content = content[:a_start] + b_net + content[a_end:b_start] + a_net + content[b_end:]
    with open(target, "w") as out:
        out.write(content)
    return first, second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of the placed or routed layout")
    parser.add_argument("--chains", required=True, help="chain file written by the placement stage")
    parser.add_argument("--work", required=True, help="directory for benches, models and logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {sources} standing for the bench and its files")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--models", default=os.path.join(os.path.dirname(__file__), "..", "tb", "models"))
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy with two links of chain 0 swapped, which must fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    project_models = sorted(os.path.abspath(os.path.join(args.models, name))
                            for name in os.listdir(args.models) if name.endswith(".sv"))
    models = CellModels(args.kit_models, project_models)
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    models_file = os.path.join(args.work, "cells.v")
    missing = models.write(netlist.masters(), models_file)
    results = Results()
    results.report("cell models", not missing, f"{len(netlist.masters())} masters" +
                   (f", no model for {', '.join(missing)}" if missing else ""))
    if missing:
        return 1

    print(f"Netlist {args.netlist}: {len(netlist.instances)} instances, {len(chains)} recorded chains "
          f"of {sum(chain['length'] for chain in chains.values())} flops", flush=True)
    check_structure(results, netlist, models, chains, "netlist")
    run_shift(results, netlist, chains, args.work, models_file, project_models, args.simulate, "netlist")

    if args.self_test:
        broken_path = os.path.join(args.work, "swapped_links.v")
        first, second = swap_links(args.netlist, broken_path, chains[0]["flops"])
        print(f"Self-test: chain 0 with the scan inputs of {first} and {second} swapped, in {broken_path}",
              flush=True)
        broken = Results(show_passes=False)
        broken_netlist = Netlist(broken_path)
        check_structure(broken, broken_netlist, models, chains, "swapped")
        run_shift(broken, broken_netlist, chains, args.work, models_file, project_models, args.simulate, "swapped")
        caught = [name for name in broken.failed if "shift" in name]
        ok = caught == ["swapped shift chain 0"] and "swapped chain 0 structure" in broken.failed
        results.report("self-test", ok,
                       f"the swapped copy fails {len(broken.failed)} checks, in simulation "
                       f"{', '.join(caught) if caught else 'none'}")

    print(f"{'FAIL' if results.failed else 'PASS'}  scan shift: {len(results.failed)} failures")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
