#!/usr/bin/env bash
# Full sign-off of both revisions

set -u -o pipefail
cd "$(dirname "$0")/.."
status=0
mkdir -p build/signoff
started=$(date +%s)

# Time each step into build/signoff/steps.txt
step() {
  local name=$1 begin=$(date +%s) result=0
  shift
  echo "signoff_all: $name"
  "$@" || result=1
  echo "$name $(( $(date +%s) - begin )) s $([[ $result == 0 ]] && echo passed || echo failed)" >> build/signoff/steps.txt
  return $result
}

# Run the sign-off command on the partition, the base top and the ECO revision
signoff_level() {
  signoff run "signoff/$1.toml" -j "${NUM_CORES:-8}" --out "build/signoff/$1" --record | tee "build/signoff-$1.log"
  tail -1 "build/signoff-$1.log" | grep -q '^SIGNOFF PASS'
}
: > build/signoff/steps.txt
for level in bank_group gossamer gossamer_eco; do
  step "signoff $level" signoff_level $level || status=1
done

# Run the project's own checks on both revisions
step "own checks, base" make --no-print-directory check-own || status=1
step "own checks, ECO revision" make --no-print-directory check-own-eco || status=1

# Run the release bars on each configuration
release_level() {
  signoff run "signoff/$1.toml" -j "${NUM_CORES:-8}" --out "build/signoff/release-$1" --release | tee "build/signoff-release-$1.log"
  tail -1 "build/signoff-release-$1.log" | grep -q '^SIGNOFF PASS'
}
for level in bank_group gossamer gossamer_eco; do
  step "release $level" release_level $level || status=1
done

# Write the hand-off views of both revisions
step "views" make --no-print-directory views || status=1

echo "signoff_all: $(( ($(date +%s) - started) / 60 )) minutes"
cat build/signoff/steps.txt
if [ "$status" = 0 ]; then
  echo "signoff_all: both revisions signed off"
else
  echo "signoff_all: NOT signed off, see signoff/pending"
fi
exit $status
