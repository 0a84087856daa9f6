#!/usr/bin/env bash
# ============================================================================
# router_memory.sh: run the detailed router with the memory it needs
# ============================================================================
#
# Usage: flow/router_memory.sh NEED_GB SWAP_FILE LOG -- COMMAND...
#
# The detailed router needs NEED_GB of memory and swap together on this
# design (the Makefile says why). Where the machine has less, the shortfall
# is added as a swap file at SWAP_FILE for the length of COMMAND and taken
# away after it, whether COMMAND passes or fails. That needs root and a file
# system that takes swap files; where either is missing, or SWAP_FILE is
# empty, the script stops before COMMAND with the shortfall and what to do.
#
# COMMAND's output goes to LOG. This script's own lines go to LOG and to
# standard error: the memory and swap found, the swap file added, and the
# peak of memory and swap in use on the machine while COMMAND ran, sampled
# every 5 s. The exit code is COMMAND's.

set -uo pipefail

if [ $# -lt 5 ] || [ "$4" != "--" ]; then
    echo "usage: $0 NEED_GB SWAP_FILE LOG -- COMMAND..." >&2
    exit 2
fi
need_gb=$1
swap_file=$2
log=$3
shift 4
case $need_gb in
    ''|*[!0-9]*) echo "$0: NEED_GB must be a whole number of GB, not '$need_gb'" >&2; exit 2 ;;
esac

say() { echo "router memory: $*" | tee -a "$log" >&2; }
meminfo() { awk -v key="$1:" '$1 == key {print $2}' /proc/meminfo; }
kb_to_gb() { awk -v kb="$1" 'BEGIN {printf "%.1f", kb / 1048576}'; }

mkdir -p "$(dirname "$log")"
: > "$log"

have_kb=$(( $(meminfo MemTotal) + $(meminfo SwapTotal) ))
need_kb=$(( need_gb * 1048576 ))
added=""
if [ "$have_kb" -lt "$need_kb" ]; then
    short_gb=$(( (need_kb - have_kb + 1048575) / 1048576 ))
    say "memory and swap $(kb_to_gb "$have_kb") GB, routing needs $need_gb GB, $short_gb GB short"
    fail() {
        say "$1"
        say "add at least $short_gb GB of swap to the machine, or run the route where memory and swap reach $need_gb GB"
        exit 1
    }
    [ -n "$swap_file" ] || fail "ROUTER_SWAP is empty, so no swap file is added"
    [ "$(id -u)" -eq 0 ] || fail "adding a swap file needs root"
    mkdir -p "$(dirname "$swap_file")"
    rm -f "$swap_file"
    # A swap file must have no holes: fallocate where the file system
    # allows it, written out in full otherwise.
    if ! fallocate -l "${short_gb}G" "$swap_file" 2> /dev/null; then
        dd if=/dev/zero of="$swap_file" bs=1M count=$(( short_gb * 1024 )) status=none \
            || { rm -f "$swap_file"; fail "could not write $short_gb GB to $swap_file"; }
    fi
    chmod 600 "$swap_file"
    if ! mkswap -q "$swap_file" > /dev/null || ! swapon "$swap_file"; then
        rm -f "$swap_file"
        fail "the file system of $swap_file takes no swap file here; set ROUTER_SWAP to a file on a local disk"
    fi
    added=$swap_file
    say "added swap file $swap_file of $short_gb GB for the route"
else
    say "memory and swap $(kb_to_gb "$have_kb") GB, routing needs $need_gb GB"
fi

release() {
    if [ -n "$added" ]; then
        if swapoff "$added"; then
            rm -f "$added"
            say "removed swap file $added"
        else
            say "could not turn off swap file $added; it is left in place"
        fi
        added=""
    fi
}
child=""
trap release EXIT
trap '[ -n "$child" ] && kill "$child" 2> /dev/null && wait "$child"; exit 130' INT TERM

"$@" >> "$log" 2>&1 &
child=$!
peak_use=0
peak_swap=0
while kill -0 "$child" 2> /dev/null; do
    swap_use=$(( $(meminfo SwapTotal) - $(meminfo SwapFree) ))
    use=$(( $(meminfo MemTotal) - $(meminfo MemAvailable) + swap_use ))
    [ "$use" -gt "$peak_use" ] && peak_use=$use
    [ "$swap_use" -gt "$peak_swap" ] && peak_swap=$swap_use
    sleep 5
done
wait "$child"
status=$?
say "peak of memory and swap in use on the machine $(kb_to_gb "$peak_use") GB, of swap $(kb_to_gb "$peak_swap") GB"
exit $status
