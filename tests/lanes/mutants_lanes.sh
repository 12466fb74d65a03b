#!/bin/sh
# Catch check of the lane-count bench runs (specification, "Size parameter"; verification plan, "Lane counts").
# Sign-off's mutants build the default LANES = 4 only, so faults in logic that only LANES = 3 or 2 elaborates
# are drawn here. Each file tests/cases/lanes_mutants/*.txt names one line of one RTL file (lanes, file, line,
# old, new). The mutant is caught when tests/lanes/bench_lanes.sh, run at its lane count on a run-time copy of
# the tree with that line replaced, reports a failed run whose log holds a failed port check of the bench
# ("check failed:", for example a dac or m_axis word against the model). A failed RTL assertion alone is not a
# catch: it shows nothing at the ports of duffel_mpr. A line that does not read as "old", a bench that does not
# build or no run with a failed port check counts as a failure of this check, never as a catch.
# Usage: tests/lanes/mutants_lanes.sh [MUTANT_FILE ...]   (default every file of tests/cases/lanes_mutants)
# MUTANTS_OUT sets the output folder (default build/lanes_mutants); LANES_CASE passes to bench_lanes.sh.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=${MUTANTS_OUT:-build/lanes_mutants}
mutants=${*:-$(ls tests/cases/lanes_mutants/*.txt)}
status=0
caught=0
total=0

field() {
    # value of "key: value" in a mutant file, spaces after the colon kept but the first one
    sed -n "s/^$1: //p" "$2"
}

for mutant in $mutants; do
    total=$((total + 1))
    name=$(basename "$mutant" .txt)
    lanes=$(field lanes "$mutant")
    file=$(field file "$mutant")
    line=$(field line "$mutant")
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    # Stage 1: a run-time copy of what bench_lanes.sh reads, then the one-line change.
    cp -r design.json rtl tb tests "$dir/"
    if ! OLD=$(field old "$mutant") NEW=$(field new "$mutant") python3 - "$dir/$file" "$line" <<'PY'
import os, sys
path, number = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split("\n")
if lines[number - 1] != os.environ["OLD"]:
    sys.exit("line %d of %s does not read as the mutant's old line" % (number, path))
lines[number - 1] = os.environ["NEW"]
open(path, "w").write("\n".join(lines))
PY
    then
        echo "FAIL $name: the mutant does not apply"
        status=1
        continue
    fi

    # Stage 2: the bench at the mutant's lane count on the changed copy.
    (cd "$dir" && LANES_OUT=bench tests/lanes/bench_lanes.sh "$lanes") > "$dir/bench.log" 2>&1
    bench=$?
    if grep -q "does not build\|not found once" "$dir/bench.log"; then
        echo "FAIL $name: the LANES = $lanes bench did not build (see $dir/bench.log)"
        status=1
    elif [ "$bench" -ne 0 ] && grep -l "^check failed:" "$dir"/bench/lanes_"$lanes"/*.log \
            | xargs -r grep -l "^BENCH FAIL" | grep -q .; then
        runs=$(grep "^FAIL LANES" "$dir/bench.log" | sed 's/.*+test=\([a-z0-9_]*\).*/\1/' | tr '\n' ' ')
        echo "PASS $name (LANES = $lanes, $file:$line) caught by: $runs"
        caught=$((caught + 1))
    else
        echo "FAIL $name (LANES = $lanes, $file:$line) survives every LANES = $lanes run (see $dir/bench.log)"
        status=1
    fi
done
echo "lane-count mutants caught: $caught of $total"
exit $status
