#!/bin/sh
# Band unit test against the band model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/band_unit}
seed=${SEED:-1}
rtl_dir=${RTL_DIR:-$root/rtl}
rtl="ndc_pkg ndc_clock_mux ndc_clock_gate ndc_band_divider ndc_input_stage ndc_basis ndc_kernel ndc_coef_regs ndc_capture_writer ndc_band"
doctor=no
if [ "$1" = "--doctor" ]; then
    doctor=yes
fi

if [ -z "$SIM_RUN" ] || [ -z "$SIM_RANDOM_START" ]; then
    echo "band unit: SIM_RUN or SIM_RANDOM_START is not set, run the test through make"
    exit 1
fi
mkdir -p "$out"

# Write vectors from the model
taps=${TAPS:-$(sed -n "s/.*int TAPS = \([0-9]\).*/\1/p" "$rtl_dir/ndc_pkg.sv")}
python3 "$root/tests/unit/band/make_vectors.py" --taps "$taps" --seed "$seed" --out "$out"
rows=$(wc -l < "$out/expected.hex")

# Round the replica at a quarter step in a copy of the RTL
if [ $doctor = yes ]; then
    mkdir -p "$out/doctored"
    for name in $rtl; do
        cp "$rtl_dir/$name.sv" "$out/doctored/"
    done
    sed -i 's/ROUND_HALF = 1 <<< (KERNEL_SHIFT - 1);/ROUND_HALF = 1 <<< (KERNEL_SHIFT - 2);/' "$out/doctored/ndc_kernel.sv"
    if cmp -s "$rtl_dir/ndc_kernel.sv" "$out/doctored/ndc_kernel.sv"; then
        echo "band unit: ndc_kernel.sv no longer has the ROUND_HALF line that the doctored copy changes"
        exit 1
    fi
    echo "band unit: doctored kernel in $out/doctored, replica rounded at a quarter step"
    rtl_dir=$out/doctored
fi

# Run from a random register state
for name in $rtl; do
    echo "$rtl_dir/$name.sv"
done > "$out/files.f"
echo "$root/tests/models/ICGx4_ASAP7_75t_L.sv" >> "$out/files.f"
echo "$root/tests/unit/band/tb_band_unit.sv" >> "$out/files.f"
start=$(echo "$SIM_RANDOM_START" | sed "s/{seed}/$seed/g; s/{unit}/ndc_band/g")
echo "band unit: simulating in $out"
rm -f "$out/status"
{ if $SIM_RUN -f "$out/files.f" --top-module tb_band_unit $start +vectors="$out" +rows="$rows" 2>&1; then
    echo 0 > "$out/status"
else
    echo $? > "$out/status"
fi; } | tee "$out/sim.log"
status=$(cat "$out/status")

# Judge the run
if [ $doctor = yes ]; then
    if [ "$status" -ne 0 ] && grep -q "^band unit: FAIL, [1-9]" "$out/sim.log"; then
        echo "band unit: the bench failed the doctored kernel, as it must"
        exit 0
    fi
    echo "band unit: the bench did not fail the doctored kernel on a mismatch"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^band unit: PASS" "$out/sim.log"; then
    echo "band unit: FAIL, simulator exit $status"
    exit 1
fi
