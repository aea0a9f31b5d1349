#!/usr/bin/env bash
# usage: scripts/full_signoff.sh, from make signoff
# Both levels to GDS, a whole sign-off run of each under the release bars, which also compares its
# figures with runs/signoff.csv, the project's own checks with their planted faults, and the hand-off.
# A run that renews the record is make record, after a change that moves the figures.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff/logs
summary=build/signoff/summary.txt
mkdir -p "$logs"
rm -f "$summary" "$logs"/*.log "$logs"/*.status
started=$(date +%s)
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

# a whole sign-off run of a level under the release bars, in the level's own folder, where the tile's
# check 'levels' reads the lane's report
release_run() {
  local level=$1
  shift
  quiet_part "release_$level" signoff run "signoff/$level.toml" --release "$@"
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

# layouts: the lane to its tree and its abstract first, for the tile's synthesis and placement; the
# lane's routing and views go on beside them, and the tile's tree waits for the routed lane's views;
# the lane's sign-off run goes on beside the tile's tree and global route, and the tile's detailed
# route, which takes most of the cores, starts once it has ended; the tile's GDS takes in the lane's;
# the tile's sign-off run, the project's checks, their planted faults and the hand-off go on side by side
# at the end
if part flow_pcs_lane_abstract flow LEVEL=pcs_lane abstract; then
  record "flow pcs_lane abstract" pass
else
  record "flow pcs_lane abstract" "FAIL, see $logs/flow_pcs_lane_abstract.log"
  failed+=(flow_pcs_lane_abstract)
fi

quiet_part flow_pcs_lane flow LEVEL=pcs_lane final views &
lane_job=$!
# the patched copy of the sources and its synthesis, on the lane's abstract, beside the tile's placement
quiet_part eco_synth make --no-print-directory eco-synth-only &
eco_synth_job=$!
tile_ok=1
part flow_pcs_tile_place flow LEVEL=pcs_tile place || tile_ok=0
wait "$lane_job"

if [ "$(cat "$logs/flow_pcs_lane.status" 2>/dev/null)" = 0 ]; then
  record "flow pcs_lane" "pass (final views)"
  # the lane's run shares the cores with the tile's tree and global route
  release_run pcs_lane -j 6 &
  lane_signoff_job=$!
else
  record "flow pcs_lane" "FAIL, see $logs/flow_pcs_lane.log"
  failed+=(flow_pcs_lane)
  lane_signoff_job=""
fi

if [ $tile_ok -eq 1 ]; then
  part flow_pcs_tile_grt flow LEVEL=pcs_tile grt || tile_ok=0
fi
if [ -n "$lane_signoff_job" ]; then
  wait "$lane_signoff_job"
fi
judge_signoff release_pcs_lane

if [ $tile_ok -eq 1 ] && part flow_pcs_tile flow LEVEL=pcs_tile final; then
  record "flow pcs_tile" "pass (final)"
else
  record "flow pcs_tile" "FAIL, see $logs/flow_pcs_tile_place.log, $logs/flow_pcs_tile_grt.log and $logs/flow_pcs_tile.log"
  failed+=(flow_pcs_tile)
fi

# the tile's check 'levels' reads the lane's report from its run; the ECO of release 1.2 starts from the
# routed tile beside it, and the project's checks, their planted faults and the hand-off follow the ECO
release_run pcs_tile -j 8 &
tile_signoff_job=$!
wait "$eco_synth_job"
eco_ok=0
if [ "$(cat "$logs/eco_synth.status" 2>/dev/null)" = 0 ] && [ $tile_ok -eq 1 ] && part eco make --no-print-directory eco; then
  record "eco pcs_tile_lock_lost" "pass (final)"
  eco_ok=1
else
  record "eco pcs_tile_lock_lost" "FAIL, see $logs/eco_synth.log and $logs/eco.log"
  failed+=(eco)
fi
if [ $eco_ok -eq 1 ]; then
  release_run pcs_tile_lock_lost -j 6 &
  eco_signoff_job=$!
else
  eco_signoff_job=""
fi

# the project's own checks and their planted faults, each with one line a check, and the hand-off, which
# reads only the flow's results, go on side by side, each in work folders of its own
results_of() {
  case $1 in
    scripts-faults) echo build/scripts/faults/checks/results.txt ;;
    eco-scripts) echo build/scripts/eco/checks/results.txt ;;
    *) echo build/scripts/checks/results.txt ;;
  esac
}
judge_checks() {
  local target=$1 status=$2
  local results
  results=$(results_of "$target")
  if [ "$status" = 0 ] && [ -f "$results" ]; then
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
}
rm -f "$(results_of scripts-signoff)" "$(results_of scripts-faults)" "$(results_of eco-scripts)"
quiet_part scripts-faults make --no-print-directory scripts-faults &
faults_job=$!
quiet_part eco-scripts make --no-print-directory eco-scripts &
eco_scripts_job=$!
# the views, constraints, pin order and reports that chip integration takes
quiet_part handoff make --no-print-directory handoff "HANDOFF_RUN=${HANDOFF_RUN:-signoff-$(date -u '+%Y%m%dT%H%MZ')}" &
handoff_job=$!
part scripts-signoff make --no-print-directory scripts-signoff
judge_checks scripts-signoff $?

wait "$handoff_job"
if [ "$(cat "$logs/handoff.status" 2>/dev/null)" = 0 ]; then
  record handoff "pass, $(grep -E '^handoff: [0-9]+ of' "$logs/handoff.log" | tail -n 1)"
else
  record handoff "FAIL, see $logs/handoff.log"
  failed+=(handoff)
fi

wait "$faults_job"
judge_checks scripts-faults "$(cat "$logs/scripts-faults.status" 2>/dev/null || echo 'not run')"

wait "$eco_scripts_job"
judge_checks eco-scripts "$(cat "$logs/eco-scripts.status" 2>/dev/null || echo 'not run')"

wait "$tile_signoff_job"
judge_signoff release_pcs_tile
if [ -n "$eco_signoff_job" ]; then
  wait "$eco_signoff_job"
fi
judge_signoff release_pcs_tile_lock_lost

if [ ${#failed[@]} -gt 0 ] || [ $signed -eq 0 ]; then
  verdict="not signed off"
else
  verdict="signed off"
fi
{
  echo "sign-off summary, $(date -u '+%Y-%m-%d %H:%M UTC'), commit $(git rev-parse --short HEAD)$(git diff --quiet || echo ' with changes'): $verdict"
  if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
  fi
  echo
  printf '%s\n' "${lines[@]}"
  echo
  echo "wall time $(( $(date +%s) - started )) s; stage seconds (a stage that was up to date keeps its earlier figure):"
  for level in pcs_lane pcs_tile pcs_tile_lock_lost; do
    for stage in synth floorplan place cts abstract grt route eco final views source edit check; do
      if [ -f "build/$level/$stage.seconds" ]; then
        printf '  %-18s %-10s %6s\n' "$level" "$stage" "$(cat "build/$level/$stage.seconds")"
      fi
    done
  done
} > "$summary.new"
mv "$summary.new" "$summary"
echo
cat "$summary"
[ ${#failed[@]} -eq 0 ]
