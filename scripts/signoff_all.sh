#!/usr/bin/env bash
# Full sign-off of every level

set -u -o pipefail
cd "$(dirname "$0")/.."
status=0

# Run the sign-off command on the partition, then the top
for level in bank_group gossamer; do
  echo "signoff_all: $level"
  signoff run "signoff/$level.toml" -j "${NUM_CORES:-8}" --out "build/signoff/$level" --record | tee "build/signoff-$level.log"
  tail -1 "build/signoff-$level.log" | grep -q '^SIGNOFF PASS' || status=1
done

# Run the project's own checks
echo "signoff_all: own checks"
make --no-print-directory check-own || status=1

if [ "$status" = 0 ]; then
  echo "signoff_all: every level signed off"
else
  echo "signoff_all: NOT signed off, see signoff/pending"
fi
exit $status
