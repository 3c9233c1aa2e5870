#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state Icarus run of girasol_det
# ============================================================================

# Arguments: [--patch FILE] [RTL_FOLDER]. The folder replaces rtl/; a patch is applied to a copy
# of the RTL under build/, which is how a bad input is shown to fail.

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
patch_file=""
if [[ "${1:-}" == "--patch" ]]; then
  patch_file="$(realpath "$2")"
  shift 2
fi
rtl="$(cd "${1:-$root/rtl}" && pwd)"
work="$root/build/xcheck/$(basename "$rtl")"

# Patched copy
if [[ -n "$patch_file" ]]; then
  work="$root/build/xcheck/$(basename "$patch_file" .patch)"
  rm -rf "$work"
  mkdir -p "$work/copy"
  cp -r "$rtl" "$work/copy/rtl"
  patch -s -d "$work/copy" -p1 < "$patch_file" || { echo "xcheck: patch does not apply"; exit 2; }
  rtl="$work/copy/rtl"
fi
kit_ram="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x32.v"
mkdir -p "$work"

# Design files in the order of design.json, taken from the given folder
mapfile -t files < <(python3 - "$root/design.json" "$rtl" <<'PY'
import json, pathlib, sys
design = json.loads(pathlib.Path(sys.argv[1]).read_text())
for name in design["files"]:
    print(pathlib.Path(sys.argv[2]) / pathlib.Path(name).name)
PY
)
for file in "${files[@]}"; do
  [[ -f "$file" ]] || { echo "xcheck: missing $file"; exit 2; }
done

# The kit's model ORs each write into the old word, so the copy writes the word as the macro does.
# Its specify block is dropped because Icarus cannot parse the edge path, and the run has no delays.
[[ -f "$kit_ram" ]] || { echo "xcheck: missing $kit_ram"; exit 2; }
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram7_256x32.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x32.v" || { echo "xcheck: kit RAM model not as expected"; exit 2; }

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  "${files[@]}" \
  "$root/sim/fakeram7_64x256.v" "$work/fakeram7_256x32.v" "$root/sim/icg_cell.v" \
  "$root/tests/xcheck/xcheck_tb.sv" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "xcheck: compile failed"; exit 2; }

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -v '^VCD' "$work/run.log" | tail -n 20

# A RAM warning means an unknown address or write enable reached a macro
if grep -q '^warning: ce_in=1' "$work/run.log"; then
  echo "xcheck: unknown control at a RAM port"
  exit 1
fi
if grep -q 'XCHECK X\|XCHECK FAIL' "$work/run.log" || ! grep -q '^XCHECK PASS$' "$work/run.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
