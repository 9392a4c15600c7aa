#!/bin/sh
# Band unit test against the band model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/band_unit}
seed=${SEED:-1}
rtl_dir=${RTL_DIR:-$root/rtl}
rtl="ndc_pkg ndc_clock_mux ndc_band_divider ndc_input_stage ndc_basis ndc_kernel ndc_coef_regs ndc_capture_writer ndc_band"

# Write vectors from the model
taps=${TAPS:-$(sed -n "s/.*int TAPS = \([0-9]\).*/\1/p" "$rtl_dir/ndc_pkg.sv")}
python3 "$root/tests/unit/band/make_vectors.py" --taps "$taps" --seed "$seed" --out "$out"
rows=$(wc -l < "$out/expected.hex")

# Build the testbench
sources=""
for name in $rtl; do
    sources="$sources $rtl_dir/$name.sv"
done
echo "building testbench in $out/obj"
verilator --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_band_unit --Mdir "$out/obj" $sources "$root/tests/unit/band/tb_band_unit.sv" > "$out/build.log"

# Run from a random register state
"$out/obj/Vtb_band_unit" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$out" +rows="$rows"
