#!/bin/bash
# Build and run one rumur check. Usage:
#   check_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error that the run must report first.
set -u

name=$1
model=$2
expect=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
limit=300

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur not found (apt-get install rumur)"
command -v cc > /dev/null || fail "cc not found"
[ -f "$root/$model" ] || fail "no model $model"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/$name.m" "$work/$name.c" "$work/$name" "$work/$name.log"

# constants are set by editing their declaration line
cp "$root/$model" "$work/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  matches=$(grep -c "^  $constant : .*;$" "$work/$name.m")
  [ "$matches" = 1 ] || fail "constant $constant declared $matches times"
  sed -i "s/^  $constant : .*;$/  $constant : $value;/" "$work/$name.m"
done

# Mutants run on one thread so that the first error found does not depend on
# thread timing.
threads=2
[ "$expect" = pass ] || threads=1

rumur --threads $threads --deadlock-detection stuck --pack-state off \
  --set-capacity 1073741824 --output "$work/$name.c" "$work/$name.m" \
  > "$work/$name.rumur.log" 2>&1 || fail "rumur could not translate the model (see $work/$name.rumur.log)"
cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
  > "$work/$name.cc.log" 2>&1 || fail "cc failed (see $work/$name.cc.log)"

timeout $limit "$work/$name" > "$work/$name.log" 2>&1
status=$?
[ $status = 124 ] && fail "still running after $limit s"

# first line of the first error report, or the liveness violation
first=$(sed -n '/error trace for the error:/,$p' "$work/$name.log" | sed -n '2,$p' | grep -m1 -v '^[[:space:]]*$' | sed 's/^[[:space:]]*//')
[ -n "$first" ] || first=$(grep -m1 '^[[:space:]]*liveness property ".*" violated:$' "$work/$name.log" | sed 's/^[[:space:]]*//')

explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$work/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$explored" ] || fail "no state count in $work/$name.log (exit $status)"

if [ "$expect" = pass ]; then
  [ $status = 0 ] || fail "exit $status, $first ($explored)"
  grep -q '^[[:space:]]*No error found\.$' "$work/$name.log" || fail "no pass line in $work/$name.log"
  echo "PASS $name: No error found. $explored"
else
  [ $status != 0 ] || fail "mutant not caught ($explored)"
  case "$first" in
    *"$expect"*) echo "CAUGHT $name: $first ($explored)" ;;
    *) fail "expected \"$expect\", first error is \"$first\" ($explored)" ;;
  esac
fi
