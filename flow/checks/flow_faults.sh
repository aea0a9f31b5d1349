#!/usr/bin/env bash
# each case plants one fault in a scratch copy and expects the flow's own check to stop on it
set -uo pipefail

scratch=build/flow/faults
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

orfs() {
  local level=$1
  shift
  make -f "$FLOW_HOME/Makefile" --no-print-directory DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/$scratch/orfs_$level" NUM_CORES=4 "$@"
}

expect() {
  local name=$1 message=$2 log=$3
  if grep -Eq "$message" "$log"; then
    echo "pass  $name stops the flow with $message"
    passed=$((passed + 1))
  else
    echo "FAIL  $name was not caught, see $log"
    failed=$((failed + 1))
  fi
}

run_tcl() {
  local level=$1 script=$2 name=$3
  shift 3
  env "$@" bash -c "$(declare -f orfs); scratch=$scratch; orfs $level RUN_SCRIPT=$PWD/$script RUN_LOG_NAME_STEM=$name run" \
    > "$scratch/$name.log" 2>&1 && echo "unexpected success" >> "$scratch/$name.log"
}

# a constraint that matches nothing
sed 's/u_write_gray_sync.first_stage/u_write_grey_sync.first_stage/' constraints/pcs_lane_crossings.sdc > "$scratch/crossings.sdc"
sed "s#constraints/pcs_lane_crossings.sdc#$scratch/crossings.sdc#" constraints/pcs_lane_func.sdc > "$scratch/unmatched.sdc"
run_tcl pcs_lane flow/scripts/check_constraints.tcl unmatched \
  PCS_DB=$PWD/build/pcs_lane/synth.odb PCS_MODE_SDC=$PWD/$scratch/unmatched.sdc
expect "a pattern that matches no pin" "FLW-0920" "$scratch/unmatched.log"

# an unconstrained endpoint
grep -v 'set_output_delay {\*}$core -m.* $core_outputs' constraints/pcs_lane_func.sdc > "$scratch/unconstrained.sdc"
run_tcl pcs_lane flow/scripts/check_constraints.tcl unconstrained \
  PCS_DB=$PWD/build/pcs_lane/synth.odb PCS_MODE_SDC=$PWD/$scratch/unconstrained.sdc
expect "outputs without a delay" "FLW-0921" "$scratch/unconstrained.log"

# an input without a delay that is neither a clock nor asynchronous
grep -v 'set_input_delay {\*}$core -m.* $core_inputs' constraints/pcs_lane_func.sdc > "$scratch/undelayed.sdc"
run_tcl pcs_lane flow/scripts/check_constraints.tcl undelayed \
  PCS_DB=$PWD/build/pcs_lane/synth.odb PCS_MODE_SDC=$PWD/$scratch/undelayed.sdc
expect "inputs without a delay" "FLW-092[24]" "$scratch/undelayed.log"

# an unconnected supply pin
cat > "$scratch/unconnected.tcl" <<'EOF'
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PCS_DB)
set inst [lindex [[ord::get_db_block] getInsts] 100]
[$inst findITerm VDD] disconnect
source $::env(PROJECT_DIR)/flow/scripts/check_grid.tcl
EOF
run_tcl pcs_lane "$scratch/unconnected.tcl" unconnected PCS_DB=$PWD/build/pcs_lane/floorplan.odb
expect "a cell with its VDD pin off the grid" "FLW-0902" "$scratch/unconnected.log"

# a broken supply net, its M5 straps gone so that the rails no longer reach the M6 pins
cat > "$scratch/broken.tcl" <<'EOF'
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PCS_DB)
set vdd [[ord::get_db_block] findNet VDD]
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
    }
  }
}
source $::env(PROJECT_DIR)/flow/scripts/check_grid.tcl
EOF
run_tcl pcs_lane "$scratch/broken.tcl" broken PCS_DB=$PWD/build/pcs_lane/floorplan.odb REPORTS_DIR=$PWD/$scratch
expect "a grid without its M5 straps" "PSM-0069" "$scratch/broken.log"

# an illegal macro, once the tile has a floorplan
if [ -f build/pcs_tile/floorplan.odb ]; then
  cat > "$scratch/macro.tcl" <<'EOF'
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PCS_DB)
source $::env(PROJECT_DIR)/flow/scripts/tile_plan.tcl
set block [ord::get_db_block]
set moved [$block findInst u_bank0.u_sram1.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[$block findInst u_bank0.u_sram0.u_macro] getLocation]
check_macros
EOF
  run_tcl pcs_tile "$scratch/macro.tcl" macro PCS_DB=$PWD/build/pcs_tile/floorplan.odb
  expect "an SRAM on top of another" "FLW-0945" "$scratch/macro.log"
else
  echo "skip  illegal macro: the tile has no floorplan yet"
fi

# the layout check on a tile whose SRAM is mirrored, its pins turned away from the cells that it serves
if [ -f build/pcs_tile/place.odb ]; then
  cat > "$scratch/mirrored.tcl" <<'EOF'
read_db build/pcs_tile/place.odb
set sram [[ord::get_db_block] findInst u_bank2.u_sram1.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
write_db build/flow/faults/mirrored.odb
EOF
  openroad -no_init -no_splash -exit "$scratch/mirrored.tcl" > "$scratch/mirrored_db.log" 2>&1
  flow/checks/check_layout.sh pcs_tile build/pcs_tile/floorplan.odb "$scratch/mirrored.odb" > "$scratch/mirrored.log" 2>&1 \
    && echo "unexpected success" >> "$scratch/mirrored.log"
  expect "a mirrored SRAM" "FAIL  sram_orientation: 12 SRAMs, 1 facing away .u_bank2.u_sram1" "$scratch/mirrored.log"
else
  echo "skip  mirrored SRAM: the tile has no placement yet"
fi

# the layout check on a lane with core_clk moved to the south edge
cat > "$scratch/moved_pin.tcl" <<'EOF'
read_db build/pcs_lane/place.odb
place_pin -pin_name core_clk -layer M5 -location {10 0} -pin_size {0.024 0.192} -force_to_die_boundary
write_db build/flow/faults/moved_pin.odb
EOF
openroad -no_init -no_splash -exit "$scratch/moved_pin.tcl" > "$scratch/moved_pin_db.log" 2>&1
flow/checks/check_layout.sh pcs_lane build/pcs_lane/floorplan.odb "$scratch/moved_pin.odb" > "$scratch/moved_pin.log" 2>&1 \
  && echo "unexpected success" >> "$scratch/moved_pin.log"
expect "core_clk on the south edge" "FAIL  core_clk_place" "$scratch/moved_pin.log"

# the tile's abstract against a routed lane's whose M1 blockage lies 11 nm further west
if [ -f build/pcs_lane/pcs_lane.lef ]; then
  awk '/LAYER M1 ;/ {m1 = 1} m1 && /RECT/ {sub(/RECT 0 /, "RECT -0.011 "); m1 = 0} {print}' build/pcs_lane/pcs_lane.lef \
    > "$scratch/shifted.lef"
  flow/checks/same_abstract.sh build/pcs_lane/pcs_lane.lef "$scratch/shifted.lef" > "$scratch/shifted.log" 2>&1 \
    && echo "unexpected success" >> "$scratch/shifted.log"
  expect "an abstract whose M1 blockage moved 11 nm" "FAIL same_abstract: .* differ in 2 lines" "$scratch/shifted.log"
else
  echo "skip  shifted abstract: the lane has no abstract yet"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
