#!/usr/bin/env bash
# SLVT share at each level
set -u
cd "$(dirname "$0")/.."

# Take NAME=value arguments over the environment
for argument in "$@"; do
  case $argument in
    *=*) export "$argument" ;;
    *) echo "usage: $0 [BUILD=dir] [TILE_DB=file] [CLUSTER_DB=file] [SLVT_LIMIT=percent] [FAULT=file]" >&2; exit 2 ;;
  esac
done

build=${BUILD:-build}
export TILE_DB=${TILE_DB:-$build/l2c_tile/6_final.odb}
export CLUSTER_DB=${CLUSTER_DB:-$build/l2c_cluster/6_final.odb}
echo "slvt: tile from $TILE_DB, cluster from $CLUSTER_DB"
"${OPENROAD:-openroad}" -no_init -no_splash -exit -threads 1 flow/check_slvt.tcl
