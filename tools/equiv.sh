#!/usr/bin/env bash
# Usage: tools/equiv.sh WORK_DIR SYNTH_NETLIST LAYOUT_DB SDC RTL_FILES..
set -euo pipefail

top=llc_bank
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-600}
scan_enable=scan_en
scan_outputs=scan_out

fail() {
    echo "EQUIV FAIL: $*" >&2
    exit 1
}

[ $# -ge 5 ] || fail "usage: tools/equiv.sh WORK_DIR SYNTH_NETLIST LAYOUT_DB SDC RTL_FILES.."
[ -f tools/synth.tcl ] || fail "run from the top of the repository"
work_arg=$1
synth_netlist=$2
layout_db=$3
sdc=$4
shift 4
rtl=("$@")
for file in "$synth_netlist" "$layout_db" "$sdc" "${rtl[@]}"; do
    [ -f "$file" ] || fail "missing input $file"
done

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved folder
# and reads everything from in/ below it.
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/in" "$work/synth" "$work/rtl"
mkdir -p "$work/in" "$work/synth" "$work/rtl"
summary=$work/summary.txt
: > "$summary"

# The RTL is copied once, so that the stages and the references read the same text even while rtl/ is edited.
cp "${rtl[@]}" "$work/rtl/"
rtl=()
for file in "$@"; do
    rtl+=("$work/rtl/$(basename "$file")")
done

step_start=$SECONDS
step() {
    echo "EQUIV $1 ($((SECONDS - step_start)) s)"
    step_start=$SECONDS
}

# LIBRARIES
# The same views as synthesis: slow corner, three thresholds, macros last.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO INVBUF OA SIMPLE; do
        date=211120
        [ $group = INVBUF ] && date=220122
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz")
    done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_128x64; do
    libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || fail "missing library $lib"
    lib_flags+=(--lib "$lib")
done

# STAGES
# The flow's synthesis runs again with its inner stages written. They only guide the search, and the netlists that
# are proved are the flow's own.
SYNTH_THREADS=$threads gatesyn tools/equiv_synth.tcl "$work/in/stages" "$work/synth" "$sdc" "${rtl[@]}" \
    > "$work/synth/synth.log" 2>&1 || { tail -n 20 "$work/synth/synth.log"; fail "synthesis for the stages failed"; }
# Synthesis gives the same netlist byte for byte from the same inputs. Any other netlist was built from other RTL,
# constraints or settings, and proving it against this RTL would only run out the budget.
cmp -s "$work/synth/$top.v" "$synth_netlist" \
    || fail "$synth_netlist was not synthesized from this RTL and these constraints; synthesize again"
step "stages written"

# REFERENCES
# ref.v keeps every port, for the synthesized netlist. ref_func.v lacks the scan outputs, which the stitched chains
# drive in layout and the RTL ties to 0.
gatesyn ref --top $top "${lib_flags[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "reference not written"; }
gatesyn ref --top $top "${lib_flags[@]}" --remove-port $scan_outputs -o "$work/in/ref_func.v" \
    --findings "$work/in/ref_func.findings" "${rtl[@]}" \
    > "$work/ref_func.log" 2>&1 || { tail -n 20 "$work/ref_func.log"; fail "functional reference not written"; }
step "references written"

# NETLISTS
cp "$synth_netlist" "$work/in/synth.v"
NETLIST_DB=$layout_db NETLIST_FILE=$work/in/layout.v NETLIST_DROP_PORTS="$scan_outputs*" FLOW_THREADS=$threads \
    laypnr -exit flow/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
    || { tail -n 20 "$work/write_netlist.log"; fail "layout netlist not written"; }
grep -q "^module $top" "$work/in/layout.v" || fail "no module $top in the layout netlist"
grep "^NETLIST" "$work/write_netlist.log" | sort -u
step "netlists copied"

# JOBS
# An x of the reference may stand for any value only where its findings name one, as a read past the end of an array
# does. Otherwise the netlist has to agree whatever the x holds.
golden_x() {
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$1"; then
        echo dont_care
    else
        echo free
    fi
}

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# $1 job name, $2 reference, $3 netlist, $4 extra lines
write_job() {
    cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/$2', 'in/$2.boxes']
  - ['in/$3', 'in/$2.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $(golden_x "$work/in/${2%.v}.findings")
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: '$1.json'
log_file: '$1.log'
$4
EOF
}

write_job synth ref.v synth.v ""
write_job layout ref_func.v layout.v "constants: {$scan_enable: 0}"

# PROOFS
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget, and 3 to 5 a refused or failed run.
status=0
for job in synth layout; do
    job_start=$SECONDS
    set +e
    (cd "$work" && eqcheck --config "$job.yaml" > "$job.out" 2>&1)
    code=$?
    set -e
    verdict=$(grep -m1 -o "Verdict: .*" "$work/$job.out" || echo "no verdict line")
    echo "$job exit $code in $((SECONDS - job_start)) s: $verdict" | tee -a "$summary"
    [ $code -eq 0 ] || status=1
done
step "proofs done"

[ $status -eq 0 ] || fail "see $work/summary.txt and the .out files beside it"
echo "EQUIV PASS"
