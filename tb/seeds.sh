#!/usr/bin/env bash
# usage: tb/seeds.sh BENCH LOG_DIR SEED...
set -u -o pipefail
cd "$(dirname "$0")/.."

bench=$1
logs=$2
shift 2

fail() {
    echo "$1"
    echo "SEEDS FAIL"
    exit 1
}

[ -x "$bench" ] || fail "no bench at $bench"
[ $# -gt 0 ] || fail "no seeds given"

# RUNS
# Every run that the sign-off bench makes, at the first clock's period.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dse_top.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "designs/dse_top.json lists no bench runs"
period=$(python3 -c 'import json; print(json.load(open("designs/dse_top.json"))["clocks"][0]["period_ns"])')
[ -n "$period" ] || fail "designs/dse_top.json gives no clock period"

# Every register, memory word and unset bench variable starts from the
# seed's random values, and $urandom is seeded with it too.
run_one() {
    local seed=$1 run=$2 name log status
    name="seed=$seed,$(echo "$run" | tr -d '+' | tr ' ' ',')"
    log="$logs/$name.log"
    status=0
    # shellcheck disable=SC2086
    timeout "${SEEDS_TIMEOUT:-900}" "$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" $run +period_ns="$period" \
        > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (exit $status, see $log)"
    fi
}
export -f run_one
export bench logs period

mkdir -p "$logs"
for seed in "$@"; do
    for run in "${runs[@]}"; do
        printf '%s\0%s\0' "$seed" "$run"
    done
done | xargs -0 -n 2 -P "${SEEDS_JOBS:-4}" bash -c 'run_one "$1" "$2"' _ | sort > "$logs/results.txt"

# SUMMARY
expected=$(( $# * ${#runs[@]} ))
passed=$(grep -c '^PASS' "$logs/results.txt")
grep '^FAIL' "$logs/results.txt"
echo "$passed of $expected runs passed, seeds $*"
[ "$passed" -eq "$expected" ] || fail "some runs failed or did not finish"
echo "SEEDS PASS"
