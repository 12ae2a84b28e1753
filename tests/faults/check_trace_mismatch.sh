#!/bin/bash
# Trace comparison fault check
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/tb/fault_trace
rm -rf "$work"
mkdir -p "$work/project" "$work/pristine"

# Copy the project and keep the untouched RTL as the reference
echo "check_trace_mismatch: copying the project to $work"
cp -r rtl tb scripts tests design.json "$work/project/"
cp rtl/*.sv "$work/pristine/"

# Plant the deliberate bug in the copy
echo "check_trace_mismatch: applying tests/faults/trace_mismatch.patch"
patch -s -p1 -d "$work/project" < tests/faults/trace_mismatch.patch

# The comparison must fail and name the first differing cycle
echo "check_trace_mismatch: comparing the patched RTL with the untouched one"
if (cd "$work/project" && bash scripts/trace_compare.sh --reference ../pristine --only test=ring --out build/tb/trace) \
    > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "check_trace_mismatch: FAIL, the comparison passed on the deliberate bug"
  exit 1
fi
cat "$work/compare.log"
if ! grep -q "first difference at trace line" "$work/compare.log"; then
  echo "check_trace_mismatch: FAIL, the comparison failed without naming the first difference"
  exit 1
fi
echo "check_trace_mismatch: PASS, the deliberate bug was caught"
