#!/usr/bin/env bash
# ============================================================================
# cell_models.sh  Run-time copies of the kit's cell models
# ============================================================================

set -euo pipefail

source_dir=$1
out_dir=$2
flavours=${3:-R L SL}
clock_to_output=${4:-0.01}

models=("$source_dir"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${models[0]}" ] || [ ! -f "$source_dir/empty.v" ]; then
    echo "cell models: no kit models in $source_dir" >&2
    exit 1
fi

rm -rf "$out_dir"
mkdir -p "$out_dir"

# The kit ships functional models for RVT only. The other flavours share
# their function, so each gets a copy with its own cell suffix, and with
# renamed primitives and guards so that the copies load side by side.
#
# Flop and latch outputs get a small delay. With every cell at zero delay a
# clock that passes a gate reaches its flops a few events after an ungated
# clock, and those flops would capture data launched on the same edge.
for flavour in $flavours; do
    for model in "${models[@]}" "$source_dir/empty.v"; do
        name=$(basename "$model" .v)
        sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavour}/g" \
            -e "s/altos_/altos_${flavour}_/g" \
            -e "s/^\\(\\s*\\)buf (\\(QN\\?\\),/\\1buf #(${clock_to_output}) (\\2,/" \
            "$model" > "$out_dir/${name}_${flavour}.v"
    done
done

# Each sequential model must have taken the delay
for flavour in $flavours; do
    delayed=$(grep -c "buf #(${clock_to_output})" "$out_dir"/asap7sc7p5t_SEQ_*_"${flavour}".v)
    if [ "$delayed" -lt 20 ]; then
        echo "cell models: only $delayed delayed outputs in the $flavour sequential cells" >&2
        exit 1
    fi
done

ls "$out_dir"/*.v > "$out_dir/models.f"
echo "cell models: $(wc -l < "$out_dir/models.f") files for flavours $flavours in $out_dir"
