#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset check on the RTL or a netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/reset_xcheck.sh rtl [FILE..] [+PLUSARG..]
#        tests/reset_xcheck.sh netlist NETLIST [+PLUSARG..]
#
# SIM_EXE is the simulator's compile-and-run command and SIM_FLAGS its
# options, both from the make include in tools/. XCHECK_DIR is the work folder.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/reset_xcheck_tb.sv

fail() {
    echo "reset_xcheck: $*" >&2
    echo "FAIL"
    exit 1
}

# =============================================================================
# Arguments
# =============================================================================

[[ $# -ge 1 ]] || fail "no mode given (rtl or netlist FILE)"
mode=$1
shift

design_files=()
plusargs=()
case $mode in
    rtl)
        ;;
    netlist)
        [[ $# -ge 1 ]] || fail "netlist mode needs a netlist file"
        design_files+=("$1")
        shift
        ;;
    *)
        fail "unknown mode '$mode' (rtl or netlist FILE)"
        ;;
esac

for argument in "$@"; do
    if [[ $argument == +* ]]; then
        plusargs+=("$argument")
    else
        design_files+=("$argument")
    fi
done

if [[ $mode == rtl && ${#design_files[@]} -eq 0 ]]; then
    mapfile -t design_files < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
    design_files=("${design_files[@]/#/$root/}")
fi
[[ ${#design_files[@]} -gt 0 ]] || fail "no design files"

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

for file in "${kit_files[@]}" "${design_files[@]}" "$bench"; do
    [[ -f $file ]] || fail "missing file $file"
done

# =============================================================================
# Run
# =============================================================================

work_dir=${XCHECK_DIR:-$root/build/xcheck}/$mode
mkdir -p "$work_dir"
file_list=$work_dir/files.f
log=$work_dir/sim.log

{
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${kit_files[@]}" "${design_files[@]}" "$bench"
} > "$file_list"

echo "reset_xcheck: $mode, ${#design_files[@]} design files, ${plusargs[*]:-no plusargs}, log $log"
start=$SECONDS
status=0
timeout "${XCHECK_TIMEOUT:-1800}" "${sim_command[@]}" "${sim_flags[@]}" -f "$file_list" --top reset_xcheck_tb \
    "${plusargs[@]}" > "$log" 2>&1 || status=$?
echo "reset_xcheck: simulator exit $status after $((SECONDS - start)) s"

# =============================================================================
# Verdict
# =============================================================================

grep -E "ERROR|[Ee]rror|checked|accepted|watchdog|x_input" "$log" | head -30 || true

[[ $status -ne 124 ]] || fail "time-out after ${XCHECK_TIMEOUT:-1800} s"
[[ $status -eq 0 ]] || fail "simulator exit $status (see $log)"
grep -qE "^[1-9][0-9]* clk edges checked, 0 errors$" "$log" || fail "no clean summary line in $log"
last_line=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
[[ $last_line == PASS ]] || fail "last line of $log is '$last_line'"
echo "PASS"
