#!/usr/bin/env bash
# Build and check the bank pipeline model in each of its configurations.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(mktemp -d /tmp/bank_model.XXXXXX)}
threads=${MODEL_THREADS:-2}
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  echo "ERROR: rumur not found (apt-get install -y rumur)" >&2
  exit 1
fi

# name, expected outcome, then constant overrides
configs=(
  "data pass WORDS=1 SUBS=1 FILLS=2 DATA=true WATCH=false"
  "data_two_words pass WORDS=2 SUBS=2 FILLS=1 DATA=true WIDE_DATA=false WATCH=false"
  "order pass WORDS=2 SUBS=2 FILLS=1 DATA=false WATCH=true"
  "plan_fill_rule fail WORDS=1 SUBS=1 FILLS=2 DATA=true WATCH=false FILL_AFTER_PARTIAL_ONLY=true"
)

status=0
for config in "${configs[@]}"; do
  read -r name expect overrides <<< "$config"
  model="$work/$name.m"
  cp "$here/bank_pipeline.m" "$model"
  for setting in $overrides; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
  done

  rumur --threads "$threads" --pack-state off --deadlock-detection off --output "$work/$name.c" "$model"
  cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"

  start=$(date +%s)
  set +e
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  rc=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1 || true)
  failure=$(grep -a -m1 -A2 'error trace for' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

  if [ $rc -eq 124 ]; then
    echo "$name: ERROR did not finish in 300 s"
    status=1
  elif [ "$expect" = pass ] && [ $rc -eq 0 ] && grep -aq 'No error found' "$work/$name.log"; then
    echo "$name: pass, $states in ${seconds} s"
  elif [ "$expect" = fail ] && [ $rc -ne 0 ] && [ -n "$failure" ]; then
    echo "$name: counterexample found as expected ($failure), $states in ${seconds} s"
  else
    echo "$name: ERROR expected $expect, got rc $rc ${failure:+($failure)}, log in $work/$name.log"
    status=1
  fi
done

exit $status
