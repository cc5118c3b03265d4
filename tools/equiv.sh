#!/usr/bin/env bash
# Equivalence of a placed netlist with its RTL: tools/equiv.sh TOP NETLIST STAGES FILE_LIST WORK
set -euo pipefail

top=$1
netlist=$2
stages=$3
file_list=$4
work=$(realpath -m "$5")

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist, both without the scan outputs
lib_args=()
for lib in $LIBS; do
    lib_args+=(--lib "$lib")
done
mapfile -t sources < "$file_list"
$SYNTH ref --top "$top" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" "${sources[@]}"
python3 flow/netlist_strip.py "$netlist" --top "$top" --remove-port scan_out \
    --drop-cells 'TAPCELL*' -o "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Job
libs=$(printf "'%s', " $LIBS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|${THREADS:-8}|" \
    "${EQUIV_JOB:-tools/equiv_job.yaml}" > "$work/job.yaml"

cd "$work"
$EQUIV --config job.yaml
