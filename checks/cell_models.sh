#!/usr/bin/env bash
# ------------------------------------------------------------------
#  cell_models.sh    kit cell models in all three flavours
# ------------------------------------------------------------------

set -eu

out=${1:?usage: cell_models.sh OUT_DIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

sources="$kit/asap7sc7p5t_AO_RVT_TT_201020.v
         $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
         $kit/asap7sc7p5t_OA_RVT_TT_201020.v
         $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
         $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
         $kit/empty.v"

for file in $sources; do
  if [ ! -r "$file" ]; then
    echo "cell_models: $file is missing" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------
#  Flop and latch outputs
# ------------------------------------------------------------------

# Every flop and latch output is given 50 ps of delay. The clock tree
# is simulated without delay, so a flop on a deeper branch would
# otherwise take the new value of the flop before it in the same edge.
seq=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
storage=$(grep -cE '^module (DFF|SDF|DHL|DLL)' "$seq")
outputs=$(grep -cE '^\s*buf \(QN?, int_fwire_IQN?\);' "$seq")
if [ "$storage" -eq 0 ] || [ "$storage" -ne "$outputs" ]; then
  echo "cell_models: $storage flops and latches but $outputs outputs to delay in $seq" >&2
  exit 1
fi

# ------------------------------------------------------------------
#  One copy a flavour
# ------------------------------------------------------------------

# The kit models its RVT cells alone, and the netlists also hold LVT
# and SLVT cells of the same function
for flavour in R L SL; do
  for file in $sources; do
    name=$(basename "$file" .v | sed -E 's/_RVT_TT_[0-9]+$//')
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
           "$file" > "$out/${name}_${flavour}.v"
  done
done
