# ============================================================================
# bank_write_both_halves.sed  Bank write enable reaching both macros
# ============================================================================
s/assign half_write_enable\[1\] = write_enable & write_address\[6\];/assign half_write_enable[1] = write_enable;/
