#!/usr/bin/env bash
# usage: eco/handoff.sh [make arguments], from the project root
# the hand-off made by the project's own rules from a folder in which build/pcs_tile is the ECO tile; the
# lane and everything else are the project's own, through links
set -euo pipefail
root=$PWD
eco=$root/build/pcs_tile_lock_lost
view=$eco/handoff_view
rm -rf "$view"
mkdir -p "$view/build"
for entry in $(git ls-files | cut -d/ -f1 | sort -u); do
  ln -s "$root/$entry" "$view/$entry"
done
ln -s "$root/build/pcs_lane" "$view/build/pcs_lane"
ln -s "$eco" "$view/build/pcs_tile"
cd "$view"
GIT_DIR=$root/.git GIT_WORK_TREE=$root make --no-print-directory handoff-views HANDOFF_DIR=$root/build/handoff \
  HANDOFF_TILE="release 1.2, the functional ECO (LOCK_LOST) on release 1.1's routed tile, from build/pcs_tile_lock_lost" "$@"
