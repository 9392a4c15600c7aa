#!/usr/bin/env bash
# Equivalence check of the flow netlist
set -euo pipefail

work=$EQCHECK_DIR
rm -rf "$work"
mkdir -p "$work/in"

# Read the cell libraries
# The RTL instantiates the library's clock gate, so the reference needs the cells too.
liberty_list=$(tclsh <<'TCL'
source flow/common.tcl
puts [join [liberty_files SS {LVT RVT SLVT}] " "]
TCL
)
liberty=$(for file in $liberty_list; do printf "'%s', " "$file"; done)
liberty=${liberty%, }
libraries=$(for file in $liberty_list; do printf -- '--lib %s ' "$file"; done)

# Write the reference from the RTL without the scan outputs
echo "eqcheck: reference of $TOP from the RTL"
removed=""
for port in $REMOVED_PORTS; do
    removed="$removed --remove-port $port"
done
gatesyn ref --top "$TOP" $libraries $removed --threads "$THREADS" -o "$work/in/ref.v" $RTL_FILES

# Copy the netlist without the scan outputs
echo "eqcheck: netlist $NETLIST"
python3 tools/eqcheck/remove_ports.py "$NETLIST" "$work/in/net.v" $REMOVED_PORTS
cp -r "$STAGES" "$work/in/stages"

# Fill in the job
constants=$(for pair in $CONSTANTS; do printf '%s: %s, ' "${pair%%:*}" "${pair##*:}"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$(echo $CLOCKS | sed 's/ /, /g')|" \
    -e "s|@CONSTANTS@|${constants%, }|" -e "s|@IGNORED@|TAPCELL_ASAP7_75t_R|" -e "s|@THREADS@|$THREADS|" \
    tools/eqcheck/job.yaml.in > "$work/job.yaml"

# Prove the netlist equal to the reference
echo "eqcheck: proving in $work"
start=$(date +%s)
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
