#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# readback.sh
# Hand-off views read back in KLayout and OpenSTA
# ----------------------------------------------------------------------------

# The scripts print figures and pass no verdict.

# readback.sh HANDOFF_DIR OUT_DIR, with FINAL_DEF for another final DEF and
# CELL_VTS for other threshold flavors ("LVT SLVT RVT" from release 1.3)

set -euo pipefail

handoff=$(realpath "$1")
out=$(realpath -m "$2")
here=$(dirname "$(realpath "$0")")
design=${DESIGN:-l2tlb}
final_def=${FINAL_DEF:-$handoff/../final/$design.def}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}
mkdir -p "$out"

# No byte code in the checkout
export PYTHONDONTWRITEBYTECODE=1

# ============================================================================
# Kit views
# ============================================================================

tech_lef=$platform/lef/asap7_tech_1x_201209.lef
layout_tech=$platform/KLayout/asap7.lyt

# Cell views of one corner, as the flow reads them
corner_libs() {
    local corner=${1^^} lib_dir=$platform/lib/NLDM vt
    for vt in ${CELL_VTS:-LVT SLVT}; do
        echo "$lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
        echo "$lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
        echo "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    done
    echo "$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib"
}

# ============================================================================
# Abstract and GDS
# ============================================================================

"$python" "$here/abstract.py" "$handoff" --design "$design" --def "$final_def" --tech-lef "$tech_lef" \
    > "$out/abstract.txt"
"$python" "$here/layout.py" "$handoff" --design "$design" --def "$final_def" --tech-lef "$tech_lef" \
    --layout-tech "$layout_tech" > "$out/layout.txt"

# ============================================================================
# Timing models, one session a corner and view
# ============================================================================

export HANDOFF_DIR=$handoff DESIGN=$design
: > "$out/models.txt"
for corner in ss ff; do
    for view in model flat; do
        CORNER=$corner VIEW=$view SLACK_OUT=$out/slack_${view}_$corner.tsv CORNER_LIBS="$(corner_libs "$corner" | tr '\n' ' ')" \
        sta -threads "$threads" -no_init -no_splash -exit "$here/port_slack.tcl" > "$out/slack_${view}_$corner.log" 2>&1
    done
    "$python" "$here/compare_slack.py" "$out/slack_model_$corner.tsv" "$out/slack_flat_$corner.tsv" \
        --corner "${corner^^}" >> "$out/models.txt"
done

# ============================================================================
# Netlists
# ============================================================================

: > "$out/netlists.txt"
for netlist in "$design.v" "${design}_physical.v"; do
    NETLIST=$netlist CORNER_LIBS="$(corner_libs ss | tr '\n' ' ')" \
    sta -threads "$threads" -no_init -no_splash -exit "$here/netlists.tcl" > "$out/netlist_${netlist%.v}.log" 2>&1
    sed -n '/^Netlist /,$p' "$out/netlist_${netlist%.v}.log" >> "$out/netlists.txt"
    printf '%-22s %s\n' "Ports not found" "$(grep -c 'port .* not found' "$out/netlist_${netlist%.v}.log" || true)" >> "$out/netlists.txt"
done

cat "$out/abstract.txt" "$out/layout.txt" "$out/models.txt" "$out/netlists.txt"
