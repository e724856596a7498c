#!/bin/bash
# Test of tile-eco-take (flow/eco.mk) with flow_stub.sh in place of the flow, in a scratch folder.
# Usage: run.sh ECO_MK SCRATCH. Prints one line a case and a verdict; exits 1 on any miss.
set -u
eco_mk=$(realpath "$1")
scratch=$2
here=$(dirname "$(realpath "$0")")
repo=$(realpath "$here/../../..")
rm -rf "$scratch"
mkdir -p "$scratch/build/sf_tile/results"
scratch=$(realpath "$scratch")
cat > "$scratch/Makefile" <<MAKE
FLOW_REPO := $repo
FLOW_BUILD := $scratch/build
FLOW_TILE_RESULTS = \$(FLOW_BUILD)/sf_tile/results
TILE_ROUTE_CORES = 4
flow_orfs = $here/flow_stub.sh \$(1)
include $eco_mk
tile-final:
	@true
MAKE
results=$scratch/build/sf_tile/results
misses=0
cases=0
flow() {
  for e in odb gds v spef sdc def; do echo "$1" > "$results/6_final.$e"; done
}
# case NAME EXPECT_RUNS EXPECT_FINAL [make arguments]
check() {
  local name=$1 runs=$2 final=$3
  shift 3
  local log
  log=$(make -s -C "$scratch" tile-eco-take "$@" 2>&1)
  local ran=0
  grep -q "STUB ECO" <<< "$log" && ran=1
  local got
  got=$(cat "$results/6_final.odb")
  cases=$((cases + 1))
  if [ "$ran" != "$runs" ] || [ "$got" != "$final" ]; then
    echo "MISS $name: ECO run $ran (expected $runs), final database '$got' (expected '$final')"
    misses=$((misses + 1))
  else
    echo "ok   $name: ECO run $ran, final database '$got'"
  fi
}
flow flow1
check "first take" 1 "eco:flow1"
check "taken again" 0 "eco:flow1"
sleep 1
flow flow2
check "flow rebuilt with other content" 1 "eco:flow2"
sleep 1
flow flow2
check "flow rebuilt with the same content, newer" 0 "eco:flow2"
check "other setup arguments" 1 "eco:flow2" TILE_ECO_SETUP_ARGS=-other
flow flow3
ECO_STUB_FAIL=1 check "ECO fails: the flow's database stays" 1 "flow3"
if [ "$misses" -gt 0 ]; then
  echo "eco-take-test: FAIL $misses of $cases cases"
  exit 1
fi
echo "eco-take-test: PASS $cases cases"
