#!/bin/bash
# engine.sv with the CRC table's gate open in reset alone, so the table keeps its entries while the
# polynomial changes
set -e
sed "s/assign table_enable = !rst_n || table_stale;/assign table_enable = !rst_n;/" rtl/engine.sv > "$1"
! cmp -s rtl/engine.sv "$1"
