# ============================================================================
# bank_half_gate_on_bank_enable.sed  Half gates opened by the bank enables
# ============================================================================
s/\.enable      (half_write_enable\[half\])/.enable      (write_enable)/
s/\.enable      (half_read_enable\[half\])/.enable      (read_enable)/
