#!/bin/sh
# Trainer unit test against the trainer model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/trainer_unit}
seed=${SEED:-1}
rtl_dir=${RTL_DIR:-$root/rtl}
rtl="ndc_pkg ndc_trainer_pkg ndc_sine_table ndc_tone_generator ndc_trainer_regressors ndc_boundary_cell
ndc_internal_cell ndc_factor_store ndc_row_queue ndc_back_substitution ndc_coef_quantizer ndc_trainer_control
ndc_trainer"

# Write vectors from the model
taps=$(sed -n 's/.*localparam int TAPS = \([0-9]*\);.*/\1/p' "$rtl_dir/ndc_pkg.sv")
python3 "$root/tests/unit/trainer/make_vectors.py" --taps "$taps" --seed "$seed" --out "$out"

# Build the testbench
sources=""
for name in $rtl; do
    sources="$sources $rtl_dir/$name.sv"
done
echo "building testbench in $out/obj"
verilator --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_trainer_unit --Mdir "$out/obj" $sources "$root/tests/unit/trainer/tb_trainer_unit.sv" > "$out/build.log"

# Run from a random register state
"$out/obj/Vtb_trainer_unit" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$out"
