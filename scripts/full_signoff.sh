#!/usr/bin/env bash
# usage: scripts/full_signoff.sh, from make signoff
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff/logs
summary=build/signoff/summary.txt
mkdir -p "$logs"
rm -f "$summary"
lines=()
failed=()
signed=1

# a part's output goes to the terminal and to its own log
part() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" 2>&1 | tee "$logs/$name.log"
  return "${PIPESTATUS[0]}"
}

record() {
  lines+=("$(printf '%-18s %s' "$1" "$2")")
}

# layouts, the lane first because the tile's GDS takes in the lane's
for level in pcs_lane pcs_tile; do
  stages=final
  if [ "$level" = pcs_lane ]; then
    stages="final views"
  fi
  if part "flow_$level" make --no-print-directory -f flow/Makefile LEVEL=$level $stages; then
    record "flow $level" "pass ($stages)"
  else
    record "flow $level" "FAIL, see $logs/flow_$level.log"
    failed+=("flow_$level")
  fi
done

# whole sign-off runs, the lane first because the tile's check 'levels' reads the lane's report
for level in pcs_lane pcs_tile; do
  part "signoff_$level" signoff run "signoff/$level.toml"
  status=$?
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$logs/signoff_$level.log" | tail -n 1)
  case "$status $verdict" in
    "0 SIGNOFF PASS"*)
      record "signoff $level" "$verdict"
      ;;
    "0 SIGNOFF OPEN"*)
      # the tool exits 0 on OPEN, whose items stand in signoff/pending, so make goes on but nothing is signed off
      record "signoff $level" "$verdict"
      signed=0
      ;;
    *)
      record "signoff $level" "${verdict:-no verdict} (exit $status), see $logs/signoff_$level.log"
      failed+=("signoff_$level")
      ;;
  esac
done

# the project's own checks and their planted faults, each with one line a check
for target in scripts-signoff scripts-faults; do
  results=build/scripts/checks/results.txt
  if [ "$target" = scripts-faults ]; then
    results=build/scripts/faults/checks/results.txt
  fi
  rm -f "$results"
  if part "$target" make --no-print-directory "$target" && [ -f "$results" ]; then
    record "$target" pass
  else
    record "$target" "FAIL, see $logs/$target.log"
    failed+=("$target")
  fi
  if [ -f "$results" ]; then
    while IFS= read -r line; do
      lines+=("  $line")
    done < "$results"
  else
    lines+=("  no results in $results")
  fi
done

# the views, constraints, pin order and reports that chip integration takes
if part handoff make --no-print-directory handoff "HANDOFF_RUN=${HANDOFF_RUN:-signoff-$(date -u '+%Y%m%dT%H%MZ')}"; then
  record handoff "pass, $(grep -E '^handoff: [0-9]+ of' "$logs/handoff.log" | tail -n 1)"
else
  record handoff "FAIL, see $logs/handoff.log"
  failed+=(handoff)
fi

if [ ${#failed[@]} -gt 0 ] || [ $signed -eq 0 ]; then
  verdict="not signed off"
else
  verdict="signed off"
fi
{
  echo "sign-off summary, $(date -u '+%Y-%m-%d %H:%M UTC'): $verdict"
  if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
  fi
  echo
  printf '%s\n' "${lines[@]}"
} > "$summary.new"
mv "$summary.new" "$summary"
echo
cat "$summary"
[ ${#failed[@]} -eq 0 ]
