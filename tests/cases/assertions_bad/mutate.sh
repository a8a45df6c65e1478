#!/bin/bash
# engine.sv with the CRC table's settle count one short, so the table gate shuts while entries 4 to 7
# still change
set -e
sed "s/table_settle <= 2'd2;/table_settle <= 2'd1;/" rtl/engine.sv > "$1"
! cmp -s rtl/engine.sv "$1"
