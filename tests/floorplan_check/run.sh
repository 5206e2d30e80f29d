#!/bin/sh
# Usage: run.sh LEVEL DEF, from the project's root
set -e
level=$1
def=$2
LEVEL=$level DEF=$def LIMITS=signoff/$level.limits.toml FLOW_DIR=flow \
TILE_LEF=${TILE_LEF:-build/pnr/mce_tile/mce_tile.lef} \
  exec ${OPENROAD:-openroad} -no_init -no_splash -threads 1 -exit tests/floorplan_check/check.tcl
