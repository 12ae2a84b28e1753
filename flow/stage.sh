#!/usr/bin/env bash
# Flow stage keyed on content
#
# usage: flow/stage.sh LEVEL STAGE PREVIOUS INPUT... -- COMMAND...
# A stage runs when the hash of its own inputs and of the previous stage's key differs from the key that its
# last successful run left, whatever the files' dates. An input FILE@HEADING stands for the paragraph of FILE
# that begins with the comment line '# HEADING', so that a stage keys on its own settings only.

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

# Check that the previous stage has run
if [[ $previous != - && ! -f $keys/$previous.key ]]; then
  echo "$level $stage: stage $previous has not run" >&2
  exit 1
fi

# Check every input, and that each named paragraph exists
paragraph() {
  awk -v heading="# ${1#*@}" 'BEGIN { RS = "" } $0 == heading || index($0, heading "\n") == 1' "${1%@*}"
}
for input in "${inputs[@]}"; do
  if [[ ! -f ${input%@*} ]] || [[ $input == *@* && -z $(paragraph "$input") ]]; then
    echo "$level $stage: missing input $input" >&2
    exit 1
  fi
done

# Hash the previous key and the inputs
key=$( {
  [[ $previous == - ]] || cat "$keys/$previous.key"
  for input in "${inputs[@]}"; do
    if [[ $input == *@* ]]; then
      echo "$input"
      paragraph "$input"
    else
      sha256sum "$input"
    fi
  done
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
