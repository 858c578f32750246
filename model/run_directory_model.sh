#!/bin/sh
# Build and check the directory model in its two configurations
set -e

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur is not installed (apt-get install rumur)" >&2
  exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(mktemp -d)}
threads=${MODEL_THREADS:-2}
status=0

# port: fills, writebacks, both error kinds, read stall and quiesce, no maintenance
# maint: maintenance with writeback errors and background cleaning, one fill
# engine, one block per tile and the write context only
for config in port maint; do
  if [ "$config" = port ]; then
    sed -e 's/^  MAINTENANCE: true;/  MAINTENANCE: false;/' "$here/directory.m" > "$work/directory_$config.m"
  else
    sed -e 's/^  QUIESCE: true;/  QUIESCE: false;/' \
        -e 's/^  STALL: true;/  STALL: false;/' \
        -e 's/^  FILL_ERRORS: true;/  FILL_ERRORS: false;/' \
        -e 's/^  READS: true;/  READS: false;/' \
        -e 's/^  FILLS: 2;/  FILLS: 1;/' \
        -e 's/^  BLOCKS: 2;/  BLOCKS: 1;/' \
        "$here/directory.m" > "$work/directory_$config.m"
  fi
  rumur --threads "$threads" --deadlock-detection off --output "$work/directory_$config.c" "$work/directory_$config.m"
  cc -O2 -mcx16 -pthread -o "$work/directory_$config" "$work/directory_$config.c"
  if "$work/directory_$config" > "$work/directory_$config.log" 2>&1 && grep -q "No error found" "$work/directory_$config.log"; then
    echo "directory model ($config): $(grep 'states,' "$work/directory_$config.log" | tail -1 | sed 's/^[[:space:]]*//')"
  else
    echo "directory model ($config): FAILED, see $work/directory_$config.log" >&2
    grep -A2 "error trace for\|violated" "$work/directory_$config.log" >&2 || true
    status=1
  fi
done

exit $status
