#!/bin/bash
# capacitance between the supplies of each decap cell, by a small-signal simulation with the kit's models
set -euo pipefail
folder=${1:-build/decap}
mkdir -p "$folder"
kit=$PDK_ROOT/ihp-sg13g2
cp "$kit/libs.tech/ngspice/.spiceinit" "$folder/.spiceinit"

for corner in tt ss ff; do
    cat > "$folder/decap_$corner.sp" <<DECK
* decap cells at 1.2 V, corner $corner
.lib cornerMOSlv.lib mos_$corner
.include sg13g2_stdcell.spice
xdecap4 supply4 0 sg13g2_decap_4
xdecap8 supply8 0 sg13g2_decap_8
vdecap4 supply4 0 dc 1.2 ac 1
vdecap8 supply8 0 dc 1.2 ac 1
.control
ac lin 1 1meg 1meg
print abs(imag(i(vdecap4)))/(2*pi*1e6) abs(imag(i(vdecap8)))/(2*pi*1e6)
.endc
.end
DECK
    (cd "$folder" && PDK=ihp-sg13g2 PDK_ROOT=$PDK_ROOT ngspice -b "decap_$corner.sp" > "decap_$corner.log" 2>&1)
    values=$(grep -E '^abs\(imag' "$folder/decap_$corner.log" | awk '{print $NF}')
    if [ "$(echo "$values" | wc -w)" -ne 2 ]; then
        echo "FAIL decap capacitance: no result at corner $corner, see $folder/decap_$corner.log"
        exit 1
    fi
    echo "$values" | awk -v corner=$corner 'BEGIN { ORS = "" } { value[NR] = $1 * 1e15 }
        END { printf "%s sg13g2_decap_4 %.2f fF sg13g2_decap_8 %.2f fF\n", corner, value[1], value[2] }'
done
