#!/bin/bash
# Run one configuration of a Murphi model and compare its outcome with the expected one
#
#   run_model.sh NAME MODEL EXPECT BUILD_DIR THREADS LIMIT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or a piece of the error message that the run must end with.

set -u
name=$1
model=$2
expect=$3
build=$4
threads=$5
limit=$6
shift 6

mkdir -p "$build"
source="$build/$name.m"
log="$build/$name.log"
rm -f "$build/$name.result"

# configuration
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i -e "s/^  $constant : [^;]*;/  $constant : $value;/" "$source"
  if ! grep -q "^  $constant : $value;" "$source"; then
    echo "$name: no constant $constant in $model" >&2
    exit 1
  fi
done

# verifier
rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuck \
  --output "$build/$name.c" "$source" || exit 1
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# run
start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  outcome="time-out after $limit s"
elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
  outcome=pass
else
  outcome=$(grep -A 2 "error trace for the error" "$log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/^.*: //')
  [ -n "$outcome" ] || outcome="exit $status without a result"
fi

line=$(printf "%-22s %7.1f s %10s states  %s" "$name" "$seconds" "${states:-?}" "$outcome")
echo "$line"

# A run that must fail passes only with the expected error, so a model that stops finding its
# counterexample is caught as well as one that finds a new one.
if [ "$expect" = pass ]; then
  [ "$outcome" = pass ] || exit 1
else
  case "$outcome" in
    *"$expect"*) ;;
    *) echo "$name: expected an error containing \"$expect\"" >&2; exit 1 ;;
  esac
fi
echo "$line" > "$build/$name.result"
