#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the four-state check in Icarus
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

# An optional directory replaces rtl/ for the files that it holds, so that a
# changed copy can be checked without touching the repository.
rtl_dir="${1:-rtl}"
work="build/fourstate"
mkdir -p "$work"

# RTL in design.json order
files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    if [ -f "$rtl_dir/$(basename "$file")" ]; then
        files+=("$rtl_dir/$(basename "$file")")
    else
        files+=("$file")
    fi
done

if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb "${files[@]}" tb/models/*.v \
        tests/fourstate/fourstate_tb.sv > "$work/build.log" 2>&1; then
    grep -v "constant selects" "$work/build.log" | head -20
    echo "FOURSTATE FAIL: build"
    exit 1
fi

vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
grep "^FOURSTATE" "$work/run.log"

# Any unknown, failed check, missing verdict or simulator error fails the run
if [ $status -ne 0 ] || grep -q "FOURSTATE FAIL" "$work/run.log" || ! grep -q "^FOURSTATE PASS" "$work/run.log"; then
    exit 1
fi
