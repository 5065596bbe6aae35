#!/usr/bin/env bash
# four-state reset simulation: no control output is unknown after reset
# with --broken, the reset of flow_valid is removed in a copy and the check must fail
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${RESET_X_DIR:-build/flow/reset_x}
mode=${1:-}
mkdir -p $out
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
defines=$(python3 -c 'import json, sys; print(" ".join(f"-D {name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $design)

if [ "$mode" = "--broken" ]; then
    out=$out/broken
    mkdir -p $out
    sed 's/flow_valid <= 1.b0;/flow_valid <= flow_valid;/' rtl/ofe_output.sv > $out/ofe_output.sv
    if cmp -s rtl/ofe_output.sv $out/ofe_output.sv; then
        echo "check_reset_x: FAIL the broken copy is unchanged"
        exit 1
    fi
    files=$(echo "$files" | sed "s|rtl/ofe_output.sv|$out/ofe_output.sv|")
fi

# elaborate with yosys, since icarus lacks some of the rtl's forms
cat > $out/elaborate.ys <<SCRIPT
read_verilog -lib tests/cases/icg_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
read_slang $defines $files --top chondrite_ofe
hierarchy -top chondrite_ofe
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/chondrite_ofe.v
SCRIPT
yosys -q -s $out/elaborate.ys > $out/yosys.log 2>&1

iverilog -g2012 -o $out/sim -s reset_x_tb $out/chondrite_ofe.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/cases/icg_model.v tests/cases/reset_x_tb.sv
vvp -n $out/sim | tee $out/sim.log
if grep -q "^RESET_X PASS" $out/sim.log; then
    echo "check_reset_x: PASS"
else
    echo "check_reset_x: FAIL"
    exit 1
fi
