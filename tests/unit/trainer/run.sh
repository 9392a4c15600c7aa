#!/bin/sh
# Trainer unit test against the trainer model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/trainer_unit}
seed=${SEED:-1}
rtl_dir=${RTL_DIR:-$root/rtl}
rtl="ndc_pkg ndc_trainer_pkg ndc_clock_gate ndc_sine_table ndc_tone_generator ndc_trainer_regressors ndc_boundary_cell
ndc_internal_cell ndc_factor_store ndc_row_queue ndc_back_substitution ndc_coef_quantizer ndc_trainer_control
ndc_trainer"
doctor=no
if [ "$1" = "--doctor" ]; then
    doctor=yes
fi

if [ -z "$SIM_RUN" ] || [ -z "$SIM_RANDOM_START" ]; then
    echo "trainer unit: SIM_RUN or SIM_RANDOM_START is not set, run the test through make"
    exit 1
fi
mkdir -p "$out"

# Write vectors from the model
taps=$(sed -n 's/.*localparam int TAPS = \([0-9]*\);.*/\1/p' "$rtl_dir/ndc_pkg.sv")
python3 "$root/tests/unit/trainer/make_vectors.py" --taps "$taps" --seed "$seed" --out "$out"

# Round the coefficients on the wrong bit in a copy of the RTL
if [ $doctor = yes ]; then
    mkdir -p "$out/doctored"
    for name in $rtl; do
        cp "$rtl_dir/$name.sv" "$out/doctored/"
    done
    sed -i "s/ROUNDED_W'(weight\[DROP-1\])/ROUNDED_W'(weight[DROP-2])/" "$out/doctored/ndc_coef_quantizer.sv"
    if cmp -s "$rtl_dir/ndc_coef_quantizer.sv" "$out/doctored/ndc_coef_quantizer.sv"; then
        echo "trainer unit: ndc_coef_quantizer.sv no longer has the rounding term that the doctored copy changes"
        exit 1
    fi
    echo "trainer unit: doctored quantizer in $out/doctored, coefficients rounded on bit DROP-2"
    rtl_dir=$out/doctored
fi

# Run from a random register state
for name in $rtl; do
    echo "$rtl_dir/$name.sv"
done > "$out/files.f"
echo "$root/tests/models/ICGx4_ASAP7_75t_L.sv" >> "$out/files.f"
echo "$root/tests/unit/trainer/tb_trainer_unit.sv" >> "$out/files.f"
start=$(echo "$SIM_RANDOM_START" | sed "s/{seed}/$seed/g; s/{unit}/ndc_trainer/g")
echo "trainer unit: simulating in $out"
rm -f "$out/status"
{ if $SIM_RUN -f "$out/files.f" --top-module tb_trainer_unit $start +vectors="$out" 2>&1; then
    echo 0 > "$out/status"
else
    echo $? > "$out/status"
fi; } | tee "$out/sim.log"
status=$(cat "$out/status")

# Judge the run
if [ $doctor = yes ]; then
    if [ "$status" -ne 0 ] && grep -q "^trainer unit: FAIL kernel" "$out/sim.log"; then
        echo "trainer unit: the bench failed the doctored quantizer, as it must"
        exit 0
    fi
    echo "trainer unit: the bench did not fail the doctored quantizer on a kernel mismatch"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log"; then
    echo "trainer unit: FAIL, simulator exit $status"
    exit 1
fi
