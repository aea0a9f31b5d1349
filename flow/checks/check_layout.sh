#!/usr/bin/env bash
# usage: flow/checks/check_layout.sh LEVEL [FLOORPLAN_DB PLACE_DB], from the project root
set -uo pipefail

level=$1
floorplan_db=${2:-build/$level/floorplan.odb}
place_db=${3:-build/$level/place.odb}

setting() {
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME=/tmp "print-$1" | sed "s/^$1: //"
}

case $level in
  pcs_lane) expected_layer=M6 utilization=58 ;;
  pcs_tile) expected_layer=M7 utilization= ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

for db in "$floorplan_db" "$place_db"; do
  if [ ! -f "$db" ]; then
    echo "FAIL  $db is missing"
    exit 1
  fi
done

export CHECK_LEVEL=$level CHECK_EXPECTED_LAYER=$expected_layer CHECK_UTILIZATION=$utilization
export CHECK_MAX_LAYER=$(setting MAX_ROUTING_LAYER)

status=0
CHECK_STAGE=floorplan CHECK_DB=$floorplan_db openroad -no_init -no_splash -exit flow/checks/check_layout.tcl || status=1
CHECK_STAGE=place CHECK_DB=$place_db openroad -no_init -no_splash -exit flow/checks/check_layout.tcl || status=1
exit $status
