#!/usr/bin/env bash
# usage: eco/stage.sh STEP, from the project root; STEP is source, synth, edit, check or final
# the release 1.2 change as an ECO on release 1.1's routed tile, which stays in build/pcs_tile
set -euo pipefail

step=$1
root=$PWD
build=build/pcs_tile_lock_lost
source_dir=$build/src
work=$root/$build/orfs
results=$work/results/asap7/pcs_tile/base
reports=$work/reports/asap7/pcs_tile/base
logs=$work/logs/asap7/pcs_tile/base
frozen=build/pcs_tile
mkdir -p "$build" "$results"

dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
orfs=(make -f "$FLOW_HOME/Makefile" --no-print-directory
  DESIGN_CONFIG="$root/flow/pcs_tile/config.mk" WORK_HOME="$work" NUM_CORES=4 "DONT_USE_CELLS=$dont_use"
  PCS_LANE_VIEWS=1)
# threads of the ECO's detailed route, pinned, since the routed result follows the thread count; it runs
# beside the frozen tile's sign-off run
route_threads=12

# the project's files that the patched copy needs, the release's build folder aside
copied=(rtl tb designs constraints flow model doc tests Makefile scripts)

case $step in
  source)
    inputs=(eco/lock_lost.patch $(git ls-files "${copied[@]}"))
    ;;
  synth)
    inputs=($source_dir/copy.hash build/pcs_lane/pcs_lane.lef build/pcs_lane/pcs_lane_slow.lib build/pcs_lane/pcs_lane_fast.lib)
    ;;
  edit)
    inputs=($frozen/6_final.odb $frozen/6_final.spef $frozen/synth.v $source_dir/build/pcs_tile/synth.v eco/cones.py eco/lock_lost.registers
      eco/removed.py
      eco/lock_lost.tcl eco/access.py eco/route.tcl flow/pcs_tile/config.mk build/pcs_lane/views/pcs_lane_slow.lib build/pcs_lane/views/pcs_lane_fast.lib)
    ;;
  check)
    inputs=($build/eco_route.odb $frozen/route.sdc flow/scripts/eco.tcl flow/scripts/eco_swap.tcl constraints/pcs_tile_func.sdc
      constraints/pcs_tile_shift.sdc eco/slew.tcl $build/original_cells.txt)
    ;;
  final)
    inputs=($build/eco.odb $frozen/eco.sdc build/pcs_lane/6_final.gds eco/picture.tcl flow/scripts/layout_picture.py)
    ;;
  *)
    echo "unknown step $step" >&2
    exit 1
    ;;
esac

# step fingerprint from the contents of its inputs, as in the frozen flow
fingerprint=$(mktemp "$build/$step.inputs.XXXXXX")
{
  printf '%s\n' "${orfs[@]}"
  openroad -version
  yosys -V
  sha256sum "${inputs[@]}"
} > "$fingerprint"
hash=$(sha256sum < "$fingerprint" | cut -d' ' -f1)
mv "$fingerprint" "$build/$step.inputs"
if [ -f "$build/$step.hash" ] && [ "$(cat "$build/$step.hash")" = "$hash" ]; then
  echo "eco $step is up to date"
  exit 0
fi
rm -f "$build/$step.hash"
start=$(date +%s)

case $step in
  source)
    # a copy of the frozen sources with the patch applied; its own build folder reads the release's lane
    rm -rf "$source_dir"
    mkdir -p "$source_dir/build"
    git ls-files "${copied[@]}" | tar -cf - -T - | tar -xf - -C "$source_dir"
    patch -d "$source_dir" -p1 --no-backup-if-mismatch --quiet < eco/lock_lost.patch
    ln -s "$root/build/pcs_lane" "$source_dir/build/pcs_lane"
    # the sign-off design description of the patched copy, its paths from the project root
    python3 - "$source_dir" > "$build/design.json" <<'EOF'
import json
import sys

prefix = sys.argv[1]
design = json.load(open(f"{prefix}/designs/pcs_tile.json"))
for key in ("files", "inc"):
    design[key] = [f"{prefix}/{name}" for name in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{prefix}/{name}" for name in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = f"{prefix}/{design[key]}"
design["flow"]["config"] = f"{prefix}/{design['flow']['config']}"
design["flow"]["sdc"] = [f"{prefix}/{name}" for name in design["flow"]["sdc"]]
print(json.dumps(design, indent=2))
EOF
    (cd "$source_dir" && find rtl tb designs -type f | sort | xargs sha256sum) | sha256sum | cut -d' ' -f1 > "$source_dir/copy.hash"
    ;;
  synth)
    # the release's synthesis settings on the patched RTL
    (cd "$source_dir" && flow/scripts/stage.sh pcs_tile synth)
    ;;
  edit)
    python3 eco/cones.py --old "$frozen/synth.v" --new "$source_dir/build/pcs_tile/synth.v" \
      --registers eco/lock_lost.registers --out "$build/cones.tcl"
    rm -f "$build"/eco_placed.odb "$build"/eco_route.odb "$build"/access_nets.txt "$build"/retry_nets.txt "$logs"/eco_route_*.log
    PCS_DB=$root/$frozen/6_final.odb PCS_SPEF=$root/$frozen/6_final.spef PCS_OUT=$root/$build/eco_placed.odb PCS_ECO_PATCH=$root/$build/cones.tcl \
      PCS_ECO_REMOVED=$root/$build/removed_cells.txt PCS_ECO_CHAIN=$root/$build/chain.txt \
      PCS_ECO_ORIGINAL=$root/$build/original_cells.txt PCS_ECO_TAP_DISTANCE=20 \
      "${orfs[@]}" NUM_CORES=$route_threads RUN_SCRIPT=$root/eco/lock_lost.tcl RUN_LOG_NAME_STEM=eco_lock_lost run
    if [ ! -f "$build/eco_placed.odb" ]; then
      echo "eco: the edit did not end, see $logs/eco_lock_lost.log" >&2
      exit 1
    fi
    PCS_DB=$root/$build/eco_placed.odb PCS_ECO_ORIGINAL=$root/$build/original_cells.txt PCS_OUT=$root/$build/access_nets.txt \
      openroad -python -no_init -no_splash -exit eco/access.py 2>&1 | tee "$logs/eco_access.log"
    grep -q '^eco access: ' "$logs/eco_access.log"
    # each attempt starts from the placed database; one that stops on a pin without an access point adds
    # that pin's net to the retry list
    : > "$build/retry_nets.txt"
    for attempt in 1 2 3 4; do
      PCS_DB=$root/$build/eco_placed.odb PCS_OUT=$root/$build/eco_route.odb PCS_ECO_ACCESS=$root/$build/access_nets.txt \
        PCS_ECO_RETRY=$root/$build/retry_nets.txt PCS_ECO_ATTEMPT=$attempt PCS_ECO_LOG=$logs/eco_route_$attempt.log \
        "${orfs[@]}" NUM_CORES=$route_threads RUN_SCRIPT=$root/eco/route.tcl RUN_LOG_NAME_STEM=eco_route_$attempt run || true
      if [ -f "$build/eco_route.odb" ] || [ "$(wc -l < "$build/retry_nets.txt")" -lt "$attempt" ]; then
        break
      fi
    done
    if [ ! -f "$build/eco_route.odb" ]; then
      echo "eco: the route did not end in $attempt attempts, see $logs/eco_route_$attempt.log" >&2
      exit 1
    fi
    cp "$reports/eco_lock_lost_drc.rpt" "$build/eco_route_drc.rpt"
    # the frozen check's allowances as this run removed cells; make eco-removed copies them into signoff/
    python3 eco/removed.py --removed "$build/removed_cells.txt" --out "$build/removed.toml"
    if ! cmp -s "$build/removed.toml" signoff/pcs_tile_lock_lost_removed.toml; then
      echo "eco: the removed cells differ from signoff/pcs_tile_lock_lost_removed.toml, which the frozen check reads" >&2
    fi
    ;;
  check)
    # the rerouted tile extracted and measured in each mode by the frozen flow's own ECO sessions; a miss
    # is first met by its threshold-voltage swaps, which move no cell and no wire, and the fill goes back
    rm -f "$build"/eco_extract.odb "$build"/eco_measure_*.odb "$build"/eco_swap*.odb "$build"/eco.odb "$build"/eco_slacks_*.txt \
      "$build"/eco_slew.odb "$build"/eco_slew_swaps.txt
    eco() {
      PCS_ECO_STEP=$1 PCS_DB=$root/$build/$2 PCS_OUT=$root/$build/$3 PCS_SPEF=$root/$build/eco.spef "${orfs[@]}" \
        RUN_SCRIPT=$root/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_$1$4 "${@:5}" run
    }
    verdict() {
      grep -h "FLW-0952" "$logs/eco_shift$1.log" "$logs/eco_func$1.log" | awk '
        {for (i = 1; i <= NF; i++) if ($i == "setup" || $i == "hold") {found++; if ($(i + 1) + 0 < 0) missed = 1}}
        END {print (found != 4 ? "missing" : missed ? "missed" : "met")}'
    }
    measure() {
      eco shift "$1" "eco_measure_shift$2.odb" "_measure$2" PCS_ECO_BUFFER_PERCENT=0 NUM_CORES=7 \
        PCS_ECO_SLACKS=$root/$build/eco_slacks_shift$2.txt &
      local shift_job=$!
      eco func "$1" "eco_measure_func$2.odb" "_measure$2" PCS_ECO_BUFFER_PERCENT=0 NUM_CORES=7 \
        PCS_ECO_SLACKS=$root/$build/eco_slacks_func$2.txt
      wait "$shift_job"
    }
    eco extract eco_route.odb eco_extract.odb ""
    measure eco_extract.odb ""
    grep -h "FLW-0952" "$logs/eco_shift_measure.log" "$logs/eco_func_measure.log" | sed 's/^/eco: as routed, /' | tee "$build/eco_timing.txt"
    measured=$(verdict _measure)
    echo "eco: as routed, timing $measured" | tee -a "$build/eco_timing.txt"
    kept=eco_extract.odb
    if [ "$measured" = missed ]; then
      eco shift eco_extract.odb eco_swap_shift.odb _swap PCS_ECO_SWAP_OTHER=$root/$build/eco_slacks_func.txt \
        PCS_ECO_SWAP_LOG=$root/$build/eco_swaps_shift.txt
      eco func eco_swap_shift.odb eco_swap.odb _swap PCS_ECO_SWAP_OTHER=$root/$build/eco_slacks_shift.txt \
        PCS_ECO_SWAP_LOG=$root/$build/eco_swaps_func.txt
      measure eco_swap.odb _swapped
      grep -h "FLW-0952" "$logs/eco_shift_measure_swapped.log" "$logs/eco_func_measure_swapped.log" \
        | sed 's/^/eco: after the swaps, /' | tee -a "$build/eco_timing.txt"
      measured=$(verdict _measure_swapped)
      echo "eco: after the swaps, timing $measured" | tee -a "$build/eco_timing.txt"
      kept=eco_swap.odb
    fi
    if [ "$measured" != met ]; then
      echo "eco: the routed ECO misses timing in a mode ($measured)" >&2
      exit 1
    fi
    # the new nets' slew on the routed parasitics, under 300 ps at SS (the limit of 320 ps less 20 ps), by
    # swaps of their drivers to faster twins, which move no cell and no wire; both modes measured again
    rm -f "$build/eco_slew.odb"
    PCS_DB=$root/$build/$kept PCS_OUT=$root/$build/eco_slew.odb PCS_SPEF=$root/$build/eco.spef \
      PCS_ECO_ORIGINAL=$root/$build/original_cells.txt PCS_ECO_SLEW_TARGET=300 PCS_ECO_SLEW_LOG=$root/$build/eco_slew_swaps.txt \
      "${orfs[@]}" RUN_SCRIPT=$root/eco/slew.tcl RUN_LOG_NAME_STEM=eco_slew run
    grep -h "FLW-132[13]" "$logs/eco_slew.log" | sed 's/^/eco: /' | tee -a "$build/eco_timing.txt"
    measure eco_slew.odb _slew
    grep -h "FLW-0952" "$logs/eco_shift_measure_slew.log" "$logs/eco_func_measure_slew.log" \
      | sed 's/^/eco: after the slew swaps, /' | tee -a "$build/eco_timing.txt"
    measured=$(verdict _measure_slew)
    echo "eco: after the slew swaps, timing $measured" | tee -a "$build/eco_timing.txt"
    if [ "$measured" != met ]; then
      echo "eco: the routed ECO misses timing in a mode after the slew swaps ($measured)" >&2
      exit 1
    fi
    kept=eco_slew.odb
    cp "$build/$kept" "$results/5_2_route.odb"
    cp "$frozen/route.sdc" "$results/5_1_grt.sdc"
    rm -f "$results/5_3_fillcell.odb"
    "${orfs[@]}" do-5_3_fillcell
    cp "$results/5_3_fillcell.odb" "$build/eco.odb"
    ;;
  final)
    cp "$build/eco.odb" "$results/5_route.odb"
    cp "$frozen/eco.sdc" "$results/5_route.sdc"
    rm -f "$results"/6_*
    "${orfs[@]}" do-finish do-gds
    for kind in odb v spef gds; do
      cp "$results/6_final.$kind" "$build/6_final.$kind"
    done
    PCS_DB=$root/$build/6_final.odb PCS_PICTURE=$root/$build/eco.png PCS_ECO_ORIGINAL=$root/$build/original_cells.txt \
      PCS_ECO_REMOVED=$root/$build/removed_cells.txt PROJECT_DIR=$root \
      openroad -no_init -no_splash -exit eco/picture.tcl > "$build/picture.log" 2>&1
    ;;
esac

echo "$(( $(date +%s) - start ))" > "$build/$step.seconds"
echo "$hash" > "$build/$step.hash"
echo "eco $step took $(cat "$build/$step.seconds") s"
