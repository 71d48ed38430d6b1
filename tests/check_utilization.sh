#!/usr/bin/env bash
# Tile utilization and cluster channels
set -u
cd "$(dirname "$0")/.."

# Take NAME=value arguments over the environment
for argument in "$@"; do
  case $argument in
    *=*) export "$argument" ;;
    *) echo "usage: $0 [BUILD=dir] [TILE_DB=file] [CLUSTER_DB=file] [TILE_SETTINGS=file] [TILE_FAULT=file] [CLUSTER_FAULT=file]" >&2; exit 2 ;;
  esac
done

build=${BUILD:-build}
export TILE_DB=${TILE_DB:-$build/l2c_tile/2_floorplan.odb}
export CLUSTER_DB=${CLUSTER_DB:-$build/l2c_cluster/6_final.odb}
echo "utilization: tile from $TILE_DB, cluster from $CLUSTER_DB"
"${OPENROAD:-openroad}" -no_init -no_splash -exit -threads 1 flow/check_utilization.tcl
