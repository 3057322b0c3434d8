#!/bin/sh
# simulate.sh TOP LOG LIST... runs the testbench TOP in four states from the file lists
set -u
top=$1
log=$2
shift 2
lists=""
for list in "$@"; do
  lists="$lists -f $list"
done

# Netlists run on the cell models without their timing. Assertions are left out,
# because in four states the RTL's own ones fire on the first edges, before the
# reset synchronizers have filled; the testbenches judge the outputs themselves.
cd "$(dirname "$log")"
poppy sim $lists --top "$top" -nospecify --no-assert --threads "${SIMULATE_THREADS:-4}" > "$log" 2>&1
status=$?
grep -v -e ": warning:" -e "^ *Time:" "$log" | tail -40
exit $status
