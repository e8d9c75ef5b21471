#!/usr/bin/env python3
"""Static drop of A0's grid at B0's power: the grid is frozen for B0, so A0's measured drop is scaled to the
power at 1.41 GHz with an allowance for the ECO's added and faster cells, and held to the specification's 3%."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a whole sign-off run of A0")
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--a0-ghz", type=float, default=1.35)
parser.add_argument("--b0-ghz", type=float, default=1.41)
parser.add_argument("--sram-allowance-mw", type=float, default=25 * 1.5)
parser.add_argument("--eco-share", type=float, default=0.06, help="growth of the logic's power from the ECO's cells")
args = parser.parse_args()

try:
    figures = json.load(open(args.report))["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL  cannot read the figures of {args.report}: {error}")

needed = ("power_mw", "leakage_power_mw", "macro_power_mw", "ir_drop_pct")
missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
if missing:
    sys.exit(f"FAIL  {args.report} lacks {', '.join(missing)}")

power = figures["power_mw"]
leakage = figures["leakage_power_mw"]
macros = figures["macro_power_mw"]
drop = figures["ir_drop_pct"]

# Everything but leakage and the SRAM allowance follows the clock
scale = args.b0_ghz / args.a0_ghz
switching = power - leakage - args.sram_allowance_mw
logic = (power - macros) * scale
b0_power = args.sram_allowance_mw + leakage + switching * scale + args.eco_share * logic
b0_drop = drop * b0_power / power

print(f"A0 power {power:.1f} mW, drop {drop:.3f}%")
print(f"B0 power {b0_power:.1f} mW (switching x {scale:.4f}, ECO allowance {args.eco_share * logic:.1f} mW)")
verdict = "PASS" if b0_drop <= args.limit_pct else "FAIL"
print(f"{verdict}  static drop at B0 power {b0_drop:.3f}% (at most {args.limit_pct}%)")
sys.exit(0 if verdict == "PASS" else 1)
