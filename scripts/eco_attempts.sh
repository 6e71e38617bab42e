#!/bin/bash
# Run an ECO stage again from its input database while it asks to
#
# Usage: RESTART_NETS=FILE ROUTE_ATTEMPTS=N scripts/eco_attempts.sh COMMAND...
# A detailed route on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the ECO did not touch. The stage
# then appends those nets to RESTART_NETS and exits with status 3; a second
# detailed_route in the same session starts from a router that has dropped
# every wire, so the stage is run again from its input database, with the
# listed nets' wires destroyed next to its own. Any other status ends the
# stage with that status.
set -u
[ $# -ge 1 ] || { echo "usage: eco_attempts.sh COMMAND..." >&2; exit 2; }
nets=${RESTART_NETS:?eco_attempts.sh: RESTART_NETS is not set}
attempts=${ROUTE_ATTEMPTS:?eco_attempts.sh: ROUTE_ATTEMPTS is not set}
rm -f "$nets"
for attempt in $(seq 1 "$attempts"); do
  "$@"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  if [ ! -s "$nets" ]; then
    echo "eco_attempts.sh: attempt $attempt asked for a restart but listed no net in $nets" >&2
    exit 1
  fi
  echo "eco_attempts.sh: attempt $attempt stopped on a pin without access; $(wc -l < "$nets") net(s) to reroute from the input database"
done
echo "eco_attempts.sh: the route still stopped on a pin without access after $attempts attempts" >&2
exit 1
