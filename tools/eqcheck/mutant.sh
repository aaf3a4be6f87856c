#!/usr/bin/env bash
# ==============================================================================
# mutant.sh : eqcheck of a synthesized RTL mutant against the frozen RTL
# ==============================================================================
# The mutant RTL (tests/mutants/NAME.patch applied to a copy of rtl/) is
# synthesized as the block is, and compared with the reference of the frozen
# RTL from reset on (mode twoway). Exit 0 only when eqcheck proves the two
# equal; its exit code is kept otherwise (1 difference, 2 no answer).
set -euo pipefail

patch=${1:?usage: mutant.sh PATCH WORK_DIR}
work=${2:?usage: mutant.sh PATCH WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

: "${EQ_TOP:=btr}" "${EQ_LANES:=64}" "${EQ_THREADS:=4}" "${EQ_WALL:=900}"
: "${EQ_SOURCES:?}" "${EQ_LIBS:?}"

[ -s "$patch" ] || { echo "eqcheck-mutant: FAIL: no patch $patch"; exit 5; }
mkdir -p "$work"
work=$(realpath "$work")
patch=$(realpath "$patch")
rm -rf "$work/mutant" "$work/in" "$work/syn" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/mutant" "$work/in"

# Mutated copy of the RTL
cp -r "$root/rtl" "$work/mutant/rtl"
patch -p1 --no-backup-if-mismatch -d "$work/mutant" -i "$patch" > "$work/patch.log"
mutant_sources=$(for f in $EQ_SOURCES; do printf '%s ' "$work/mutant/$f"; done)

# Mutant netlist, synthesized as the block is
make -C "$root" --no-print-directory synth SYNTH_DIR="$work/syn" RTL_FILES="$mutant_sources" \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; echo "eqcheck-mutant: FAIL: synthesis"; exit 5; }

# Reference of the frozen RTL, and the netlist without scan outputs
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
(cd "$root" && gatesyn ref --top "$EQ_TOP" -G "LANES=$EQ_LANES" "${libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" --threads "$EQ_THREADS" -o "$work/in/ref.v" $EQ_SOURCES) \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "eqcheck-mutant: FAIL: reference"; exit 5; }
python3 "$here/strip_netlist.py" --top "$EQ_TOP" --remove-port scan_out "$work/syn/synth.v" "$work/in/net.v"
cp -r "$(realpath "$work/syn/stages")" "$work/in/stages"

lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${lib_list%, }]
# Both designs from reset on: the mutant only differs in what a reset sets.
mode: twoway
golden_x: free
coarse_cells: true
clock: [core_clk, cfg_clk]
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
# Two clocks; sign-off judges the crossings.
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|diagnosis: (suspect|no trace)' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
if [ "$status" -ne 0 ]; then
    echo "eqcheck-mutant: FAIL: exit $status, see $work/run.log"
    exit "$status"
fi
echo "eqcheck-mutant: PASS $(basename "$patch" .patch)"
