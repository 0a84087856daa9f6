#!/usr/bin/env bash
# ============================================================================
# run.sh: elaboration of the top level at each PATH_ELEMENTS value
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

# An optional directory replaces rtl/ for the files that it holds, so that a
# changed copy can be checked without touching the repository.
rtl_dir="${1:-rtl}"
work="${ELEMENTS_WORK:-build/elements}"
mkdir -p "$work"

# Values that the top level accepts and refuses
accepted=(8)
refused=(12 16)

fail() {
    echo "ELEMENTS FAIL: $1"
    exit 1
}

for tool in verilator python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
verilator --version > /dev/null 2>&1 || fail "verilator does not run"

# RTL in design.json order, with the macro models
files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    if [ -f "$rtl_dir/$(basename "$file")" ]; then
        files+=("$rtl_dir/$(basename "$file")")
    else
        files+=("$file")
    fi
done
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no files"
files+=(tb/models/*.v)

# Warnings from the wider rows stay warnings, so that only an elaboration
# check ($error or $fatal) or a real error refuses a value.
elaborate() {
    verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
        -Werror-USERERROR -Werror-USERFATAL --top-module cdec -GPATH_ELEMENTS="$1" "${files[@]}" \
        > "$work/lint_$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

# A refusal proves nothing unless the same tool accepts 8, so a failure there
# ends the script.
for value in "${accepted[@]}"; do
    if ! elaborate "$value"; then
        grep "%Error" "$work/lint_$value.log" | head -5 || true
        fail "PATH_ELEMENTS = $value refused"
    fi
    echo "ELEMENTS PASS: PATH_ELEMENTS = $value elaborates"
done

errors=0
for value in "${refused[@]}"; do
    if elaborate "$value"; then
        echo "ELEMENTS FAIL: PATH_ELEMENTS = $value elaborates, the architecture carries only 8"
        errors=$((errors + 1))
    elif grep -qi "internal fault\|command failed" "$work/lint_$value.log" ||
            ! grep -q "^%Error" "$work/lint_$value.log"; then
        echo "ELEMENTS FAIL: PATH_ELEMENTS = $value stopped verilator without an elaboration error"
        errors=$((errors + 1))
    else
        echo "ELEMENTS PASS: PATH_ELEMENTS = $value refused"
    fi
done

[ "$errors" -eq 0 ] || exit 1
echo "ELEMENTS PASS"
