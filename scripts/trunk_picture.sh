#!/usr/bin/env bash
# Picture of the trunk wiring in a window of a routed database
# usage: scripts/trunk_picture.sh ODB PNG LEFT BOTTOM RIGHT TOP (um)

set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 6 ]; then
  echo "usage: scripts/trunk_picture.sh ODB PNG LEFT BOTTOM RIGHT TOP"
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
def=$(mktemp --suffix=.def)
trap 'rm -f "$def"' EXIT
PICTURE_ODB=$1 PICTURE_DEF=$def openroad -exit -no_splash scripts/trunk_picture.tcl > /dev/null
"${PYTHON_EXE:-python3}" scripts/trunk_picture.py "$def" "$2" "$3" "$4" "$5" "$6"
