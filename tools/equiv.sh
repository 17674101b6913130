#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh: eqcheck proof of a netlist against the RTL
# ---------------------------------------------------------------------------
# The equivalence function of tools.mk sets EQUIV_* in the environment.
set -euo pipefail

: "${EQUIV_BUDGET:=1800}" "${EQUIV_THREADS:=4}"
: "${EQUIV_REMOVE_PORTS:=}" "${EQUIV_CONSTANTS:=}"

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with every input copied one level below.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
run=$(realpath "$EQUIV_DIR")
log=$run/equiv.log

# Reference
remove=()
for port in $EQUIV_REMOVE_PORTS; do
    remove+=(--remove-port "$port")
done
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${remove[@]}" --findings "$run/in/findings.txt" \
    -o "$run/in/reference.v" $EQUIV_SOURCES > "$run/reference.log" 2>&1

# The reference holds an x wherever a case has no default, which the
# synthesis may fill either way, so x is a don't-care.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$run/in/findings.txt"; then
    golden_x=dont_care
fi

# Netlist and stages
cp "$EQUIV_NETLIST" "$run/in/netlist.v"
cp -r "$EQUIV_STAGES" "$run/in/stages"

# Job
list() {
    local items=() item
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
constants=()
for pair in $EQUIV_CONSTANTS; do
    constants+=("${pair%%:*}: ${pair#*:}")
done
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(list $EQUIV_LIBS)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(list $EQUIV_CLOCKS)"
    if [ ${#constants[@]} -gt 0 ]; then
        (IFS=,; echo "constants: {${constants[*]}}")
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$run/job.yaml"

# Proof: only exit 0 is a pass; 2 (no answer) and above fail like 1, and
# the last line tells them apart without the tool's name.
status=0
(cd "$run" && eqcheck --config job.yaml) > "$log" 2>&1 || status=$?
grep -h "Verdict" "$log" | sed 's/^.*\] //' || true
echo "equiv: eqcheck exit $status"
case $status in
    0) echo "equivalence: proved equal" ;;
    1) echo "equivalence: FAIL, not equal" ;;
    *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
