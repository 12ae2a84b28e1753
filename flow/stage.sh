#!/usr/bin/env bash
# Flow stage keyed on content
#
# usage: flow/stage.sh LEVEL STAGE PREVIOUS INPUT... -- COMMAND...
# A stage runs when the hash of its own inputs and of the previous stage's key differs from the key that its
# last successful run left, whatever the files' dates.

set -euo pipefail
level=$1
stage=$2
previous=$3
shift 3
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift
keys=build/flow/$level/keys
mkdir -p "$keys"

# Hash the inputs
if [[ $previous != - && ! -f $keys/$previous.key ]]; then
  echo "$level $stage: stage $previous has not run" >&2
  exit 1
fi
key=$( {
  [[ $previous == - ]] || cat "$keys/$previous.key"
  [[ ${#inputs[@]} -eq 0 ]] || sha256sum "${inputs[@]}"
} | sha256sum | cut -d' ' -f1)

# Skip an unchanged stage
if [[ -f $keys/$stage.key && $(cat "$keys/$stage.key") == "$key" ]]; then
  echo "$level $stage: inputs unchanged"
  exit 0
fi

# Run it and record the key
echo "$level $stage: running"
rm -f "$keys/$stage.key"
"$@"
echo "$key" > "$keys/$stage.key"
echo "$level $stage: done"
