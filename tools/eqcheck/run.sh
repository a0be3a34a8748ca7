#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 8 ]; then
    echo "usage: run.sh synth|placed WORK NETLIST STAGES LIBERTY_LIST TOP MULTS RTL..." >&2
    exit 2
fi
kind=$1 work=$2 netlist=$3 stages=$4 liberty_list=$5 top=$6 mults=$7
shift 7
here=$(dirname "$(readlink -f "$0")")

# Lay out the work folder
# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder with its inputs in in/.
echo "eqcheck: proving $netlist ($kind) against the RTL"
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
mapfile -t libs < <(xargs -n1 readlink -f < "$liberty_list")

# Write the reference
# Scan chains drive scan_out only after stitching, so the placed check compares everything else.
ref_args=(--top "$top" -G "MULTS=$mults" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for define in ${EQCHECK_DEFINES:-}; do
    ref_args+=(-D "$define")
done
if [ "$kind" = placed ]; then
    ref_args+=(--remove-port scan_out)
fi
echo "eqcheck: writing the reference from $# RTL files"
gatesyn ref "${ref_args[@]}" "$@"

# Copy the netlist and the synthesis stages
if [ "$kind" = placed ]; then
    python3 "$here/drop_port.py" "$top" scan_out "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Prove for every value of the reference's x
# Where that fails and the reference holds x or undriven values, a second job lets each x take whatever value serves.
liberty=$(printf "'%s', " "${libs[@]}")
prove() {
    sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$1|" "$here/$kind.yaml" > "$work/job.yaml"
    (cd "$work" && eqcheck --config job.yaml)
}
status=0
prove free || status=$?
if [ $status -eq 1 ] && grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "eqcheck: the reference holds x or undriven values, so the job runs again with them as don't-care"
    status=0
    prove dont_care || status=$?
fi
grep -h "Verdict" "$work/eqcheck.log" 2>/dev/null | tail -1 || true
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL, exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
echo "eqcheck: PASS, $netlist equals the RTL"
