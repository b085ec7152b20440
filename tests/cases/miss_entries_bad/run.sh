#!/bin/bash
# Miss entry count on a wrong build

# Take the output folder, run from the project's root
out=${1:-build/checks/cases/miss_entries}
log=$out/bench/run.test=full.log
mkdir -p "$(dirname "$out")"

# Run the derivative's bench on the 8-entry RTL
echo "miss entries case: derivative's bench on the 8-entry RTL, output in $out"
signoff run tests/cases/miss_entries_bad/case.toml --only bench -j 3 --out "$out" >"$out.log" 2>&1
status=$?
tail -6 "$out.log"

# Expect the full run to fail on the entry count
if [ $status -eq 0 ]; then
  echo "FAIL miss entries case: the bench passed on the 8-entry RTL"
  exit 1
elif [ ! -f "$log" ]; then
  echo "FAIL miss entries case: the full run left no log, see $out.log"
  exit 1
elif grep -q '^BENCH FAIL 8 miss entries in use with the miss table full, expected 16$' "$log" && ! grep -q '^BENCH PASS' "$log"; then
  echo "PASS miss entries case: the full run failed on 8 entries in use, as it must"
else
  grep '^BENCH' "$log"
  echo "FAIL miss entries case: the full run did not fail on the entry count"
  exit 1
fi
