#!/usr/bin/env bash
# ------------------------------------------------------------------
# prove.sh  Proof of a netlist against the RTL with eqcheck
# ------------------------------------------------------------------
set -euo pipefail

top=$1
netlist=$2
work=$3
clocks=$4
hints=$5
removed_ports=$6
shift 6
rtl=("$@")
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for memory in fakeram7_256x32 fakeram7_64x256 fakeregfile_32x46; do
  libs+=("$lib_dir/$memory.lib")
done

# ------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------
ref_options=()
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for port in $removed_ports; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${ref_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# ------------------------------------------------------------------
# Undefined values of the reference
# ------------------------------------------------------------------
# The reference holds x where the RTL leaves a value open, and the proof
# takes such an x as any value. A finding that the list does not hold
# stops the proof, so that every new x is looked at first.
undefined_list=${UNDEFINED_LIST:-$here/undefined.txt}
[ -f "$undefined_list" ] || { echo "prove: $undefined_list is missing" >&2; exit 4; }
undefined=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true)
unlisted=$(grep -vxF -f <(grep -vE '^(#|$)' "$undefined_list") <<< "$undefined" || true)
if [ -n "$unlisted" ]; then
  echo "prove: the reference has undefined values that $undefined_list does not list:" >&2
  echo "$unlisted" >&2
  exit 4
fi
golden_x=free
if [ -n "$undefined" ]; then
  golden_x=dont_care
fi

# Scan outputs exist only in the stitched netlist, so both sides drop them.
if [ -n "$removed_ports" ]; then
  tclsh "$here/drop_ports.tcl" "$netlist" "$work/in/net.v" $removed_ports
else
  cp "$netlist" "$work/in/net.v"
fi

hint_list=""
if [ -n "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_list="'in/hints'"
fi

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# keys that the synthesis hints ask for
if [ -n "$hints" ]; then
  sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"
fi

# Scan is compared in functional mode.
if [ -n "$removed_ports" ]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Crossings between several clocks are left to the sign-off check.
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
grep -E 'Verdict|EQUIVALENT|NOT' out/run.log | tail -3
exit $status
