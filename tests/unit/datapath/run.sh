#!/bin/sh
# Datapath unit checks

# Builds the unit benches with Verilator and runs each test. ENGINE may name
# another model of cps_credit_engine to use in place of the files of
# rtl/files.f. Every test must end with TEST PASS.
set -u
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=${OUT:-build/rtl_datapath/unit}
tests=${TESTS:-"rate window framing secded reset random full park config"}
mkdir -p "$out"

# Collect the sources
grep -v '^\s*$' rtl/models/models.f > "$out/sources.f"
if [ -n "${ENGINE:-}" ]; then
  grep -v -e cps_credit_ -e cps_rf_credit -e cps_top rtl/files.f >> "$out/sources.f"
  echo "$ENGINE" >> "$out/sources.f"
  echo rtl/cps_top.sv >> "$out/sources.f"
else
  cat rtl/files.f >> "$out/sources.f"
fi

status=0

# SEC-DED code alone
echo "building the SEC-DED check"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/secded" \
     rtl/cps_secded_enc.sv rtl/cps_secded_dec.sv tests/unit/datapath/tb_secded.sv \
     --top-module tb_secded -o tb > "$out/secded_build.log" 2>&1; then
  "$out/secded/tb" > "$out/secded.log" 2>&1
  grep -E '^(ERROR|TEST)' "$out/secded.log" | tail -n 5
  grep -q '^TEST PASS' "$out/secded.log" || status=1
else
  echo "secded: build failed, see $out/secded_build.log"
  status=1
fi

# Whole datapath
echo "building the datapath bench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/datapath" \
     -f "$out/sources.f" tests/unit/datapath/tb_datapath.sv \
     --top-module tb_datapath -o tb > "$out/datapath_build.log" 2>&1; then
  echo "datapath: build failed, see $out/datapath_build.log"
  exit 1
fi

for test in $tests; do
  echo "running $test"
  extra=""
  [ "$test" = random ] && extra="+engine_stall=30"
  "$out/datapath/tb" +test="$test" $extra > "$out/$test.log" 2>&1
  grep -E '^(ERROR|FIGURE|ready after)' "$out/$test.log" | head -n 20
  grep -E '^TEST' "$out/$test.log" || echo "$test: no verdict"
  grep -q '^TEST PASS' "$out/$test.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "all datapath checks pass"
else
  echo "datapath checks FAIL"
fi
exit $status
