s/table_settle <= 2'd0;/table_settle <= 2'd2;/
