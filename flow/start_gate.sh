#!/bin/sh
# Start gate for sign-off runs that go side by side.
#
#   flow/start_gate.sh LOCK NEED_GB HOLD_S COMMAND...
#
# Waits until it holds LOCK and the machine has at least NEED_GB of memory
# available, keeps LOCK for HOLD_S seconds after the start, so that the next
# run starts only once this one has passed its first, heaviest minutes, and
# then runs COMMAND with its status. A run's memory peaks early, while its
# timing runs for every mode and corner go side by side.
set -eu
[ $# -ge 4 ] || { echo "usage: $0 LOCK NEED_GB HOLD_S COMMAND..." >&2; exit 2; }
lock=$1; need=$2; hold=$3; shift 3
case "$need$hold" in *[!0-9]*|'') echo "start gate: NEED_GB and HOLD_S must be whole numbers" >&2; exit 2;; esac
mkdir -p "$(dirname "$lock")"
while :; do
  exec 9>>"$lock"
  flock 9
  avail=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
  [ -n "$avail" ] || { echo "start gate: MemAvailable not found in /proc/meminfo" >&2; exit 2; }
  if [ "$avail" -ge "$need" ]; then
    echo "start gate: $avail GB available (needs $need) at $(date -u +%T), holding the gate ${hold} s: $*"
    # the sleep inherits the locked descriptor and keeps the gate shut
    sleep "$hold" &
    exec 9>&-
    exec "$@"
  fi
  exec 9>&-
  sleep 30
done
