#!/bin/sh
# Self-checks of the reference model
# usage: check.sh "MODEL [--perturb WHAT]" CASES OUT

model=$1
cases=$2
out=$3
failed=0

pass() {
    echo "PASS $1"
}

fail() {
    echo "FAIL $1"
    failed=1
}

data() {
    grep -v '^//' "$1"
}

# regenerated cases against the committed ones
for file in mixed.tables mixed.beats mixed.records \
            sustained.tables sustained.beats sustained.records \
            extremes.tables extremes.beats extremes.records worked.tables; do
    if [ ! -f "$cases/$file" ] || [ ! -f "$out/$file" ]; then
        fail "regenerate $file: file missing"
    elif cmp -s "$cases/$file" "$out/$file"; then
        pass "regenerate $file"
    else
        fail "regenerate $file: differs from tests/cases"
    fi
done

# run mode on the committed inputs against the committed records
for name in mixed sustained extremes; do
    if $model run "$cases/$name.tables" "$cases/$name.beats" > "$out/$name.run" &&
       [ "$(data "$out/$name.run")" = "$(data "$cases/$name.records")" ]; then
        pass "run $name"
    else
        fail "run $name: records differ from tests/cases"
    fi
done

# 4x4 zig-zag order, typed in
expected="0 1 4 8 5 2 3 6 9 12 13 10 7 11 14 15"
actual=$($model scan 4 2d)
if [ "$actual" = "$expected" ]; then
    pass "zig-zag 4x4"
else
    fail "zig-zag 4x4: got $actual"
fi

# worked example, R, D and cost of every candidate worked out by hand
cat > "$out/worked.expected" <<'END'
0 0 0 6 22508 254 45700
0 1 11 5 15386 145 27575
0 2 12 0 1730 257 33910
END
if $model run --stats "$out/worked.stats" "$cases/worked.tables" "$cases/worked.beats" > "$out/worked.run" &&
   data "$out/worked.stats" | cmp -s - "$out/worked.expected" &&
   [ "$(data "$out/worked.run")" = "$(data "$cases/worked.records")" ]; then
    pass "worked example"
else
    fail "worked example: see $out/worked.stats against $out/worked.expected"
fi

# rate and distortion bounds over every candidate
for name in extremes mixed sustained; do
    if ! $model run --stats "$out/$name.stats" "$cases/$name.tables" "$cases/$name.beats" > /dev/null; then
        fail "bounds $name: model failed"
        continue
    fi
    verdict=$(data "$out/$name.stats" | awk '
        { n++; if ($5 > rate) rate = $5; if ($6 > dist) dist = $6 }
        END {
            if (n == 0) { print "no candidates"; exit }
            status = (rate < 16777216 && dist < 549755813888) ? "ok" : "over"
            printf "%s, %d candidates, max R %.0f, max D %.0f\n", status, n, rate, dist
        }')
    case $verdict in
        ok*) pass "bounds $name: $verdict" ;;
        *) fail "bounds $name: $verdict" ;;
    esac
done

exit $failed
