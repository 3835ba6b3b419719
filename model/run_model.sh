#!/bin/sh
# usage: run_model.sh [-x EXPECTED_FAILURE] BUILD_DIR MODEL [CONSTANT=VALUE ...]
set -u

expected=
if [ "${1:-}" = -x ]; then
    expected=$2
    shift 2
fi
build=$1
model=$2
shift 2
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)

# VARIANT SOURCE
name=$model
for setting in "$@"; do
    name=$name.$(echo "$setting" | tr -d '=')
done
mkdir -p "$build" || exit 1
source=$build/$name.m
log=$build/$name.log
: > "$build/$name.sed"
for setting in "$@"; do
    printf 's/^\\(  %s :\\)[^;]*;/\\1 %s;/\n' "${setting%%=*}" "${setting#*=}" >> "$build/$name.sed"
done
sed -f "$build/$name.sed" "$here/$model.m" > "$source" || exit 1
for setting in "$@"; do
    if ! grep -q "^  ${setting%%=*} : ${setting#*=};" "$source"; then
        echo "$name: constant ${setting%%=*} not found in $model.m"
        exit 1
    fi
done

# BUILD
rumur --quiet --threads "$threads" --deadlock-detection stuttering --pack-state off \
    --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# RUN
start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | sed 's/^[[:space:]]*//')
failure=$(grep -A3 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
    echo "$name: FAIL, no result within $time_limit s"
    exit 1
fi

if [ -z "$expected" ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
        echo "$name: pass in $seconds s ($states)"
        exit 0
    fi
    echo "$name: FAIL (exit $status: $failure), see $log"
    exit 1
fi

# A mutant must fail on the property it was written to break.
if [ "$status" = 1 ] && printf '%s\n' "$failure" | grep -q -- "$expected"; then
    echo "$name: fails as expected in $seconds s ($failure)"
    exit 0
fi
echo "$name: FAIL, expected a failure on '$expected' (exit $status: $failure), see $log"
exit 1
