#!/usr/bin/env bash
# ==============================================================================
# run.sh : prove a btr netlist equal to the RTL with eqcheck
# ==============================================================================
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST WORK_DIR}
work=${2:?usage: run.sh NETLIST WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)

: "${EQ_TOP:=btr}" "${EQ_LANES:=64}" "${EQ_THREADS:=4}" "${EQ_WALL:=3600}"
: "${EQ_SOURCES:?}" "${EQ_LIBS:?}" "${EQ_STAGES:?}"
: "${EQ_SCAN_PORTS:=scan_out}"

[ -s "$netlist" ] || { echo "eqcheck: FAIL: no netlist $netlist"; exit 2; }
[ -d "$EQ_STAGES" ] || { echo "eqcheck: FAIL: no synthesis stages in $EQ_STAGES"; exit 2; }
newer=$(find $EQ_SOURCES -newer "$EQ_STAGES" | head -3)
[ -z "$newer" ] || { echo "eqcheck: FAIL: RTL changed after synthesis: $newer"; exit 2; }

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference
remove=()
for port in $EQ_SCAN_PORTS; do remove+=(--remove-port "$port"); done
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$EQ_TOP" -G "LANES=$EQ_LANES" "${libs[@]}" "${remove[@]}" \
    --findings "$work/in/findings.txt" --threads "$EQ_THREADS" -o "$work/in/ref.v" $EQ_SOURCES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "eqcheck: FAIL: reference not written"; exit 2; }

# netlist copy without scan outputs
python3 "$here/strip_netlist.py" --top "$EQ_TOP" "${remove[@]}" "$netlist" "$work/in/net.v"
cp -r "$(realpath "$EQ_STAGES")" "$work/in/stages"

# job
lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$EQ_THREADS|" \
    -e "s|@WALL@|$EQ_WALL|" "$here/job.yaml.in" > "$work/job.yaml"

# Exit 0 is the only pass: 1 is a difference, 2 no answer, 3 to 5 refused inputs.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck: FAIL: exit $status, see $work/run.log"
    exit 1
fi
echo "eqcheck: PASS $netlist"
