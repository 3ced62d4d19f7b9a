#!/bin/sh
# EXPECTED is "pass", or the text of the property that the variant must break.
set -eu

model=$1
variant=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/murphi}
name=${model}_variant$variant
mkdir -p "$build"

# further arguments NAME=VALUE resize the model
script="s/^  VARIANT : 0;/  VARIANT : $variant;/"
for size in "$@"; do
  script="$script;s/^  ${size%%=*} : [0-9]*;/  ${size%%=*} : ${size#*=};/"
  name="${name}_$(echo "${size%%=*}" | tr 'A-Z' 'a-z')${size#*=}"
done
sed "$script" "$(dirname "$0")/$model.m" > "$build/$name.m"
for size in "$@"; do
  if ! grep -q "^  ${size%%=*} : ${size#*=};" "$build/$name.m"; then
    echo "FAIL $name: the model has no constant ${size%%=*}"
    exit 1
  fi
done
if ! grep -q "^  VARIANT : $variant;" "$build/$name.m"; then
  echo "FAIL $name: the model has no VARIANT constant to set"
  exit 1
fi

rumur --threads 2 --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

# a time-out, a crash or a missing summary is a failure whichever result was expected
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after 300 s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $build/$name.log (exit status $status)"
  exit 1
fi

if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: no error, $states states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m 1 -E 'failed|violated|deadlock|read of undefined|error:' "$build/$name.log" | sed 's/^[[:space:]]*//')"
  exit 1
fi

if grep -q "error(s) found" "$build/$name.log" && grep -q "$expected" "$build/$name.log"; then
  echo "PASS $name: broken as intended ($expected), $states states, $seconds s"
  exit 0
fi
echo "FAIL $name: expected the model to break \"$expected\""
exit 1
