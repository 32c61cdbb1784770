#!/usr/bin/env bash
# The testbench must fail on each faulty RTL change kept in tests/cases/verif
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/verif/cases}
mkdir -p "$out"
out=$(cd "$out" && pwd)

caught=0
missed=0
for patch in "$root"/tests/cases/verif/*.patch; do
    name=$(basename "$patch" .patch)
    run=$(sed -n 's/^Run: //p' "$patch" | head -n 1)
    copy=$out/$name
    if [[ -z $run ]]; then
        echo "FAIL  $name: no Run line"
        missed=$((missed + 1))
        continue
    fi

    # A patched copy of the sources, so the checkout stays as it is
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/model" "$root/tb" "$copy/"
    if ! patch -d "$copy" -p1 --quiet <"$patch"; then
        echo "FAIL  $name: patch does not apply"
        missed=$((missed + 1))
        continue
    fi

    # Only a failed run counts. A build that breaks catches nothing.
    BENCH_OUT=$copy/bench bash "$copy/tb/run.sh" "$run" >"$copy/run.log" 2>&1
    if grep -q "^FAIL  +test=$run" "$copy/run.log"; then
        echo "ok    $name is caught by $run"
        grep -m 2 ERROR "$copy/bench/$run.log" | sed 's/^/      /'
        caught=$((caught + 1))
    else
        echo "FAIL  $name is not caught by $run"
        tail -n 5 "$copy/run.log" | sed 's/^/      /'
        missed=$((missed + 1))
    fi
done

if ((caught + missed == 0)); then
    echo "no case found in tests/cases/verif"
    missed=1
fi
echo "$caught passed, $missed failed"
((missed == 0))
