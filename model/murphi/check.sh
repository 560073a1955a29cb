#!/bin/sh
# ============================================================================
# check.sh : build and run one Murphi model
# ============================================================================
#
# Usage: check.sh MODEL.m [NAME=VALUE ...]
# A NAME=VALUE pair overrides one constant of the model. The verifier is built
# under $MODEL_DIR (default build/model) and stopped after five minutes.

set -eu

model=$1
shift
name=$(basename "$model" .m)
out=${MODEL_DIR:-build/model}
mkdir -p "$out"

# Constant overrides
source_file=$out/$name.m
cp "$model" "$source_file"
for pair in "$@"; do
  key=${pair%%=*}
  value=${pair#*=}
  sed -i "s/^\(  $key *:\) .*;/\1 $value;/" "$source_file"
  grep -q "^  $key *: $value;" "$source_file"
done

# Four threads, fixed; deadlock is covered by the liveness property
rumur --threads 4 --deadlock-detection stuck --output "$out/$name.c" "$source_file"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
grep -v ':Undefined$' "$out/$name.log" | sed -n '/error trace/,$p' | head -400
tail -4 "$out/$name.log"
exit $status
