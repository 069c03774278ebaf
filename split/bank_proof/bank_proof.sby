# ============================================================================
# bank_proof.sby  Two-macro bank proof by k-induction
# ============================================================================

# The read enable is held low in the first step, so the base case needs
# three steps to reach a read
[options]
mode       prove
depth      3
multiclock on

[engines]
smtbmc z3

[script]
plugin -i slang
read_verilog -formal bank_proof_steps.v
read_slang --top bank_proof bank_proof.sv reference_bank_ram.v hvx_bank_ram.v hvx_clock_gate.v clock_gate_cell.v fakeregfile_128x64.v fakeregfile_64x64.v
prep -top bank_proof

# Words as flops, which the solver takes far faster than arrays
memory_map

[files]
bank_proof.sv
bank_proof_steps.v
clock_gate_cell.v
reference_bank_ram.v
hvx_bank_ram.v
hvx_clock_gate.v
fakeregfile_128x64.v
fakeregfile_64x64.v
