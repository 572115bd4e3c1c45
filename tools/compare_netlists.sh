#!/usr/bin/env bash
set -euo pipefail

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$COMPARE_WORK"
cd "$COMPARE_WORK"
cd "$(pwd -P)"
rm -rf in report.json eqcheck.log eqcheck.out
mkdir in
# Instances renamed on purpose since the golden run are renamed in its copy
# by the sed script COMPARE_RENAME, because the checker pairs macros by name.
case "$COMPARE_GOLDEN" in
  *.gz) gzip -dc "$COMPARE_GOLDEN" ;;
  *) cat "$COMPARE_GOLDEN" ;;
esac | sed -e "${COMPARE_RENAME:-}" > in/golden.v
cp "$COMPARE_CANDIDATE" in/candidate.v

libs=()
for lib in $COMPARE_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
clocks=()
for clock in $COMPARE_CLOCKS; do
  clocks+=(--clock "$clock")
done

# CHECK
# Register by register (--paired), so that the candidate keeps every
# register of the golden netlist under its name. Only exit 0 is a proof.
status=0
"$EQUIV_BIN" in/golden.v in/candidate.v --top "$COMPARE_TOP" "${libs[@]}" "${clocks[@]}" --paired \
  --threads "$COMPARE_THREADS" --wall "$COMPARE_WALL_S" --report report.json --log eqcheck.log \
  > eqcheck.out 2>&1 || status=$?
head -3 eqcheck.out
exit $status
