#!/bin/bash
# Run one step of make signoff and write down its verdict
#
# Usage: signoff_step.sh LOG_DIR STEP_DIR NAME "NEEDS" MAKE_ARGUMENTS...
# NEEDS names the steps that must have ended PASS or OPEN for this one to
# run; otherwise the step is SKIPPED, since it would judge an old database.
# The step's own make runs serially (-j1) and stops at its first error (-S),
# whatever flags the parallel make signoff passes down. The script writes
# STEP_DIR/NAME.verdict and STEP_DIR/NAME.row and exits 0 even when the step
# fails, so that make goes on with the steps that do not need it; make
# signoff judges every verdict at the end, and a missing verdict fails it.
#
# The project's own checks answer to signoff/pending as the sign-off command
# does: a step whose make fails with its own miss line in the log (MISS, a
# grep pattern) and that has a row in signoff/pending, under its name with
# underscores for dashes, is OPEN. A step that fails any other way, a crash
# or a missing input, stays FAIL, and a step that passes while a row still
# lists it fails, since the row is stale.
set -uo pipefail
[ $# -ge 5 ] || { echo "usage: signoff_step.sh LOG_DIR STEP_DIR NAME NEEDS MAKE_ARGUMENTS..." >&2; exit 2; }
log_dir=$1 step_dir=$2 name=$3 needs=$4
shift 4
log=$log_dir/$name.log
start=$SECONDS

missing=""
for need in $needs; do
  if ! grep -qxE 'PASS|OPEN' "$step_dir/$need.verdict" 2>/dev/null; then
    missing="$missing $need"
  fi
done

if [ -n "$missing" ]; then
  verdict=SKIPPED
  echo "not run, because$missing did not pass" > "$log"
else
  echo "signoff: $name started $(date -u '+%H:%M'), log in $log"
  if ${MAKE:-make} -j1 -S --no-print-directory "$@" > "$log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
  # A sign-off run's own verdict word stands, OPEN included
  if [[ $name == signoff-* ]]; then
    word=$(grep '^SIGNOFF ' "$log" | tail -n 1 | cut -d' ' -f2)
    case "$verdict:$word" in
      PASS:?*|FAIL:FAIL|FAIL:ERROR|FAIL:PARTIAL) verdict=$word ;;
    esac
  elif [ -n "${MISS:-}" ]; then
    key=${name//-/_}
    pending=${PENDING:-signoff/pending}
    [ -f "$pending" ] || { echo "signoff: $pending is missing" >> "$log"; verdict=FAIL; }
    if grep -qE "^$key[[:space:]]" "$pending" 2>/dev/null; then
      if [ $verdict = PASS ]; then
        echo "signoff: $name passed, but $pending still lists it" >> "$log"
        verdict=FAIL
      elif grep -qE "$MISS" "$log"; then
        echo "signoff: $name missed, as the row $key of $pending lists" >> "$log"
        verdict=OPEN
      fi
    fi
  fi
fi

seconds=$((SECONDS - start))
row=$(printf '%-16s %-8s %d:%02d:%02d  %s' "$name" "$verdict" $((seconds / 3600)) $((seconds % 3600 / 60)) $((seconds % 60)) "$log")
echo "$row"
case $verdict in
  PASS|OPEN) ;;
  SKIPPED) sed 's/^/    /' "$log" ;;
  *) tail -n 20 "$log" | sed 's/^/    /' ;;
esac
echo "$row" > "$step_dir/$name.row"
echo "$verdict" > "$step_dir/$name.verdict"
