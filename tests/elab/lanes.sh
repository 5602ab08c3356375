#!/bin/sh
# elaborates gre with each LANES value: 4 must pass, every other value must stop with the LANES message
set -u
cd "$(dirname "$0")/../.."

lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
sources=$(ls ${RTL_DIR:-rtl}/*.sv | tr '\n' ' ')
kit="read_liberty -lib $(ls $lib_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib); read_verilog -sv $lib_dir/verilog/fakeram7_256x32.sv; read_liberty -lib $lib_dir/lib/NLDM/fakeram_256x128.lib"
status=0

for lanes in 3 4 5 6; do
    log=$(yosys -p "$kit; read_slang --top gre -G LANES=$lanes $sources" 2>&1)
    result=$?
    if [ "$lanes" -eq 4 ]; then
        if [ $result -eq 0 ]; then
            echo "PASS LANES=4 elaborates"
        else
            echo "FAIL LANES=4 does not elaborate"
            status=1
        fi
    elif [ $result -ne 0 ] && echo "$log" | grep -q "LANES must be 4"; then
        echo "PASS LANES=$lanes stops elaboration"
    else
        echo "FAIL LANES=$lanes elaborates or stops for another reason"
        status=1
    fi
done

exit $status
