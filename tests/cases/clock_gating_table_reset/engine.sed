s/assign table_enable = !rst_n || table_stale;/assign table_enable = table_stale;/
