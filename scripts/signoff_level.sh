#!/usr/bin/env bash
# One level's sign-off run and own checks, ending in one verdict line
# (scripts/signoff_level.sh LEVEL TARGET...; each TARGET is a make target of an own check).
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
cd "$(dirname "$0")/.."
level=$1
shift
out=build/signoff/$level
mkdir -p build/signoff

# The own checks read the same final databases and run one after another
# beside the sign-off run, which takes longer than all of them together.
signoff run signoff/$level.toml -j "${SIGNOFF_CORES:-8}" --out "$out" ${SIGNOFF_RECORD:+--record} > build/signoff/$level.log 2>&1 &
signoff_pid=$!

passed=0
failed=()
for target in "$@"; do
  if make --no-print-directory "$target" > build/signoff/$level.$target.log 2>&1; then
    passed=$((passed + 1))
  else
    failed+=("$target")
  fi
done

wait $signoff_pid

# Checks that read the sign-off runs' own results (AFTER_SIGNOFF) start once the run has ended.
for target in ${AFTER_SIGNOFF:-}; do
  if make --no-print-directory "$target" > build/signoff/$level.$target.log 2>&1; then
    passed=$((passed + 1))
  else
    failed+=("$target")
  fi
done
checks=$(($# + $(echo ${AFTER_SIGNOFF:-} | wc -w)))
verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" build/signoff/$level.log | tail -1 | awk '{print $1, $2}')
[ -n "$verdict" ] || verdict="SIGNOFF ERROR (no verdict line)"

line="$level: $verdict; own checks $passed of $checks passed"
[ ${#failed[@]} -eq 0 ] || line="$line (failed: ${failed[*]})"
echo "$line" | tee build/signoff/$level.verdict
