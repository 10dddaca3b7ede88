#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================

# Usage: scripts/scan_shift.sh [database.odb]
set -u
cd "$(dirname "$0")/.."
root="$PWD"

fail() {
  echo "FAIL  scan_shift  $1"
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# Inputs
database="${1:-${SCAN_ODB:-build/flow/results/asap7/mme/a0/6_final.odb}}"
edit="${SCAN_EDIT:-}"
stem="$(basename "$database" .odb)"
if [ -n "$edit" ]; then
  stem="${stem}_$(basename "$edit" .tcl)"
fi
build_dir="${SCAN_BUILD:-build/scan/$stem}"
threads="${SCAN_THREADS:-3}"
seed="${SCAN_SEED:-1}"
time_limit="${SCAN_TIMEOUT:-3600}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
library_dir="$flow_home/platforms/asap7/lib/NLDM"

for tool in openroad yosys verilator python3 make c++ timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"

# The chain file is optional beside the database, required when named
if [ -n "${SCAN_CHAIN_FILE:-}" ]; then
  chain_file="$SCAN_CHAIN_FILE"
  [ -f "$chain_file" ] || fail "no chain file $chain_file"
else
  chain_file="$(dirname "$database")/scan_chains.txt"
  if [ ! -f "$chain_file" ]; then
    echo "scan_shift: no chain file beside the database, lengths come from the netlist alone"
    chain_file=""
  fi
fi

# Liberty files of the slow corner, every threshold flavour the flow uses
libraries=()
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$library_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*)
    [ -f "${found[0]}" ] || fail "no $group $flavour Liberty in $library_dir"
    libraries+=("${found[0]}")
  done
done
macro_models=()
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64; do
  [ -f "rtl/models/$macro.v" ] || fail "no model of $macro"
  macro_models+=("$root/rtl/models/$macro.v")
done

# The folder is emptied first, so it must be one of the scan folders
case "$build_dir" in
  build/scan/?*|*/build/scan/?*) ;;
  *) fail "build folder $build_dir is not under build/scan" ;;
esac
rm -rf "$build_dir"
mkdir -p "$build_dir" || fail "cannot create $build_dir"
build_dir="$(cd "$build_dir" && pwd)"
start=$(date +%s)

# ============================================================================
# Netlist
# ============================================================================

echo "scan_shift: database $database${edit:+, edited by $edit}"
SCAN_ODB="$database" SCAN_NETLIST="$build_dir/netlist.v" SCAN_EDIT="$edit" SCAN_CHAIN_FILE="$chain_file" \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift_netlist.tcl \
  >"$build_dir/netlist.log" 2>&1
status=$?
grep -E '^([a-z_]+:|FAIL) ' "$build_dir/netlist.log"
[ $status -eq 0 ] && [ -s "$build_dir/netlist.v" ] || fail "netlist not written (status $status, see $build_dir/netlist.log)"

# ============================================================================
# Cell models
# ============================================================================

commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -l "$build_dir/models.log" -p "${commands}write_verilog -noattr $build_dir/cells.v" \
  >/dev/null 2>&1 || fail "yosys could not model the Liberty cells (see $build_dir/models.log)"

# ============================================================================
# Chain trace and testbenches
# ============================================================================

python3 scripts/scan_shift_chains.py prepare --netlist "$build_dir/netlist.v" \
  --models "$build_dir/cells.v" "${macro_models[@]}" ${chain_file:+--chain-file "$chain_file"} \
  --seed "$seed" --out "$build_dir" || fail "chain trace did not run"

# ============================================================================
# Simulation
# ============================================================================

# Both builds are plain Verilator binaries. The C++ is compiled at -O0,
# because a shift of two thousand cycles runs in under a second while
# optimizing the netlist's code would take minutes.
verilate() {
  local top="$1"
  shift
  env -u MAKEFLAGS -u MFLAGS timeout "$time_limit" verilator --binary --timing -j "$threads" \
    --top-module "$top" -Mdir "$build_dir/$top" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    "$@" >"$build_dir/$top.build.log" 2>&1
}

verilate scan_shift_cell_bench "$build_dir/cells.v" "$build_dir/scan_shift_extra.v" \
  "$build_dir/scan_shift_cell_bench.sv" || fail "cell testbench did not build (see $build_dir/scan_shift_cell_bench.build.log)"
timeout 60 "$build_dir/scan_shift_cell_bench/Vscan_shift_cell_bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  >"$build_dir/cells.log" 2>&1
grep -E '^(PASS|FAIL)' "$build_dir/cells.log"
grep -q '^PASS  cells' "$build_dir/cells.log" && ! grep -q '^FAIL' "$build_dir/cells.log" \
  || fail "scan flop or clock gate models are wrong"

echo "scan_shift: building the shift testbench ($threads threads)"
verilate scan_shift_bench "$build_dir/cells.v" "$build_dir/scan_shift_extra.v" "${macro_models[@]}" \
  "$build_dir/netlist.v" "$build_dir/scan_shift_bench.sv" \
  || fail "shift testbench did not build (see $build_dir/scan_shift_bench.build.log)"
built=$(date +%s)

timeout 600 "$build_dir/scan_shift_bench/Vscan_shift_bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  >"$build_dir/shift.log" 2>&1
status=$?
finished=$(date +%s)

# ============================================================================
# Result
# ============================================================================

echo "scan_shift: $((built - start)) s to build, $((finished - built)) s to simulate"
python3 scripts/scan_shift_chains.py compare --out "$build_dir" --simulation-status $status
