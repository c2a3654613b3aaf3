tb/models/asap7_cells.v
tb/models/fakeregfile_64x64.v
rtl/bae_clock_gate.sv
rtl/bae_sync.sv
rtl/bae_reset_sync.sv
rtl/bae_fifo_ram_64x64.sv
rtl/bae_async_fifo.sv
rtl/bae_host_port.sv
tests/unit/host_port_tb.sv
