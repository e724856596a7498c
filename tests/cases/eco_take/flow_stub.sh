#!/bin/bash
# Stand-in for the flow in the test of tile-eco-take (run.sh): eco.tcl "writes" 6_1_fill.odb as the
# source database with each line prefixed by "eco:", and 6_1_fill.sdc unless ECO_STUB_FAIL is set; the
# final report and GDS steps copy 6_1_fill.odb to 6_final.*.
results=""; source=""; eco=0; final=0
for a in "$@"; do
  case "$a" in
    RESULTS_DIR=*) results=${a#RESULTS_DIR=} ;;
    FLOW_ECO_SOURCE=*) source=${a#FLOW_ECO_SOURCE=} ;;
    RUN_SCRIPT=*eco.tcl) eco=1 ;;
    do-gds) final=1 ;;
  esac
done
[ -n "$results" ] && mkdir -p "$results"
if [ $eco = 1 ]; then
  echo "STUB ECO from $source"
  sed 's/^/eco:/' $source/6_final.odb > $results/6_1_fill.odb
  if [ -n "${ECO_STUB_FAIL:-}" ]; then
    exit 1
  fi
  echo sdc > $results/6_1_fill.sdc
fi
if [ $final = 1 ]; then
  for e in odb gds v spef def; do cp $results/6_1_fill.odb $results/6_final.$e; done
fi
exit 0
