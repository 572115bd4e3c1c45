#!/usr/bin/env bash
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd -P)
list() {
  local out="" word
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  echo "$out"
}

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$EQUIV_WORK"
cd "$EQUIV_WORK"
cd "$(pwd -P)"
rm -rf in job.yaml report.json eqcheck.log eqcheck.out
mkdir in

# REFERENCE
liberty=()
libs=()
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do
  liberty+=("$(realpath "$lib")")
  libs+=(--lib "$(realpath "$lib")")
done
boxes=()
for lib in $EQUIV_MACRO_LIBS; do
  boxes+=(--blackbox "$(basename "$lib" .lib)")
done
removed=()
for port in $EQUIV_REMOVED; do
  removed+=(--remove-port "$port")
done
"$SYNTH_BIN" ref --top "$EQUIV_TOP" --threads "$EQUIV_THREADS" "${libs[@]}" "${boxes[@]}" \
  "${removed[@]}" --findings in/findings.txt -o in/ref.v $EQUIV_FILES > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# NETLIST AND HINTS
cp "$EQUIV_NETLIST" in/net.v
cp -r "$EQUIV_STAGES" in/stages

# JOB
constants=""
for pair in $EQUIV_HELD; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
if [ -n "$constants" ]; then
  constants="constants: {$constants}"
fi
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBERTY@|$(list "${liberty[@]}")|" \
    -e "s|@CLOCKS@|$(list $EQUIV_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" \
    "$tools/equiv_job.yaml.in" > job.yaml

# CHECK
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference, so
# it fails like any other status.
status=0
"$EQUIV_BIN" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out
exit $status
