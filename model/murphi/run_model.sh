#!/bin/bash
# Murphi model check

set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 BUILD_DIR NAME MODEL.m pass|'FAILING PROPERTY TEXT' [CONSTANT=VALUE ...]" >&2
    exit 2
fi
build=$1
name=$2
source=$3
expect=$4
shift 4

limit=${MODEL_TIME_LIMIT:-300}
threads=0
if [ "$expect" != pass ]; then
    threads=1
fi

fail() {
    echo "model: $name: FAIL: $*"
    exit 1
}

reason() {
    grep -A2 'error trace for the error:' "$build/$name.log" | tail -1
    grep 'liveness property .* violated' "$build/$name.log"
}

# find the tools
for tool in rumur cc timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed (rumur: apt-get install rumur)"
done
[ -f "$source" ] || fail "no model $source"
mkdir -p "$build" || fail "cannot make $build"

# set the constants of this run
cp "$source" "$build/$name.m" || fail "cannot copy $source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$build/$name.m" || fail "$source has no constant $constant"
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
    echo "model: $name: $constant = $value"
done

# generate and compile the verifier
echo "model: $name: generating the verifier"
rumur --quiet --threads $threads --deadlock-detection off --counterexample-trace full --output "$build/$name.c" "$build/$name.m" \
    || fail "rumur rejects the model"
echo "model: $name: compiling"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || fail "the verifier does not compile"

# run it under the time limit
echo "model: $name: checking, limit $limit s"
start=$(date +%s)
timeout $limit "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | awk '{print $1}')
[ $status -eq 124 ] && fail "timed out after $limit s"
[ -n "$states" ] || fail "the verifier ended without a summary (exit $status), see $build/$name.log"

# judge the result
if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        reason
        fail "a property fails after $states states, trace in $build/$name.log"
    fi
    echo "model: $name: pass, $states states in ${seconds} s"
else
    if [ $status -eq 0 ] || ! grep -qF "$expect" "$build/$name.log"; then
        reason
        fail "expected the counterexample '$expect'"
    fi
    echo "model: $name: counterexample found as expected after $states states in ${seconds} s"
fi
