#!/usr/bin/env bash
# usage: flow/scripts/stage.sh LEVEL STAGE, from the project root
set -euo pipefail

level=$1
stage=$2
build=build/$level
work=$PWD/$build/orfs
results=$work/results/asap7/$level/base
reports=$work/reports/asap7/$level/base
config=flow/$level/config.mk
mkdir -p "$build" "$results"

# rtl files in the level's hierarchy, one module per file
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
rtl_files() {
  local blackbox=()
  local macros=""
  if [ "$level" = pcs_tile ]; then
    blackbox=(--blackboxed-module pcs_lane)
    macros="read_liberty -lib $platform/fakeram_32x46.lib"
  fi
  local modules
  modules=$(yosys -p "$macros
    read_liberty -lib $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_liberty -lib $platform/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    read_liberty -lib $platform/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    read_slang rtl/*_pkg.sv $(ls rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ') -I rtl --top $level --keep-hierarchy ${blackbox[*]}
    hierarchy -top $level
    ls" | awk '/modules:$/ {listing = 1; next} listing && NF == 1 {print $1} listing && NF != 1 {listing = 0}')
  ls rtl/*_pkg.sv
  for module in $(echo "$modules" | sed 's/\$.*//' | sort -u); do
    if [ -f "rtl/$module.sv" ]; then
      echo "rtl/$module.sv"
    fi
  done
}

# the config up to the end of the stage's own section; a section starts with a comment after a blank line
config_through() {
  awk -v last="$1" '
    $0 == "# " last && blank {found = 1}
    found && blank && /^# / && $0 != "# " last {exit}
    {print; blank = ($0 == "")}' "$config"
}

# one section alone
config_section() {
  awk -v name="$1" '
    blank && /^# / {found = ($0 == "# " name)}
    found {print}
    {blank = ($0 == "")}' "$config"
}

# tree reports: the tile's counts each lane's own insertion from its view
report_script=flow/scripts/stage_report.tcl
if [ "$level" = pcs_tile ]; then
  report_script=flow/scripts/trunk_report.tcl
fi

# the flow's own constraints, read from the clock tree on, stay out of the earlier stages' inputs
mode_sdc=$(ls constraints/${level}_*.sdc | grep -v _flow.sdc)

dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
orfs=(make -f "$FLOW_HOME/Makefile" --no-print-directory
  DESIGN_CONFIG="$PWD/$config" WORK_HOME="$work" NUM_CORES=4 "DONT_USE_CELLS=$dont_use")

# threads of the detailed routes, pinned, since the routed result follows the thread count: the lane
# routes beside the tile's placement (four threads), and the tile routes with nothing beside it
route_threads=10
if [ "$level" = pcs_tile ]; then
  route_threads=14
fi
# threads of global route, whose pin access is most of its multi-threaded work: the lane's runs beside the
# tile's floorplan and placement (four threads), the tile's after or beside the end of the lane's sign-off
# run (-j 6); at these the lane's global route wrote the same database as at four threads, and the tile's
# the same DEF and route guides, which routed to the same database (run record Release 1.1, fourth release run)
grt_threads=8
if [ "$level" = pcs_tile ]; then
  grt_threads=10
fi

# from its clock tree on, the tile times the lanes by the routed lane's views, whose clock-to-output is
# 25 to 48 ps shorter than that of the views from the lane's tree stage, so that the tree, the repairs
# and the routed check all see the lanes as they are signed off
lane_views() {
  if [ "$level" = pcs_tile ]; then
    orfs+=(PCS_LANE_VIEWS=1)
    inputs+=(build/pcs_lane/views/pcs_lane_slow.lib build/pcs_lane/views/pcs_lane_fast.lib)
  fi
}

# sessions side by side, each given as one command line of words without spaces; each one's output goes
# to its own file in the build folder, and the end of it is shown for any that failed
together() {
  local pids=() outs=() failed=0 i
  for i in "$@"; do
    outs+=("$build/$stage.$(echo "$i" | tr -c 'A-Za-z0-9_.\n' _ | cut -c1-80).out")
    $i > "${outs[-1]}" 2>&1 &
    pids+=($!)
  done
  for i in "${!pids[@]}"; do
    if ! wait "${pids[$i]}"; then
      echo "$level $stage: '${*:i+1:1}' failed, last lines of ${outs[$i]}:" >&2
      tail -n 20 "${outs[$i]}" >&2
      failed=1
    fi
  done
  return $failed
}

case $stage in
  synth)
    verilog=$(rtl_files | tr '\n' ' ')
    orfs+=("VERILOG_FILES=$verilog")
    section=synthesis
    inputs=($verilog rtl/*.svh $mode_sdc flow/scripts/scan_swap.tcl)
    if [ "$level" = pcs_tile ]; then
      inputs+=(build/pcs_lane/pcs_lane.lef build/pcs_lane/pcs_lane_slow.lib build/pcs_lane/pcs_lane_fast.lib)
    fi
    ;;
  floorplan)
    section=floorplan
    inputs=($build/synth.odb $build/synth.sdc $mode_sdc flow/scripts/${level#pcs_}_*.tcl
      flow/scripts/pins.tcl flow/scripts/check_constraints.tcl flow/scripts/timing_checks.tcl flow/scripts/check_grid.tcl)
    ;;
  place)
    section=placement
    inputs=($build/floorplan.odb $build/floorplan.sdc flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/timing_checks.tcl
      flow/scripts/pre_resize.tcl flow/scripts/post_detail_place.tcl flow/scripts/place_report.tcl flow/scripts/check_grid.tcl
      flow/scripts/layout_picture.tcl flow/scripts/layout_picture.py)
    if [ "$level" = pcs_tile ]; then
      inputs+=(flow/scripts/resize_tile.tcl $build/placed_registers.txt)
    fi
    ;;
  cts)
    section="clock tree"
    inputs=($build/place.odb $build/place.sdc constraints/${level}_*.sdc flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
      flow/scripts/stage_report.tcl flow/scripts/tree_report.tcl)
    if [ "$level" = pcs_tile ]; then
      inputs+=(flow/scripts/trunk_*.tcl)
    fi
    lane_views
    ;;
  grt)
    section="global route"
    inputs=($build/cts.odb $build/cts.sdc constraints/${level}_*.sdc flow/scripts/pre_global_route.tcl
      flow/scripts/post_global_route.tcl flow/scripts/stage_report.tcl flow/scripts/tree_report.tcl)
    orfs+=(NUM_CORES=$grt_threads)
    if [ "$level" = pcs_tile ]; then
      inputs+=(flow/scripts/grt_repair.tcl flow/scripts/trunk_*.tcl)
    fi
    lane_views
    ;;
  route)
    section="detailed route"
    inputs=($build/grt.odb $build/grt.sdc)
    orfs+=(NUM_CORES=$route_threads)
    lane_views
    ;;
  eco)
    section=eco
    inputs=($build/route.odb $build/route.sdc $mode_sdc flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/pre_global_route.tcl)
    orfs+=(NUM_CORES=$route_threads)
    if [ "$level" = pcs_tile ]; then
      inputs+=(flow/scripts/eco_tile.tcl)
    fi
    lane_views
    ;;
  final)
    # the config through its final section where it has one, else through the ECO's
    section=eco
    if grep -qx '# final' "$config"; then
      section=final
    fi
    inputs=($build/eco.odb $build/eco.sdc)
    if [ "$level" = pcs_tile ]; then
      inputs+=(build/pcs_lane/6_final.gds)
    fi
    lane_views
    ;;
  abstract)
    section=abstract
    inputs=($build/cts.odb $mode_sdc flow/scripts/abstract.tcl)
    ;;
  views)
    section=abstract
    inputs=($build/6_final.odb $build/6_final.spef $mode_sdc flow/scripts/abstract.tcl
      $build/pcs_lane.lef flow/checks/same_abstract.sh)
    ;;
  *)
    echo "unknown stage $stage" >&2
    exit 1
    ;;
esac

# stage fingerprint, written to a file of this process's own and then moved into place, since two
# makes that run side by side check the same earlier stages
fingerprint=$(mktemp "$build/$stage.inputs.XXXXXX")
{
  printf '%s\n' "${orfs[@]}"
  openroad -version
  yosys -V
  if [ "$section" = abstract ]; then
    config_through "clock tree"
    config_section abstract
  else
    config_through "$section"
  fi
  sha256sum "${inputs[@]}"
} > "$fingerprint"
hash=$(sha256sum < "$fingerprint" | cut -d' ' -f1)
mv "$fingerprint" "$build/$stage.inputs"

if [ -f "$build/$stage.hash" ] && [ "$(cat "$build/$stage.hash")" = "$hash" ]; then
  echo "$level $stage is up to date"
  exit 0
fi
rm -f "$build/$stage.hash"
start=$(date +%s)

case $stage in
  synth)
    rm -rf "$results"/1_* "$results"/clock_period.txt
    "${orfs[@]}" do-yosys-canonicalize do-yosys
    cp "$results/1_2_yosys.v" "$build/synth.v"
    "${orfs[@]}" RUN_SCRIPT=$PWD/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap run
    "${orfs[@]}" do-1_synth
    cp "$results/1_synth.odb" "$build/synth.odb"
    cp "$results/1_synth.sdc" "$build/synth.sdc"
    cp "$reports/synth_stat.txt" "$build/synth_stat.txt"
    ;;
  floorplan)
    cp "$build/synth.odb" "$results/1_synth.odb"
    cp "$build/synth.sdc" "$results/1_synth.sdc"
    for sdc in constraints/${level}_func.sdc constraints/${level}_shift.sdc; do
      PCS_DB=$PWD/$build/synth.odb PCS_MODE_SDC=$PWD/$sdc "${orfs[@]}" \
        RUN_SCRIPT=$PWD/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=2_0_constraints_$(basename $sdc .sdc) run
    done
    if [ "$level" = pcs_tile ]; then
      TILE_STRIP_OUT=$PWD/$build/strip.tcl "${orfs[@]}" \
        RUN_SCRIPT=$PWD/flow/scripts/tile_strip.tcl RUN_LOG_NAME_STEM=2_0_strip run
    fi

    # macros are placed by script in the first step, so the stock macro placer is left out
    "${orfs[@]}" do-2_1_floorplan
    cp "$results/2_1_floorplan.odb" "$results/2_2_floorplan_macro.odb"
    "${orfs[@]}" do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
    cp "$results/2_floorplan.odb" "$build/floorplan.odb"
    cp "$results/2_floorplan.sdc" "$build/floorplan.sdc"
    ;;
  place)
    cp "$build/floorplan.odb" "$results/2_floorplan.odb"
    cp "$build/floorplan.sdc" "$results/2_floorplan.sdc"
    "${orfs[@]}" do-place
    cp "$results/3_place.odb" "$build/place.odb"
    cp "$results/3_place.sdc" "$build/place.sdc"
    cp "$reports/place_timing.rpt" "$build/place_timing.rpt"
    PCS_DB=$build/place.odb PCS_PICTURE=$PWD/$build/place.png PROJECT_DIR=$PWD \
      openroad -no_init -no_splash -exit flow/scripts/layout_picture.tcl > "$build/place_picture.log" 2>&1
    ;;
  cts)
    cp "$build/place.odb" "$results/3_place.odb"
    cp "$build/place.sdc" "$results/3_place.sdc"
    rm -f "$results"/4_* "$build/cts.rpt"
    "${orfs[@]}" do-cts
    cp "$results/4_cts.odb" "$build/cts.odb"
    cp "$results/4_cts.sdc" "$build/cts.sdc"
    # the two modes' reports side by side, each to a file of its own, then in this order into cts.rpt
    tree_report() {
      PCS_DB=$PWD/$build/cts.odb PCS_MODE_SDC=$PWD/constraints/${level}_$1.sdc PCS_REPORT=$PWD/$build/cts_$1.rpt "${orfs[@]}" \
        RUN_SCRIPT=$PWD/$report_script RUN_LOG_NAME_STEM=4_2_report_${level}_$1 run
    }
    rm -f "$build/cts_func.rpt" "$build/cts_shift.rpt"
    together "tree_report func" "tree_report shift"
    cat "$build/cts_func.rpt" "$build/cts_shift.rpt" > "$build/cts.rpt"
    ;;
  grt)
    cp "$build/cts.odb" "$results/4_cts.odb"
    # the port delays against a reference pin are left out, because global route reads the flow constraints
    # again, which set them anew, and OpenSTA aborts on the first timing update once a delay with a
    # reference pin has been replaced (ORD-2018 in enqueueRefPinInputDelays)
    grep -v -- '-reference_pin' "$build/cts.sdc" > "$results/4_cts.sdc"
    rm -f "$results"/5_* "$build/grt.rpt"
    PCS_GRT_REPORT=$PWD/$build/grt.rpt "${orfs[@]}" do-5_1_grt
    cp "$results/5_1_grt.odb" "$build/grt.odb"
    cp "$results/5_1_grt.sdc" "$build/grt.sdc"

    # overflow from the last congestion table, which must read zero
    log=$work/logs/asap7/$level/base/5_1_grt.log
    overflow=$(awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {total = $NF} END {print total}' "$log")
    echo "global route overflow: ${overflow:-missing}" >> "$build/grt.rpt"
    if [ "${overflow:-missing}" != 0 ]; then
      echo "global route overflow is ${overflow:-missing}, not 0" >&2
      exit 1
    fi
    PCS_DB=$PWD/$build/grt.odb PCS_MODE_SDC=$PWD/constraints/${level}_shift.sdc PCS_REPORT=$PWD/$build/grt.rpt "${orfs[@]}" \
      RUN_SCRIPT=$PWD/$report_script RUN_LOG_NAME_STEM=5_1_report_shift run
    ;;
  route)
    cp "$build/grt.odb" "$results/5_1_grt.odb"
    cp "$build/grt.sdc" "$results/5_1_grt.sdc"
    rm -f "$results"/5_2_* "$results"/5_3_* "$results"/5_route.*
    "${orfs[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    cp "$results/5_route.odb" "$build/route.odb"
    cp "$results/5_route.sdc" "$build/route.sdc"
    cp "$reports/5_route_drc.rpt" "$build/route_drc.rpt"
    ;;
  eco)
    # the routed result extracted and measured in each mode; global route repaired hold in both modes
    # with the margin that detailed routing takes, so this stage repairs only what still misses, and
    # any cell that it adds sends the whole level through detailed routing again
    rm -f "$build"/eco*.odb "$build"/eco*.spef "$build"/eco_*.rpt "$build"/eco_slacks_*.txt "$build"/eco_swaps_*.txt
    eco() {
      PCS_ECO_STEP=$1 PCS_DB=$PWD/$build/$2 PCS_OUT=$PWD/$build/$3 PCS_SPEF=$PWD/$build/$4 "${orfs[@]}" \
        RUN_SCRIPT=$PWD/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$1$5 "${@:6}" run
    }
    logs=$work/logs/asap7/$level/base
    # cells added or resized by the two repairs, which either way send the level through detailed routing again
    added() {
      cat "$logs/5_4_eco_shift$1.log" "$logs/5_4_eco_func$1.log" | awk '
        /FLW-0950/ {sum += $(NF - 1); found++}
        /FLW-0955/ {sum += $(NF - 1)}
        END {print (found == 2 ? sum : "missing")}'
    }
    # "met" when both modes read no negative setup or hold, else "missed", and "missing" without both lines
    verdict() {
      grep -h "FLW-0952" "$logs/5_4_eco_shift$1.log" "$logs/5_4_eco_func$1.log" | awk '
        {for (i = 1; i <= NF; i++) if ($i == "setup" || $i == "hold") {found++; if ($(i + 1) + 0 < 0) missed = 1}}
        END {print (found != 4 ? "missing" : missed ? "missed" : "met")}'
    }
    # sessions that only measure (PCS_ECO_BUFFER_PERCENT=0) change nothing, so both modes' measurements of
    # one database run side by side, with the route threads shared between them
    half_threads=$(( route_threads / 2 ))
    measure() {
      eco "$1" "$2" "$3" eco.spef "$4" PCS_ECO_BUFFER_PERCENT=0 NUM_CORES=$half_threads "${@:5}"
    }
    eco extract route.odb eco_extract.odb eco.spef ""
    # each mode's session also writes the setup slack at every cell's outputs, which the other mode's
    # threshold-voltage swaps must keep
    together "measure shift eco_extract.odb eco_measure_shift.odb _measure PCS_ECO_SLACKS=$PWD/$build/eco_slacks_shift.txt" \
      "measure func eco_extract.odb eco_measure_func.odb _measure PCS_ECO_SLACKS=$PWD/$build/eco_slacks_func.txt"
    grep -h "FLW-0952" "$logs"/5_4_eco_shift_measure.log "$logs"/5_4_eco_func_measure.log | sed 's/^/eco: as routed, /'
    measured=$(verdict _measure)
    echo "eco: as routed, timing $measured"
    if [ "$measured" = missing ]; then
      echo "eco: the routed measurement has no slack lines" >&2
      exit 1
    fi
    added=0
    kept=eco_extract.odb
    if [ "$measured" = missed ]; then
      # first, setup and hold repair by threshold-voltage swaps alone (flow/scripts/eco_swap.tcl), which
      # move no cell and no wire, so that the routed wires and the extracted parasitics stand; then both
      # modes measured again on those parasitics, and only where they still miss does the buffer repair
      # and its detailed route follow
      swap_verdict=failed
      if eco shift eco_extract.odb eco_swap_shift.odb eco.spef _swap PCS_ECO_SWAP_OTHER=$PWD/$build/eco_slacks_func.txt \
           PCS_ECO_SWAP_LOG=$PWD/$build/eco_swaps_shift.txt &&
         eco func eco_swap_shift.odb eco_swap.odb eco.spef _swap PCS_ECO_SWAP_OTHER=$PWD/$build/eco_slacks_shift.txt \
           PCS_ECO_SWAP_LOG=$PWD/$build/eco_swaps_func.txt &&
         together "measure shift eco_swap.odb eco_swap_check_shift.odb _swap_check" \
           "measure func eco_swap.odb eco_swap_check_func.odb _swap_check"; then
        grep -h "FLW-0973" "$logs"/5_4_eco_shift_swap.log "$logs"/5_4_eco_func_swap.log | sed 's/^/eco: /'
        grep -h "FLW-0952" "$logs"/5_4_eco_shift_swap_check.log "$logs"/5_4_eco_func_swap_check.log | sed 's/^/eco: after the swaps, /'
        swap_verdict=$(verdict _swap_check)
      fi
      echo "eco: after the swaps, timing $swap_verdict"
      if [ "$swap_verdict" = met ]; then
        kept=eco_swap.odb
        swapped=$(cat "$logs/5_4_eco_shift_swap.log" "$logs/5_4_eco_func_swap.log" | awk '
          /FLW-0973/ {sum += $(NF - 1); found++}
          END {print (found == 2 ? sum : "missing")}')
        echo "eco: $swapped cells swapped to another threshold voltage, none added or moved"
      else
        shift_script=()
        if [ "$level" = pcs_tile ]; then
          shift_script=(RUN_SCRIPT=$PWD/flow/scripts/eco_tile.tcl)
        fi
        eco shift eco_extract.odb eco_shift.odb eco.spef "" "${shift_script[@]}"
        eco func eco_shift.odb eco_func.odb eco.spef ""
        added=$(added "")
      fi
    fi
    echo "eco: $added cells added or resized"
    if [ "$added" = 0 ]; then
      # no cell added or moved, so the routed wires stand and only the fill goes back
      cp "$build/$kept" "$results/5_2_route.odb"
      cp "$build/route.sdc" "$results/5_1_grt.sdc"
      rm -f "$results/5_3_fillcell.odb"
      "${orfs[@]}" do-5_3_fillcell
      cp "$results/5_3_fillcell.odb" "$build/eco.odb"
      cp "$build/route_drc.rpt" "$build/eco_drc.rpt"
    else
      eco route eco_func.odb eco.odb eco.spef ""
      cp "$reports/eco_drc.rpt" "$build/eco_drc.rpt"
      # the rerouted result extracted again and measured in each mode, without repair
      eco extract eco.odb eco_check.odb eco_check.spef _check
      check() {
        eco "$1" eco_check.odb "eco_check_$1.odb" eco_check.spef _check PCS_ECO_BUFFER_PERCENT=0 NUM_CORES=$half_threads
      }
      together "check shift" "check func"
      grep -h "FLW-0952" "$logs"/5_4_eco_shift_check.log "$logs"/5_4_eco_func_check.log | sed 's/^/eco: re-extracted, /'
    fi
    cp "$build/route.sdc" "$build/eco.sdc"
    ;;
  final)
    cp "$build/eco.odb" "$results/5_route.odb"
    cp "$build/eco.sdc" "$results/5_route.sdc"
    rm -f "$results"/6_*
    "${orfs[@]}" do-finish do-gds
    for kind in odb v spef gds; do
      cp "$results/6_final.$kind" "$build/6_final.$kind"
    done
    ;;
  abstract)
    # the tile is built on views of the lane after its tree, one corner a session, or every view gets
    # the slow corner's clock-to-output
    # the corners' sessions side by side
    view() {
      PCS_DB=$PWD/$build/cts.odb PCS_OUT=$PWD/$build PCS_LEF=$PWD/$build/pcs_lane.lef "${orfs[@]}" CORNERS=$1 \
        RUN_SCRIPT=$PWD/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$1 run
    }
    together "view slow" "view typical" "view fast"
    ;;
  views)
    # sign-off views of the tile from the routed lane and its extracted parasitics
    mkdir -p "$build/views"
    # the corners' sessions side by side
    view() {
      PCS_DB=$PWD/$build/6_final.odb PCS_SPEF=$PWD/$build/6_final.spef PCS_OUT=$PWD/$build/views PCS_LEF=$PWD/$build/views/pcs_lane.lef \
        "${orfs[@]}" CORNERS=$1 RUN_SCRIPT=$PWD/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$1 run
    }
    together "view slow" "view typical" "view fast"
    # the abstract that the tile was placed against must equal the routed lane's
    flow/checks/same_abstract.sh "$build/pcs_lane.lef" "$build/views/pcs_lane.lef"
    ;;
esac

echo "$(( $(date +%s) - start ))" > "$build/$stage.seconds"
echo "$hash" > "$build/$stage.hash"
echo "$level $stage took $(cat "$build/$stage.seconds") s"
