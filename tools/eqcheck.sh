#!/usr/bin/env bash
# Prove a netlist equal to the RTL: eqcheck.sh RUN_DIR NETLIST STAGES CLOCKS [scan]
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: $0 RUN_DIR NETLIST STAGES CLOCKS [scan]" >&2; exit 2; }
netlist=$(realpath "$2")
stages=$(realpath "$3")
clocks=$4
scan=${5:-}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
mkdir -p "$1"
run=$(realpath "$1")
rm -rf "$run/in" "$run/job.yaml" "$run/report.json" "$run/eqcheck.log"
mkdir "$run/in"

# Reference
libs=()
for lib in $SYNTH_LIBS; do
    libs+=(--lib "$lib")
done
defines=()
for define in ${SYNTH_DEFINES:-}; do
    defines+=(-D "$define")
done
removed=()
[ "$scan" = scan ] && removed=(--remove-port scan_out)
gatesyn ref --top "$SYNTH_TOP" -G "DEPTH=$SYNTH_DEPTH" "${defines[@]}" "${libs[@]}" "${removed[@]}" \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" $SYNTH_RTL

# Netlist, without the scan outputs once the chains are stitched
if [ "$scan" = scan ]; then
    perl -0pe 's/(module\s+\Q'"$SYNTH_TOP"'\E\s*\()([^;]*?)\);/my ($head, $ports) = ($1, $2); $ports =~ s{\s*,\s*scan_out\b}{}; $ports =~ s{\bscan_out\s*,\s*}{}; "$head$ports);"/se; s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' \
        "$netlist" > "$run/in/net.v"
    grep -q 'wire \[15:0\] scan_out;' "$run/in/net.v" || { echo "$0: scan_out not found in $netlist" >&2; exit 2; }
else
    cp "$netlist" "$run/in/net.v"
fi
cp -al "$stages" "$run/in/stages" 2>/dev/null || cp -r "$stages" "$run/in/stages"

# An x or a missing case in the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$run/in/ref.findings"; then
    golden_x=dont_care
fi

# Job
liberty=$(printf "'%s', " $SYNTH_LIBS)
clock_list=$(printf "'%s', " $clocks)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$SYNTH_TOP'"
    echo "verilog_design2_top: '$SYNTH_TOP'"
    echo "liberty_files: [${liberty%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    echo "control_rule: off"
    [ "$scan" = scan ] && echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 2400"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$run/job.yaml"

# Only exit 0 is a proof.
cd "$run"
eqcheck --config job.yaml
