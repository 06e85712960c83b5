--no-implicit-memories
--blackboxed-module fakeram_256x64
--blackboxed-module ICGx4_ASAP7_75t_R
bpu_pkg.sv
bpu_table.sv
bpu_table_apply.sv
bpu_table_arbiter.sv
bpu_table_clear.sv
bpu_table_fill.sv
bpu_table_lookup.sv
bpu_table_merge.sv
bpu_table_parity.sv
bpu_table_queue.sv
bpu_sram_bank.sv
fakeram_256x64.sv
ICGx4_ASAP7_75t_R.sv
bpu_queue_drain.sv
