#!/usr/bin/env bash
# usage: scripts/full_signoff.sh, from make signoff
# Both levels to GDS, a whole sign-off run of each that records its figures in runs/signoff.csv, a run
# of each under the release bars, the project's own checks with their planted faults, and the hand-off.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff/logs
summary=build/signoff/summary.txt
mkdir -p "$logs"
rm -f "$summary" "$logs"/*.log "$logs"/*.status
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

# a part that runs beside another writes only to its log, and leaves its exit status in a file
quiet_part() {
  local name=$1
  shift
  echo "== $name (log only): $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$name.status"
  echo "== $name ended with exit $status"
  return $status
}

record() {
  lines+=("$(printf '%-26s %s' "$1" "$2")")
}

# a whole sign-off run of a level, then one under the release bars in a folder of its own; the first
# renews the level's rows in runs/signoff.csv, which the second then compares with
signoff_runs() {
  local level=$1
  shift
  quiet_part "signoff_$level" signoff run "signoff/$level.toml" --record "$@"
  quiet_part "release_$level" signoff run "signoff/$level.toml" --release --out "build/signoff/release/$level" "$@"
}

# the verdict line and exit status of a sign-off run, from its log
judge_signoff() {
  local name=$1
  local status verdict
  status=$(cat "$logs/$name.status" 2>/dev/null || echo "not run")
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$logs/$name.log" 2>/dev/null | tail -n 1)
  case "$status $verdict" in
    "0 SIGNOFF PASS"*)
      record "$name" "$verdict"
      ;;
    "0 SIGNOFF OPEN"*)
      # the tool exits 0 on OPEN, whose items stand in signoff/pending, so make goes on but nothing is signed off
      record "$name" "$verdict"
      signed=0
      ;;
    *)
      record "$name" "${verdict:-no verdict} (exit $status), see $logs/$name.log"
      failed+=("$name")
      ;;
  esac
}

flow() {
  make --no-print-directory -f flow/Makefile "$@"
}

# layouts: the lane to its tree and its views for the tile first; then the lane's routing, views and
# sign-off runs go on beside the tile's stages up to detailed routing, and the tile's ECO, which times
# against the routed lane's views, waits for them; the tile's GDS takes in the lane's
if part flow_pcs_lane_abstract flow LEVEL=pcs_lane abstract; then
  record "flow pcs_lane abstract" pass
else
  record "flow pcs_lane abstract" "FAIL, see $logs/flow_pcs_lane_abstract.log"
  failed+=(flow_pcs_lane_abstract)
fi

(
  if quiet_part flow_pcs_lane flow LEVEL=pcs_lane final views; then
    # the lane's runs share the cores with the tile's stages
    signoff_runs pcs_lane -j 6
  fi
) &
lane_job=$!

tile_route=0
part flow_pcs_tile_route flow LEVEL=pcs_tile route || tile_route=1
wait "$lane_job"

if [ "$(cat "$logs/flow_pcs_lane.status" 2>/dev/null)" = 0 ]; then
  record "flow pcs_lane" "pass (final views)"
else
  record "flow pcs_lane" "FAIL, see $logs/flow_pcs_lane.log"
  failed+=(flow_pcs_lane)
fi
judge_signoff signoff_pcs_lane
judge_signoff release_pcs_lane

if [ $tile_route -eq 0 ] && part flow_pcs_tile flow LEVEL=pcs_tile final; then
  record "flow pcs_tile" "pass (final)"
else
  record "flow pcs_tile" "FAIL, see $logs/flow_pcs_tile_route.log and $logs/flow_pcs_tile.log"
  failed+=(flow_pcs_tile)
fi

# the tile's check 'levels' reads the lane's report from its first run
signoff_runs pcs_tile
judge_signoff signoff_pcs_tile
judge_signoff release_pcs_tile

# figures that moved against the committed record
git diff --no-color -U0 -- runs/signoff.csv > "$logs/record_diff.log" 2>&1
record "record" "$(grep -c '^+[a-z]' "$logs/record_diff.log") rows of runs/signoff.csv renewed with other figures, see $logs/record_diff.log"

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
  echo "sign-off summary, $(date -u '+%Y-%m-%d %H:%M UTC'), commit $(git rev-parse --short HEAD)$(git diff --quiet -- . ':!runs/signoff.csv' || echo ' with changes'): $verdict"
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
