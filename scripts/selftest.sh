#!/usr/bin/env bash
# ============================================================================
# selftest.sh: each own check must fail on a broken input
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# Good inputs, the flow's own unless named
build="${FLOW_BUILD:-build/flow}"
netlist="${NETLIST:-$build/views/cdec.v}"
placed_odb="${PLACED_ODB:-$build/placed.odb}"
clock_odb="${CLOCK_ODB:-$build/final.odb}"
corner="${CORNER:-slow}"
openroad=(openroad -no_init -exit -threads "${THREADS:-4}")

work=build/checks/selftest
rm -rf "$work"
mkdir -p "$work"
missing=0

# A case counts only when the broken input fails in a way the good input
# does not, so a check that fails everything proves nothing.
report() {
    local check=$1 seen=$2 detail=$3
    if [ "$seen" -eq 1 ]; then
        printf '%-16s expected failure seen: %s\n' "$check" "$detail"
    else
        printf '%-16s expected failure NOT seen: %s\n' "$check" "$detail"
        missing=$((missing + 1))
    fi
}

# Check names that pass in the first OpenROAD log and fail in the second
new_failures() {
    comm -12 <(sed -n 's/^PASS \(\S*\): .*/\1/p' "$1" | sort) <(sed -n 's/^FAIL \(\S*\): .*/\1/p' "$2" | sort) | tr '\n' ' '
}

# ----------------------------------------------------------------------------
# Scan shift, with the scan inputs of two flops on chains 0 and 1 swapped
# ----------------------------------------------------------------------------

scan_case() {
    [ -f "$netlist" ] || { report scan 0 "no netlist at $netlist"; return; }
    python3 tests/scan/chains.py "$netlist" "$work/trace.hex" "$work/trace_stubs.v" "$work/order.txt" > "$work/trace.log"
    if ! python3 - "$netlist" "$work/order.txt" "$work/cdec_bad.v" > "$work/scan_edit.log" 2>&1 <<'EOF'
import re
import sys

netlist_file, order_file, bad_file = sys.argv[1:4]
flops = {}
for line in open(order_file):
    chain, position, name = line.split(maxsplit=2)
    flops[(int(chain), int(position))] = name.strip()
names = [flops[(0, 100)], flops[(1, 100)]]
text = open(netlist_file).read()
spans = []
for name in names:
    head = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s*\(", text)
    tail = text.index(");", head.end())
    connection = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end(), tail)
    spans.append(connection.span(1))
    print(f"{name} SI {connection.group(1).strip()}")
(first_start, first_end), (second_start, second_end) = sorted(spans)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])
open(bad_file, "w").write(text)
EOF
    then
        report scan 0 "netlist edit failed, see $work/scan_edit.log"
        return
    fi

    SCAN_WORK="$work/scan_good" tests/scan/run.sh "$netlist" > "$work/scan_good.log" 2>&1 &
    local good_job=$!
    SCAN_WORK="$work/scan_bad" tests/scan/run.sh "$work/cdec_bad.v" > "$work/scan_bad.log" 2>&1
    local bad_status=$?
    wait $good_job
    local good_status=$?

    local seen=0
    if [ $good_status -eq 0 ] && [ $bad_status -ne 0 ] && grep -q "^SCAN SHIFT FAIL" "$work/scan_bad.log"; then
        seen=1
    fi
    report scan $seen "good $(tail -1 "$work/scan_good.log"), swapped $(grep -m1 '^SCAN SHIFT FAIL' "$work/scan_bad.log" || tail -1 "$work/scan_bad.log")"
}

# ----------------------------------------------------------------------------
# Clock tree, with twelve buffers before one ring_clk register
# ----------------------------------------------------------------------------

clock_case() {
    [ -f "$clock_odb" ] || { report clock 0 "no database at $clock_odb"; return; }
    cat > "$work/delay_clock.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The clock port that a net comes from, through buffers and clock gates
proc clock_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}

set victim ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_port $net] eq "ring_clk"} {
        set victim $inst
        break
    }
}
if {$victim eq ""} { error "no register on ring_clk" }

set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
lassign [$victim getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$clock_pin disconnect
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master selftest_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block selftest_delay_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed [string map {\\ {}} [$victim getName]]/CLK"
write_db $::env(BAD_ODB)
EOF
    if ! GOOD_ODB="$clock_odb" BAD_ODB="$work/clock_bad.odb" "${openroad[@]}" "$work/delay_clock.tcl" \
            > "$work/delay_clock.log" 2>&1; then
        report clock 0 "delay insertion failed, see $work/delay_clock.log"
        return
    fi

    CORNER=$corner DB="$clock_odb" REPORT="$work/clock_good.txt" "${openroad[@]}" scripts/check_clock.tcl \
        > "$work/clock_good.log" 2>&1
    CORNER=$corner DB="$work/clock_bad.odb" REPORT="$work/clock_bad.txt" "${openroad[@]}" scripts/check_clock.tcl \
        > "$work/clock_bad.log" 2>&1
    local bad_status=$?

    # The delayed pin must also head the ring_clk list of latest sinks.
    local failures victim latest
    failures=$(new_failures "$work/clock_good.log" "$work/clock_bad.log")
    victim=$(sed -n 's/^delayed //p' "$work/delay_clock.log")
    latest=$(grep -A1 "^ring_clk, latest sinks" "$work/clock_bad.txt" | tail -1 | awk '{print $2}')
    local seen=0
    if [ $bad_status -ne 0 ] && grep -q "^CLOCK FAIL" "$work/clock_bad.log" && [ -n "$failures" ] &&
            [ -n "$victim" ] && [ "$latest" = "$victim" ]; then
        seen=1
    fi
    report clock $seen "good $(tail -1 "$work/clock_good.log"), $victim delayed, newly failing: ${failures:-none}"
}

# ----------------------------------------------------------------------------
# Four-state, with the reset of the output tag register removed
# ----------------------------------------------------------------------------

fourstate_case() {
    mkdir -p "$work/rtl"
    if ! python3 - rtl/cdec_output.sv "$work/rtl/cdec_output.sv" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"if \(reset\) begin\s*tag <= 4'd0;\s*end else if \(accept\) begin", "if (accept) begin", text)
if count != 1:
    sys.exit("no reset of tag found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
    then
        report fourstate 0 "RTL edit failed"
        return
    fi

    tests/fourstate/run.sh > "$work/fourstate_good.log" 2>&1
    local good_status=$?
    tests/fourstate/run.sh "$work/rtl" > "$work/fourstate_bad.log" 2>&1
    local bad_status=$?

    local seen=0
    if [ $good_status -eq 0 ] && [ $bad_status -ne 0 ] && grep -q "^FOURSTATE unknown" "$work/fourstate_bad.log"; then
        seen=1
    fi
    report fourstate $seen "good $(tail -1 "$work/fourstate_good.log"), no tag reset $(tail -1 "$work/fourstate_bad.log")"
}

# ----------------------------------------------------------------------------
# Floorplan, with llr_valid moved to the east edge
# ----------------------------------------------------------------------------

floorplan_case() {
    [ -f "$placed_odb" ] || { report floorplan 0 "no database at $placed_odb"; return; }
    cat > "$work/move_pin.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm llr_valid]
set old [lindex [$bterm getBPins] 0]
set shape [lindex [$old getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
set bottom [$shape yMin]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
$pin setPlacementStatus PLACED
puts "moved llr_valid to the east edge"
write_db $::env(BAD_ODB)
EOF
    if ! GOOD_ODB="$placed_odb" BAD_ODB="$work/placed_bad.odb" "${openroad[@]}" "$work/move_pin.tcl" \
            > "$work/move_pin.log" 2>&1; then
        report floorplan 0 "pin move failed, see $work/move_pin.log"
        return
    fi

    PLACED_ODB="$placed_odb" "${openroad[@]}" scripts/check_floorplan.tcl > "$work/floorplan_good.log" 2>&1
    PLACED_ODB="$work/placed_bad.odb" "${openroad[@]}" scripts/check_floorplan.tcl > "$work/floorplan_bad.log" 2>&1
    local bad_status=$?

    local failures
    failures=$(new_failures "$work/floorplan_good.log" "$work/floorplan_bad.log")
    local seen=0
    if [ $bad_status -ne 0 ] && [ -n "$failures" ]; then
        seen=1
    fi
    report floorplan $seen "good $(grep -m1 ' passed, ' "$work/floorplan_good.log"), newly failing: ${failures:-none}"
}

# ----------------------------------------------------------------------------
# Clock gate regions, with one sink of a gate moved 40 um off its region
# ----------------------------------------------------------------------------

gate_regions_case() {
    [ -f "$clock_odb" ] || { report gate_regions 0 "no database at $clock_odb"; return; }
    cat > "$work/move_sink.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The first gate with two registers below it, through the tree's buffers;
# the second of them moves to 40 um along x from the first.
set moved ""
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] && [llength $registers] < 2} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {$inst eq $gate || ![$pin isInputSignal]} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend registers $inst
            }
        }
    }
    if {[llength $registers] < 2} continue
    lassign [[lindex $registers 0] getLocation] x0 y0
    set victim [lindex $registers 1]
    lassign [$victim getLocation] x y
    set step [expr {40 * [$block getDbUnitsPerMicron]}]
    set x [expr {$x0 + $step < [$die xMax] - $step ? $x0 + $step : $x0 - $step}]
    $victim setLocation $x $y
    set moved [string map {\\ {}} [$gate getName]]
    break
}
if {$moved eq ""} { error "no clock gate clocks two registers" }
puts "moved a sink of $moved"
write_db $::env(BAD_ODB)
EOF
    if ! GOOD_ODB="$clock_odb" BAD_ODB="$work/gate_bad.odb" "${openroad[@]}" "$work/move_sink.tcl" \
            > "$work/move_sink.log" 2>&1; then
        report gate_regions 0 "sink move failed, see $work/move_sink.log"
        return
    fi

    DB="$clock_odb" REPORT="$work/gate_good.txt" "${openroad[@]}" scripts/check_gate_regions.tcl \
        > "$work/gate_good.log" 2>&1
    DB="$work/gate_bad.odb" REPORT="$work/gate_bad.txt" "${openroad[@]}" scripts/check_gate_regions.tcl \
        > "$work/gate_bad.log" 2>&1
    local bad_status=$?

    # The moved gate must also be among the failing rows of the report.
    local failures gate
    failures=$(new_failures "$work/gate_good.log" "$work/gate_bad.log")
    gate=$(sed -n 's/^moved a sink of //p' "$work/move_sink.log")
    local seen=0
    if [ $bad_status -ne 0 ] && [ -n "$failures" ] && [ -n "$gate" ] &&
            awk -v gate="$gate" '$1 == gate && $NF == "FAIL" { found = 1 } END { exit !found }' "$work/gate_bad.txt"; then
        seen=1
    fi
    report gate_regions $seen "good $(tail -1 "$work/gate_good.log"), a sink of $gate moved, newly failing: ${failures:-none}"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

scan_case
clock_case
fourstate_case
floorplan_case
gate_regions_case

if [ $missing -ne 0 ]; then
    echo "SELFTEST FAIL: $missing checks passed a broken input or could not be tested"
    exit 1
fi
echo "SELFTEST PASS"
