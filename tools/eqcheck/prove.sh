#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: prove.sh NAME NETLIST [scan], with FILE_LIST, LIBERTY_LIST and HINTS set" >&2
    exit 2
fi
name=$1
netlist=$2
scan=${3:-}
top=${TOP:-pbu}
root=$(pwd)
here=$(dirname "$(realpath "$0")")

# Work in the real folder, since eqcheck refuses a path through a link
work=$(realpath -m "${EQUIV_DIR:-build/eq}")/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence $name: $netlist against the RTL in $work"

# Check the inputs
for file in "$netlist" "$FILE_LIST" "$LIBERTY_LIST"; do
    [ -f "$file" ] || { echo "equivalence $name: FAIL, $file is missing"; exit 2; }
done
[ -d "$HINTS" ] || { echo "equivalence $name: FAIL, hints folder $HINTS is missing"; exit 2; }
mapfile -t libraries < <(grep -v '^#' "$LIBERTY_LIST")
mapfile -t sources < <(grep -v '^#' "$FILE_LIST" | sed "s|^\([^/]\)|$root/\1|")

# Write the reference from the RTL
remove=()
[ "$scan" = scan ] && remove=(--remove-port scan_out)
lib_words=()
for library in "${libraries[@]}"; do lib_words+=(--lib "$library"); done
echo "equivalence $name: writing the reference"
gatesyn ref --top "$top" "${lib_words[@]}" -G "WINDOW_ENTRIES=${WINDOW_ENTRIES:-16}" "${remove[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equivalence $name: FAIL, the reference was not written"; exit 2; }

# Copy the netlist, without the scan outputs where scan is stitched
if [ "$scan" = scan ]; then
    python3 "$root/scripts/netlist_drop_port.py" scan_out "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$HINTS" "$work/in/hints"

# Fill in the job
write_job() {
    local constants=""
    [ "$scan" = scan ] && constants="constants: {scan_en: 0}"
    local liberty
    liberty=$(printf "'%s', " "${libraries[@]}")
    sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$1|" \
        -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|${BUDGET_S:-3600}|" \
        "$here/job.yaml.in" > "$work/job.yaml"
}

# Prove, with every x of the RTL held to one value
cd "$work"
write_job free
echo "equivalence $name: proving"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?

# Let an x of the RTL take any value, which the reference's findings allow, only if the first proof failed.
if [ $status -ne 0 ] && awk '{print $1}' in/findings.txt | grep -qxE 'x|undriven|full_case|parallel_case'; then
    echo "equivalence $name: failed with exit $status where the RTL holds x, so proving again with golden_x dont_care"
    mv eqcheck.out eqcheck_free.out
    write_job dont_care
    status=0
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
fi
grep -E 'Verdict' eqcheck.out | sed 's/^.*\[eqcheck\] //'
if [ $status -eq 0 ]; then
    echo "equivalence $name: PASS"
else
    tail -5 eqcheck.out
    echo "equivalence $name: FAIL with exit $status"
fi
exit $status
