#!/bin/sh
# Run one protocol model configuration

set -eu

name=$1
table=$2
out=$3
threads=$4
limit=$5

# Find the configuration
row=$(awk -F'|' -v n="$name" '$1 == n' "$table")
if [ -z "$row" ]; then
  echo "model $name: no such run in $table" >&2
  exit 1
fi
model=$(echo "$row" | cut -d'|' -f2)
switches=$(echo "$row" | cut -d'|' -f3)
expected=$(echo "$row" | cut -d'|' -f4)
source=$(dirname "$table")/$model

# Set the switches in a copy of the model
mkdir -p "$out"
copy=$out/$name.m
cp "$source" "$copy"
for setting in $switches; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$copy"; then
    echo "model $name: $model has no constant $key" >&2
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$copy"
done

# Build the verifier
echo "model $name: building"
rumur --threads "$threads" --deadlock-detection off --output "$out/$name.c" "$copy" > "$out/$name.build.log" 2>&1
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.build.log" 2>&1

# Run it and judge the outcome
echo "model $name: checking"
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | awk '{print $1, $2}' || true)
if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, no verdict within $limit s" >&2
  exit 1
fi
if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: pass, ${states:-unknown states} in $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, see $out/$name.log" >&2
  grep -A2 "error trace for\|violated\|failed" "$out/$name.log" | head -5 >&2 || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expected" "$out/$name.log"; then
  echo "model $name: fails as it must ($expected), ${states:-unknown states} in $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected \"$expected\", see $out/$name.log" >&2
exit 1
