set die_area {0.00 0.00 900.00 600.00}
set core_area {3.84 3.78 896.16 596.22}
