# Mutant 95 against bae_host_port. From the project root, "sby -f tests/unit/push_data_proof.sby prove"
# proves equal data whenever the FIFO takes it, and task whole must fail, since the registers differ while
# push_valid_q is low

[tasks]
prove
whole

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
prove: read -formal push_data_proof.sv
whole: read -formal -DWHOLE_REGISTER push_data_proof.sv
prep -top push_data_proof

[files]
tests/unit/push_data_proof.sv
