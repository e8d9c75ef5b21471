#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL: prove_layout.sh OUT_DIR NETLIST ENGINES THREADS RTL_FILES...
# Scan is held off and the scan outputs are left out of both sides, since the
# chains exist only in the layout.
set -euo pipefail

out_dir=$1
netlist=$2
engines=$3
threads=$4
shift 4

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=($nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
  libraries+=($nldm/$macro.lib)
done

rm -rf "$out_dir"
mkdir -p "$out_dir/golden" "$out_dir/layout"
out_dir=$(realpath "$out_dir")

# Reference from the RTL, without scan_out
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
top_file=
sources=()
for source in "$@"; do
  if [ "$(basename "$source")" = slider_decap.sv ]; then
    top_file=$source
    sources+=("$out_dir/golden/slider_decap_top.sv")
  else
    sources+=("$source")
  fi
done
if [ -z "$top_file" ]; then
  echo "FAIL  no slider_decap.sv among the RTL files" >&2
  exit 1
fi
sed "s/parameter int ENGINES = [0-9]*/parameter int ENGINES = $engines/" "$top_file" > "$out_dir/golden/slider_decap_top.sv"
gatesyn ref --top slider_decap "${library_words[@]}" --remove-port scan_out \
  --findings "$out_dir/golden/ref.findings" -o "$out_dir/golden/ref.v" "${sources[@]}" > "$out_dir/ref.log" 2>&1

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out_dir/golden/ref.findings"; then
  golden_x=dont_care
fi

# Layout side, with physical-only cells out and scan_out internal
rename_words=()
if [ -n "${RENAMES:-}" ]; then
  rename_words=(--renames "$RENAMES")
fi
python3 scripts/netlist_for_equiv.py "$netlist" "$out_dir/layout/slider_decap.v" --internal-port scan_out "${rename_words[@]}"

# Hints from the synthesis run guide the search
if [ -n "${HINTS_DIR:-}" ] && [ -d "$HINTS_DIR" ]; then
  cp -r "$HINTS_DIR" "$out_dir/hints"
fi

# The checker runs in the real output folder, with its inputs one folder below
{
  echo "input_paths:"
  echo "  - ['golden/ref.v', 'golden/ref.v.boxes']"
  echo "  - ['layout/slider_decap.v', 'golden/ref.v.boxes']"
  echo "verilog_design1_top: 'slider_decap'"
  echo "verilog_design2_top: 'slider_decap'"
  printf "liberty_files: ["
  first=1
  for library in "${libraries[@]}"; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$library"
    first=0
  done
  echo "]"
  echo "mode: reset"
  echo "reset: {rst_n: 0, ahb_hresetn: 0}"
  echo "reset_cycles: 4"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ahb_hclk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  [ ! -d "$out_dir/hints" ] || echo "hints: ['hints']"
  echo "threads: $threads"
  echo "budget_wall_s: ${BUDGET_S:-1200}"
  echo "report_json: 'eqcheck.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out_dir/eqcheck.yaml"

cd "$out_dir"
eqcheck --config eqcheck.yaml
