#!/usr/bin/env bash
# usage: flow/checks/same_abstract.sh TREE_LEF ROUTED_LEF
# The abstract that the tile is placed against (from the lane's tree stage) must equal the routed lane's
# where the tile reads it: size, pins and blockages, that is the whole macro.
set -uo pipefail
name=same_abstract
tree=${1:-}
routed=${2:-}
for file in "$tree" "$routed"; do
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    echo "FAIL $name: abstract '${file}' is missing or empty"
    exit 1
  fi
done
macro() {
  awk '/^MACRO /, /^END pcs_lane/' "$1"
}
if [ -z "$(macro "$tree")" ]; then
  echo "FAIL $name: $tree has no MACRO pcs_lane"
  exit 1
fi
difference=$(diff <(macro "$tree") <(macro "$routed"))
if [ -n "$difference" ]; then
  echo "$difference" | head -20
  echo "FAIL $name: $tree and $routed differ in $(echo "$difference" | grep -c '^[<>]') lines"
  exit 1
fi
echo "PASS $name: $tree equals $routed ($(macro "$tree" | grep -c '^  PIN ') pins, $(macro "$tree" | grep -c 'RECT') rectangles)"
