#!/bin/sh
set -eu

model=$1
switch=$2
expected=$3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$build"
name=$(basename "$model" .m)
source=$model
if [ "$switch" != "-" ]; then
  name=${name}_$switch
  source=$build/$name.m
  sed "s/^  $switch : true;/  $switch : false;/" "$model" > "$source"
  if ! grep -q "^  $switch : false;" "$source"; then
    echo "FAIL $name: no switch $switch in $model"
    exit 1
  fi
fi

rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | sed 's/^[[:space:]]*//')

# A time-out is a failure in both directions.
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result in $limit s"
  exit 1
fi

if [ "$expected" = "-" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "FAIL $name: exit $status, see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: $explored ($seconds s)"
else
  if [ "$status" -eq 0 ] || ! grep -q "$expected" "$build/$name.log"; then
    echo "FAIL $name: expected \"$expected\", see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: fails with \"$expected\" ($seconds s)"
fi
