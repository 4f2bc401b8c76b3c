#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a stitched netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/scan_shift.sh NETLIST CHAIN_FILE [+PLUSARG..]
#
# SIM_EXE is the simulator's compile-and-run command and SIM_FLAGS its
# options, both from the make include in tools/. SCAN_DIR is the work folder.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/scan_shift_tb.sv
chain_count=8

fail() {
    echo "scan_shift: $*" >&2
    echo "FAIL"
    exit 1
}

# =============================================================================
# Arguments
# =============================================================================

[[ $# -ge 2 ]] || fail "usage: scan_shift.sh NETLIST CHAIN_FILE [+PLUSARG..]"
netlist=$1
chain_file=$2
shift 2
plusargs=("$@")
for argument in "${plusargs[@]}"; do
    [[ $argument == +* ]] || fail "unexpected argument '$argument'"
done

# =============================================================================
# Chain lengths
# =============================================================================

# Lines are: chain position kind instance domain. Only flops count, because
# a lockup latch adds no shift cycle.
[[ -s $chain_file ]] || fail "missing chain file $chain_file"
declare -a lengths latches
for ((chain = 0; chain < chain_count; chain++)); do
    lengths[chain]=0
    latches[chain]=0
done
while read -r chain position kind instance domain rest; do
    [[ -z $chain || $chain == \#* ]] && continue
    [[ -n $domain && -z $rest && $chain =~ ^[0-9]+$ && $position =~ ^[0-9]+$ ]] \
        || fail "cannot parse chain file line '$chain $position $kind $instance $domain $rest'"
    ((chain < chain_count)) || fail "chain $chain out of range in $chain_file"
    case $kind in
        flop)   lengths[chain]=$((lengths[chain] + 1)) ;;
        lockup) latches[chain]=$((latches[chain] + 1)) ;;
        *)      fail "unknown kind '$kind' in $chain_file" ;;
    esac
done < "$chain_file"

length_args=()
for ((chain = 0; chain < chain_count; chain++)); do
    ((lengths[chain] > 0)) || fail "chain $chain has no flops in $chain_file"
    length_args+=("+chain${chain}_length=${lengths[chain]}")
    echo "scan_shift: chain $chain, ${lengths[chain]} flops, ${latches[chain]} lockup latches"
done

# =============================================================================
# Tools and models
# =============================================================================

[[ -n ${SIM_EXE:-} ]] || fail "SIM_EXE is not set; run through make, which takes it from tools/tools.mk"
read -r -a sim_command <<< "$SIM_EXE"
command -v "${sim_command[0]}" > /dev/null || fail "simulator '${sim_command[0]}' not found"
read -r -a sim_flags <<< "${SIM_FLAGS:-}"

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

kit_files=(
    "$cell_models/sg13g2_stdcell.v"
    "$cell_models/sg13g2_udp.v"
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

for file in "${kit_files[@]}" "$netlist" "$bench"; do
    [[ -f $file ]] || fail "missing file $file"
done

# =============================================================================
# Run
# =============================================================================

work_dir=${SCAN_DIR:-$root/build/scan}
mkdir -p "$work_dir"
file_list=$work_dir/files.f
log=$work_dir/sim.log

{
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${kit_files[@]}" "$netlist" "$bench"
} > "$file_list"

echo "scan_shift: $netlist, ${plusargs[*]:-no plusargs}, log $log"
start=$SECONDS
status=0
timeout "${SCAN_TIMEOUT:-1800}" "${sim_command[@]}" "${sim_flags[@]}" -f "$file_list" --top scan_shift_tb \
    "${length_args[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
echo "scan_shift: simulator exit $status after $((SECONDS - start)) s"

# =============================================================================
# Verdict
# =============================================================================

grep -E "ERROR|[Ee]rror|missing|^chain|chains shifted|cycles of" "$log" | head -40 || true

[[ $status -ne 124 ]] || fail "time-out after ${SCAN_TIMEOUT:-1800} s"
[[ $status -eq 0 ]] || fail "simulator exit $status (see $log)"
grep -qE "^$chain_count chains shifted, 0 errors$" "$log" || fail "no clean summary line in $log"
last_line=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
[[ $last_line == PASS ]] || fail "last line of $log is '$last_line'"
echo "PASS"
