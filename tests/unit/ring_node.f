rtl/bae_sync.sv
rtl/bae_reset_sync.sv
rtl/bae_ring_node.sv
tests/unit/ring_node_tb.sv
