#!/usr/bin/env bash
# Equivalence run of one netlist against the RTL
set -euo pipefail

usage="usage: run.sh NETLIST WORK STAGES RTL..."
netlist=${1:?$usage}
work=${2:?$usage}
stages=${3:?$usage}
shift 3
rtl=("$@")
here=$(cd "$(dirname "$0")" && pwd)

: "${EQUIV_TOP:?}" "${EQUIV_CLOCKS:?}" "${EQUIV_LIBERTY:?}" "${SYNTH_TOOL:?}" "${EQUIV_TOOL:?}"
removed=${EQUIV_REMOVE:-}
held=${EQUIV_HOLD:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

for file in "$netlist" "${rtl[@]}"; do
    [ -f "$file" ] || { echo "equiv: missing input $file"; exit 1; }
done
[ -f "$stages/hints.lec" ] || { echo "equiv: missing synthesis stages in $stages"; exit 1; }

# Start from an empty run folder, resolved past links
rm -rf "$work"
mkdir -p "$work/in"
real=$(cd "$work" && pwd -P)
echo "equiv: proving $netlist in $real"

# Write the RTL reference without the removed outputs
libs=()
for lib in $EQUIV_LIBERTY; do libs+=(--lib "$lib"); done
remove=()
for port in $removed; do remove+=(--remove-port "$port"); done
echo "equiv: writing the reference"
$SYNTH_TOOL ref --top "$EQUIV_TOP" "${libs[@]}" "${remove[@]}" \
    --findings "$real/in/ref.findings" -o "$real/in/ref.v" "${rtl[@]}" > "$real/ref.log" 2>&1 \
    || { tail -20 "$real/ref.log"; echo "equiv: the reference was not written"; exit 1; }

# Take the same outputs off a copy of the netlist
strip=()
for port in $removed; do strip+=(--port "$port"); done
if [ ${#strip[@]} -gt 0 ]; then
    python3 "$here/strip_ports.py" --top "$EQUIV_TOP" "${strip[@]}" "$netlist" "$real/in/net.v"
else
    cp "$netlist" "$real/in/net.v"
fi
cp -r "$stages" "$real/in/stages"

# Fill in the job
quoted() { local out="" word; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
constants=""
for pair in $held; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBERTY@|$(quoted $EQUIV_LIBERTY)|" \
    -e "s|@CLOCKS@|$(quoted $EQUIV_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml.in" > "$real/job.yaml"

# Run the proof; only exit 0 is a pass
echo "equiv: running the checker (at most ${budget} s)"
status=0
(cd "$real" && $EQUIV_TOOL --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$real/run.log" | tail -1 || true
if [ "$status" -ne 0 ]; then
    tail -20 "$real/run.log"
    echo "equiv: FAIL (exit $status), see $real/run.log"
    exit 1
fi
echo "equiv: PASS"
