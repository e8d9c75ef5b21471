"""Reading the lines that tests/power/power_monitor.sv prints at the end of a run."""

import re

PHASES = ["reset", "configuration", "minimum End.DX2 frames", "mixed flood load", "after the mixed load"]
MONITOR_DIR = "tests/power"


def read_monitor(text):
    """Phases and SRAM clock counts of one run; None where the monitor printed nothing."""
    end = re.search(r"^POWER end_ns ([\d.]+)", text, re.M)
    if not end:
        return None
    run = {"end_ns": float(end.group(1)), "phases": [], "ports": {}}
    frames = re.search(r"^POWER frames_in (\d+) frames_out (\d+)", text, re.M)
    run["frames_in"], run["frames_out"] = int(frames.group(1)), int(frames.group(2))
    run["window_cycles"] = int(re.search(r"^POWER window_cycles (\d+)", text, re.M).group(1))
    for match in re.finditer(r"^POWER phase (\d+) start_ns (-?[\d.]+) cycles (\d+)", text, re.M):
        run["phases"].append({"name": PHASES[int(match.group(1))], "start_ns": float(match.group(2)),
                              "cycles": int(match.group(3))})
    for index, phase in enumerate(run["phases"]):
        following = [later["start_ns"] for later in run["phases"][index + 1:] if later["start_ns"] >= 0]
        phase["end_ns"] = following[0] if following else run["end_ns"]
    pattern = (r"^POWER port (\S+) (\S+) (\S+) edges ((?:\d+ ){5})enabled ((?:\d+ ){5})window (\d+) (\d+)")
    for match in re.finditer(pattern, text, re.M):
        path = match.group(1).replace("\\", "")
        path = re.sub(r"^slider_decap_tb\.dut\.", "", path)
        path = re.sub(r"\.power_\w+$", "", path)
        run["ports"][f"{path}/{match.group(3)}"] = {
            "macro": match.group(2), "pin": match.group(3),
            "phase_edges": [int(value) for value in match.group(4).split()],
            "phase_enabled": [int(value) for value in match.group(5).split()],
            "edges": int(match.group(6)), "enabled": int(match.group(7))}
    return run


def window_record(run, window_ns, script):
    """The edge file that power_breakdown.py reads."""
    return {"generated_by": script, "window_ns": window_ns, "window_cycles": run["window_cycles"],
            "ports": {path: {"macro": port["macro"], "pin": port["pin"], "edges": port["edges"],
                             "enabled": port["enabled"]} for path, port in run["ports"].items()}}
