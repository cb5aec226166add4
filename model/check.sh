#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh : build and run one Murphi model configuration
# ----------------------------------------------------------------------------
# usage: check.sh NAME MODEL.m EXPECT [CONSTANT=VALUE | 's|OLD|NEW|' ...]
# EXPECT is "pass", or text that the verifier's error report must contain.
# An s|OLD|NEW| argument is a sed edit that seeds a fault into the copy.

set -euo pipefail

name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
deadlock=${MODEL_DEADLOCK:-stuck}
mkdir -p "$build"

# constant overrides and seeded faults
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  if [[ $setting == s\|* ]]; then
    cp "$model" "$model.before"
    sed -i "$setting" "$model"
    if cmp -s "$model" "$model.before"; then
      echo "$name: edit $setting matched nothing in $source" >&2
      exit 1
    fi
    rm "$model.before"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $constant +: " "$model"; then
    echo "$name: no constant $constant in $source" >&2
    exit 1
  fi
  sed -E -i "s/^(  $constant +: ).*;/\\1$value;/" "$model"
done

rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
"$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

states=$(sed -nE 's/^\s*([0-9]+) states, .*/\1/p' "$build/$name.log" | tail -1)
if [ -z "$states" ]; then
  echo "$name: verifier gave no state count (exit $status)" >&2
  exit 1
fi

# verdict
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL, error found where none was expected" >&2
    sed -n '/error trace for the error/,+3p' "$build/$name.log" >&2
    exit 1
  fi
  verdict="no error"
else
  if [ $status -eq 0 ] || ! grep -Fq "$expect" "$build/$name.log"; then
    echo "$name: FAIL, expected error \"$expect\" was not reported" >&2
    exit 1
  fi
  verdict="expected error: $expect"
fi

printf '%-34s %10s states %6s s   %s\n' "$name" "$states" "$seconds" "$verdict" \
  | tee -a "$build/summary.txt"
