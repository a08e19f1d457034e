#!/bin/sh
# usage: check.sh MODEL NAME FAULT pass|fail

model=$1
name=$2
fault=$3
expect=$4
build=build/model
threads=4
limit=300

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "$name: $tool not found" >&2
        exit 1
    fi
done

mkdir -p $build
sed "s/^  FAULT : 0;/  FAULT : $fault;/" $model > $build/$name.m
if ! grep -q "^  FAULT : $fault;" $build/$name.m; then
    echo "$name: no FAULT constant in $model" >&2
    exit 1
fi

rumur --threads $threads --deadlock-detection stuck --colour off \
    --output $build/$name.c $build/$name.m || exit 1
cc -O2 -mcx16 -o $build/$name $build/$name.c -lpthread || exit 1

start=$(date +%s)
timeout $limit ./$build/$name > $build/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $build/$name.log | tail -n 1)

# the verifier exits 0 when it finds no error and 1 when it prints a counterexample
if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s" >&2
    exit 1
elif [ $status -eq 0 ] && grep -q "No error found" $build/$name.log; then
    result=pass
elif [ $status -eq 1 ] && grep -q "error trace" $build/$name.log; then
    result=fail
else
    echo "$name: FAIL, verifier stopped with status $status" >&2
    exit 1
fi

error=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' $build/$name.log)
echo "$name: $result, $states states, $seconds s ${error:+($error)}"
if [ $result != $expect ]; then
    echo "$name: FAIL, expected $expect" >&2
    exit 1
fi
