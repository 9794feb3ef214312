#!/bin/sh
# Usage: run_model.sh BUILD_DIR RUN_NAME MODEL.m EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the property that the run must violate.
set -u

build_dir=$1
run=$2
model=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build_dir"
source_file=$build_dir/$run.m
log=$build_dir/$run.log
cp "$model" "$source_file"

# Constant overrides
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$source_file"; then
    echo "FAIL $run: no constant $name in $model"
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$source_file"
done

if ! rumur --threads "$threads" --output "$build_dir/$run.c" "$source_file" > "$log" 2>&1; then
  echo "FAIL $run: rumur could not translate the model (see $log)"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$build_dir/$run" "$build_dir/$run.c" -lpthread >> "$log" 2>&1; then
  echo "FAIL $run: gcc could not build the verifier (see $log)"
  exit 1
fi

start=$(date +%s)
timeout "$time_limit" "$build_dir/$run" > "$build_dir/$run.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$build_dir/$run.out" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: no result within $time_limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build_dir/$run.out"; then
    echo "PASS $run: $states ($seconds s wall)"
    exit 0
  fi
  echo "FAIL $run: $(grep -m1 -E "failed|deadlock|error" "$build_dir/$run.out") (trace in $build_dir/$run.out)"
  exit 1
fi

# A fault run passes only when the expected property fails
if [ "$status" -ne 0 ] && grep -q -E -- "$expect" "$build_dir/$run.out"; then
  echo "PASS $run: fault caught, \"$expect\" ($seconds s wall)"
  exit 0
fi
echo "FAIL $run: fault not caught as \"$expect\" (exit $status, see $build_dir/$run.out)"
exit 1
