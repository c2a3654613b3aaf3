tb/models/asap7_cells.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_64x64.v
rtl/bae_sync.sv
rtl/bae_reset_sync.sv
rtl/bae_clock_gate.sv
rtl/bae_sram_256x64.sv
rtl/bae_fifo_ram_64x64.sv
rtl/bae_async_fifo.sv
rtl/bae_pack.sv
rtl/bae_unpack.sv
rtl/bae_row_engine.sv
rtl/bae_bank.sv
rtl/bae_address_unit.sv
rtl/bae_scheduler.sv
rtl/bae_emu_port.sv
rtl/bae_host_port.sv
rtl/bae_ring_node.sv
rtl/bae.sv
tests/unit/core_smoke_tb.sv
