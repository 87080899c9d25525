#!/usr/bin/env bash
set -uo pipefail

threads=${GATE_SIM_THREADS:-4}
time_limit=${GATE_SIM_TIMEOUT_S:-1800}

fail() {
    echo "GATE SIM FAIL: $*" >&2
    exit 1
}

[ $# -ge 3 ] || fail "usage: tools/gate_sim.sh TESTBENCH FILE_LIST BUILD_DIR [+PLUSARG ..]"
testbench=$1
file_list=$2
build_dir=$3
shift 3
[ -f "$testbench" ] || fail "missing testbench $testbench"
[ -f "$file_list" ] || fail "missing file list $file_list"
while read -r file; do
    [ -z "$file" ] || [ -f "$file" ] || fail "missing file $file named in $file_list"
done < "$file_list"
command -v poppy > /dev/null || fail "poppy is not on PATH"

top=$(basename "$testbench" .sv)
mkdir -p "$build_dir"
log=$build_dir/$top.log

# Four states, registers and memories from X, cells without their timing checks. Elements without a time unit take
# the testbench's.
command=(poppy sim -f "$file_list" "$testbench" --top "$top" --timescale 1ns/1ps -nospecify --threads "$threads" "$@")
echo "${command[*]}" > "$log.cmd"
start=$SECONDS
timeout "$time_limit" "${command[@]}" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -v "warning" "$log" | tail -n 40
[ $status -ne 124 ] || fail "$top timed out after $time_limit s, log in $log"
[ $status -eq 0 ] || fail "$top exited with $status after $seconds s, log in $log"
grep -q " FAIL" "$log" && fail "$top printed a failure, log in $log"
grep -q " PASS$" "$log" || fail "$top ended without its pass line, log in $log"
echo "GATE SIM PASS $top in $seconds s, log in $log"
