#!/usr/bin/env bash
# ============================================================================
# run.sh: scan shift simulation of the gate-level netlist
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-${FLOW_BUILD:-build/flow}/views/cdec.v}"
work="${SCAN_WORK:-build/checks/scan}"
mkdir -p "$work"

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME does not name the flow scripts"
for tool in yosys iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models come from the slow-corner Liberty at every run. Yosys
# reads no model for the clock gate, whose own model is added from tb/models.
libraries=("$FLOW_HOME"/platforms/asap7/lib/NLDM/*LVT_SS*)
[ -f "${libraries[0]}" ] || fail "no ASAP7 Liberty under $FLOW_HOME"
script=""
for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func -overwrite $library; "
done
yosys -q -p "${script} write_verilog -noattr $work/cells.v" > "$work/models.log" 2>&1 || fail "cell models, see $work/models.log"

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

python3 tests/scan/chains.py "$netlist" "$work/chains.hex" "$work/stubs.v" "$work/order.txt" | tee "$work/chains.log"
trace=${PIPESTATUS[0]}
grep -q "^SCAN .* scan flops on the" "$work/chains.log" || fail "netlist trace did not finish"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_tb "$work/cells.v" "$work/stubs.v" tb/models/*.v \
        "$netlist" tests/scan/scan_tb.sv > "$work/build.log" 2>&1; then
    grep -v -i "warning" "$work/build.log" | head -20
    fail "build, see $work/build.log"
fi

timeout "${SCAN_TIMEOUT:-1200}" vvp -n "$work/scan.vvp" "+chains=$work/chains.hex" > "$work/run.log" 2>&1
status=$?
grep "^SCAN" "$work/run.log"

# Any fault in the trace, failed chain, missing verdict, time-out or
# simulator error fails the run.
[ $status -eq 0 ] || fail "simulator stopped with status $status"
grep -q "^SCAN SHIFT PASS" "$work/run.log" || fail "the shift did not pass"
[ "$trace" -eq 0 ] || fail "chain faults in the netlist"
echo "SCAN PASS"
