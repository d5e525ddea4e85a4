#!/bin/sh
# Build and check the line tracking models, then check that each fix, once removed, is caught.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"
status=0

# check NAME FILE EXPECT: EXPECT is "pass" or a message the error trace must contain
check() {
    name=$1 file=$2 expect=$3 errors=${4:-1} trace=${5:-diff}
    log=$build/$name.log
    # the pipeline clocks on with nothing to do, so its hang is a stuttering state
    case $name in
        pipeline*) deadlock=stuttering ;;
        *) deadlock=stuck ;;
    esac
    if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --max-errors "$errors" \
            --counterexample-trace "$trace" --output "$build/$name.c" "$file" >"$log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
        echo "$name: FAIL (build, see $log)"
        status=1
        return
    fi
    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    if [ $code -eq 124 ]; then
        echo "$name: FAIL (time-out after $limit s)"
        status=1
    elif [ "$expect" = pass ]; then
        if [ $code -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "$name: PASS ($states states, $seconds s)"
        else
            echo "$name: FAIL ($(grep -m 1 -A 1 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//'), see $log)"
            status=1
        fi
    else
        if grep -q "$expect" "$log" && ! grep -q "No error found" "$log"; then
            echo "$name: PASS (caught: $expect, $states states, $seconds s)"
        else
            echo "$name: FAIL (expected \"$expect\", see $log)"
            status=1
        fi
    fi
}

# mutant MODEL CONSTANT EXPECT: the model with one fix turned off
mutant() {
    model=$1 constant=$2 expect=$3
    file=$build/${model}_no_$constant.m
    sed "s/^\([[:space:]]*$constant:\) true;/\1 false;/" "$here/$model.m" >"$file"
    if ! grep -q "^[[:space:]]*$constant: false;" "$file"; then
        echo "${model}_no_$constant: FAIL (no constant $constant)"
        status=1
        return
    fi
    # An invariant usually stops the search before the hang, so a hang is shown without them
    # and with the search going on past the other errors.
    if [ "$expect" = deadlock ]; then
        sed -i '/^invariant/,/;$/d' "$file"
        check "${model}_no_$constant" "$file" "$expect" 1000 off
    else
        check "${model}_no_$constant" "$file" "$expect"
    fi
}

check messages "$here/messages.m" pass
check pipeline "$here/pipeline.m" pass

# fewer slots than windows, as above 32 lines
sed 's/^\([[:space:]]*SLOTS:\) 4;/\1 3;/' "$here/messages.m" >"$build/messages_3slots.m"
if grep -q '^[[:space:]]*SLOTS: 3;' "$build/messages_3slots.m"; then
    check messages_3slots "$build/messages_3slots.m" pass
else
    echo "messages_3slots: FAIL (no constant SLOTS)"
    status=1
fi

mutant messages RELEASE_CLEARS 'deadlock'
mutant messages PENDING_GUARD 'lane merged twice'
mutant pipeline RELEASE_CLEARS 'deadlock'
mutant pipeline PENDING_GUARD 'lane merged twice'
mutant pipeline RESERVE_TRACK 'within the cap\|after reservation'
mutant pipeline ARRIVAL_BYPASS 'deadlock'
mutant pipeline HIT_KEEPS_ENTRY 'held slot belongs\|tracked by its entry'
mutant pipeline HIT_TASK_QUEUED 'before its leader'

exit $status
