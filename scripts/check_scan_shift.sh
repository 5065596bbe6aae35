#!/usr/bin/env bash
# scan shift through every chain of a placed or routed database, on the tester clock
# usage: check_scan_shift.sh DATABASE CHAIN_REPORT [--broken]
# with --broken, one flop's scan input is tied low in a copy and the check must fail
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
chains=$2
mode=${3:-}
out=${SCAN_SHIFT_DIR:-build/flow/scan_shift}${mode:+/broken}
mkdir -p $out
libs=build/stack/lib
kit=$FLOW_HOME/platforms/asap7

# netlist of the database
cat > $out/netlist.tcl <<SCRIPT
read_db $database
write_verilog $out/netlist.v
SCRIPT
openroad -no_init -exit $out/netlist.tcl > $out/openroad.log 2>&1

if [ "$mode" = "--broken" ]; then
    python3 - $out/netlist.v <<'SCRIPT'
import re
import sys
path = sys.argv[1]
text = open(path).read()
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
if count != 1:
    sys.exit("check_scan_shift: no scan input found to break")
open(path, "w").write(broken)
SCRIPT
fi

# cell models from the libraries, clock gate and tap cells from the project's models
cat > $out/cells.ys <<SCRIPT
read_liberty -ignore_miss_func $(ls $libs/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib | tr '\n' ' ')
write_verilog -noattr $out/cells.v
SCRIPT
yosys -q -s $out/cells.ys > $out/yosys.log 2>&1

# chain lengths from the stitching report
lengths=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $3 }' $chains)
longest=$(awk 'NR > 1 && $3 > max { max = $3 } END { print max }' $chains)
if [ -z "$lengths" ] || [ -z "$longest" ]; then
    echo "check_scan_shift: FAIL no chains in $chains"
    exit 1
fi

iverilog -g2012 -o $out/sim -s scan_shift_tb $out/netlist.v $out/cells.v tests/cases/icg_model.v tests/cases/physical_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/cases/scan_shift_tb.sv
vvp -n $out/sim $lengths +cycles=$((longest + 64)) | tee $out/sim.log
if grep -q "^SCAN PASS" $out/sim.log; then
    echo "check_scan_shift: PASS"
else
    echo "check_scan_shift: FAIL"
    exit 1
fi
